# Setup and hold repair on the routed design, timed with extracted parasitics. Global route read
# the AHB read mux 1.3 ns better than extraction did, so its last misses are mended here and routed
# again. The extraction rules are nominal, and setup is judged with the slow corner's capacitance,
# 12% higher, so the repair sees every capacitance of the extraction scaled by that.
proc scale_spef { source target factor resistance } {
  set input [open $source r]
  set output [open $target w]
  set values 0
  while { [gets $input line] >= 0 } {
    if { [string index $line 0] eq "*" } {
      set keyword [lindex [split $line " "] 0]
      if { $keyword eq "*CAP" } {
        set values $factor
      } elseif { $keyword eq "*RES" } {
        set values $resistance
      } elseif { $keyword eq "*D_NET" } {
        set values 0
        set fields [split $line " "]
        set line [join [lreplace $fields end end [expr { [lindex $fields end] * $factor }]] " "]
      } else {
        set values 0
      }
    } elseif { $values != 0 && $line ne "" } {
      set fields [split $line " "]
      set line [join [lreplace $fields end end [expr { [lindex $fields end] * $values }]] " "]
    }
    puts $output $line
  }
  close $input
  close $output
}

# The fast corner's hold is judged with 12% less capacitance, as the sign-off extracts it. The
# sign-off's wires also have 2.1 times the resistance of this extraction (3.3 times on the trunks'
# wide wires, run gated-g19), which put a capture clock 0.24 ns later there and left hold misses
# between gated groups that this extraction read at +0.13 ns, so the fast corner's resistance is
# scaled by 2.2. Scaled so at the slow corner too, setup repair worked on paths that the sign-off
# did not find short, and the repair added 3,943 hold buffers and moved the sample domain's derated
# skew from 0.504 to 0.576 ns (run gated-g24).
proc extract_slow { } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_eco.spef
  scale_spef $::env(RESULTS_DIR)/5_eco.spef $::env(RESULTS_DIR)/5_eco_slow.spef 1.12 1.0
  scale_spef $::env(RESULTS_DIR)/5_eco.spef $::env(RESULTS_DIR)/5_eco_fast.spef 0.88 2.2
  read_spef -corner slow $::env(RESULTS_DIR)/5_eco_slow.spef
  read_spef -corner fast $::env(RESULTS_DIR)/5_eco_fast.spef
}

define_process_corner -ext_model_index 0 X
extract_slow
set eco_before [expr { [sta::worst_slack_cmd max] * 1e9 }]
puts [format "eco: worst setup slack %.3f ns after extraction" $eco_before]

# Sign-off read an adc output path 0.05 ns worse than this extraction (+0.045 here, -0.006 there),
# so the repair runs whenever the margin that it keeps is not met, not only on a miss.
set eco_margin 0.1
# An SRAM data pin (limit 0.5952 ns) met its slew at global route and missed it once extracted
# (0.649 ns), so slew misses after extraction start the repair too.
set slew_misses [sta::max_slew_violation_count]
puts "eco: $slew_misses pins over their slew limit after extraction"
# Two repair buffers of the trees sized by load drove 301.9 and 301.5 fF once extracted, against
# a limit of 300 fF (run loaded-c11), so capacitance misses start the repair too.
set cap_misses [sta::max_capacitance_violation_count]
puts "eco: $cap_misses pins over their capacitance limit after extraction"
# With the clock gates, scan paths between groups and one chain head missed hold by up to 0.12 ns
# at sign-off (run gated-g14), after the repair at global route had met them with its margin, so
# hold below its margin after extraction starts the repair too. A margin of 0.15 ns on the nominal
# extraction added 4,361 hold buffers (run gated-g18), and 0.10 ns with the scaled resistance
# about 2,900 (run gated-g24).
set hold_margin 0.05
set hold_before [expr { [sta::worst_slack_cmd min] * 1e9 }]
puts [format "eco: worst hold slack %.3f ns after extraction" $hold_before]
if { $eco_before < $eco_margin || $slew_misses > 0 || $cap_misses > 0 || $hold_before < $hold_margin } {
  set block [ord::get_db_block]
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getId] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  global_route -start_incremental
  # the margins also take pins near their limit, since the sign-off read a repair buffer at
  # 304 fF that this extraction had under 300 fF (run gated-g19)
  repair_design -slew_margin 10 -cap_margin 5
  if { $eco_before < $eco_margin } {
    repair_timing -setup -setup_margin $eco_margin -skip_pin_swap
  }
  if { $hold_before < $hold_margin } {
    repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -skip_pin_swap
  }
  detailed_placement
  check_placement

  # wires of nets whose cells moved, changed or came new are routed again
  set touched [dict create]
  foreach inst [$block getInsts] {
    set id [$inst getId]
    if { [dict exists $places $id] && [dict get $places $id] eq [list [$inst getLocation] [[$inst getMaster] getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
        dict set touched [$net getId] $net
      }
    }
  }
  dict for {id net} $touched {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
  global_connect

  extract_slow
  puts [format "eco: worst setup slack %.3f ns after the repair" [expr { [sta::worst_slack_cmd max] * 1e9 }]]
  puts [format "eco: worst hold slack %.3f ns after the repair" [expr { [sta::worst_slack_cmd min] * 1e9 }]]
  puts "eco: [sta::max_slew_violation_count] pins over their slew limit after the repair"
  puts "eco: [sta::max_capacitance_violation_count] pins over their capacitance limit after the repair"
}
