# Setup and hold repair on the routed design, timed with extracted parasitics. Global route read
# the AHB read mux 1.3 ns better than extraction did, so its last misses are mended here and routed
# again. The sign-off's slow and fast parasitics are its nominal extraction with every capacitance
# scaled by 1.12 and 0.88, so the repair reads the same scaling. Resistance is not scaled, since the
# cut layers now carry the technology LEF's values, as in the sign-off's extraction.
proc scale_spef { source target factor } {
  set input [open $source r]
  set output [open $target w]
  set values 0
  while { [gets $input line] >= 0 } {
    if { [string index $line 0] eq "*" } {
      set keyword [lindex [split $line " "] 0]
      if { $keyword eq "*CAP" } {
        set values 1
      } elseif { $keyword eq "*D_NET" } {
        set values 0
        set fields [split $line " "]
        set line [join [lreplace $fields end end [expr { [lindex $fields end] * $factor }]] " "]
      } else {
        set values 0
      }
    } elseif { $values && $line ne "" } {
      set fields [split $line " "]
      set line [join [lreplace $fields end end [expr { [lindex $fields end] * $factor }]] " "]
    }
    puts $output $line
  }
  close $input
  close $output
}

set ::eco_dir [file dirname [file normalize [info script]]]

proc extract_slow { } {
  set def $::env(RESULTS_DIR)/5_eco.def
  set spef $::env(RESULTS_DIR)/5_eco.spef
  file delete -force $spef
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  set ::env(EXTRACT_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  exec openroad -no_splash -no_init -threads 1 -exit [file join $::eco_dir extract.tcl] \
    > $::env(LOG_DIR)/5_eco_extract.log 2>@1
  if { ![file exists $spef] } {
    error "eco: extraction wrote no parasitics, see $::env(LOG_DIR)/5_eco_extract.log"
  }
  scale_spef $spef $::env(RESULTS_DIR)/5_eco_slow.spef 1.12
  scale_spef $spef $::env(RESULTS_DIR)/5_eco_fast.spef 0.88
  read_spef -corner slow $::env(RESULTS_DIR)/5_eco_slow.spef
  read_spef -corner fast $::env(RESULTS_DIR)/5_eco_fast.spef
}

extract_slow
set eco_before [expr { [sta::worst_slack_cmd max] * 1e9 }]
puts [format "eco: worst setup slack %.3f ns after extraction" $eco_before]

# In shift the three trees meet at the scan pin, and the placement estimate that chose the stages
# ahead of the controllers' scan inputs read the sample and link trees 0.06 to 0.10 ns earlier
# than extracted, which left a derated shift skew of 0.630 ns against the 0.6 ns limit (run
# gated-g25). The stages are chosen again here from the extraction, as the tree script chooses
# them: each tree's step is measured once and the counts with the least derated skew are placed.
set eco_scan_inputs {
  smp {u_clock_smp.u_scan_gate.u_cell/CLK clock_trunk_smp_root/X clk_smp}
  link {u_clock_link.u_scan_gate.u_cell/CLK clock_trunk_link_root/X clk_link}
  hclk {u_clock_hclk.u_cell/A1 u_clock_hclk.u_cell/X hclk}
}

proc eco_scan_arrival { pin } {
  sta::redirect_string_begin
  report_arrival -scene slow -digits 4 $pin
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    if { [regexp {^\(scan_clk \^\) r \S+:(\S+) f} $line -> late] && $late != "---" } {
      return $late
    }
  }
  return ""
}

proc eco_scan_windows { inputs } {
  set windows [dict create]
  foreach {tree entry} $inputs {
    lassign $entry input common clock
    set values {}
    set index 0
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock == true"] {
      set cell [get_cells -of_objects $pin]
      if { [get_property $cell is_macro] || [get_property $cell is_memory] } {
        continue
      }
      if { [incr index] % 2 == 0 || [string match *.u_port.* [get_full_name $cell]] } {
        set value [eco_scan_arrival $pin]
        if { $value != "" } {
          lappend values $value
        }
      }
    }
    dict set windows $tree [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [eco_scan_arrival [get_pins $common]]]
  }
  return $windows
}

proc eco_derated_skew { windows } {
  set worst 0
  dict for {late_tree late_window} $windows {
    dict for {early_tree early_window} $windows {
      set skew [expr { 1.05 * [lindex $late_window 1] - 0.95 * [lindex $early_window 0] }]
      if { $late_tree == $early_tree } {
        set skew [expr { $skew - 0.10 * [lindex $late_window 2] }]
      }
      set worst [expr { max($worst, $skew) }]
    }
  }
  return $worst
}

proc eco_scan_stage { inputs tree } {
  set pin [get_pins [lindex [dict get $inputs $tree] 0]]
  set net [get_nets -of_objects $pin]
  unset_dont_touch $net
  set name clock_stage_scan_eco_[incr ::eco_scan_count]
  set stage [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -buffer_name $name -net_name ${name}_net]
  set_dont_touch $net
  return $stage
}

proc eco_drop_stage { stage } {
  set stage [[ord::get_db_block] findInst [$stage getName]]
  set input [[$stage findITerm A] getNet]
  set output [[$stage findITerm X] getNet]
  set held [$input isDoNotTouch]
  $input setDoNotTouch 0
  $output setDoNotTouch 0
  foreach iterm [$output getITerms] {
    if { ![$iterm isOutputSignal] } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  [$stage findITerm A] disconnect
  $input setDoNotTouch $held
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output
}

# The tree stage places each adc port branch for its goal from the placement estimate, which left
# the branches 0.16 ns apart once extracted (1.620 to 1.807 ns, run parasitics-p2), and the port
# registers are the sample domain's earliest. Each branch's driver and leaves are sized again
# here from the extraction. Sizes that leave the channel's adc outputs 0.01 ns of setup slack come
# first, then those that keep the domain's derated skew under 0.58 ns against its limit of 0.6 ns,
# and among them the latest mean arrival that leaves the outputs port_margin of slack, or failing
# that the most slack. A size-1 and a size-2 driver put a branch 0.15 to 0.2 ns apart (run
# parasitics-p6), so these aims often pull against each other, and the leaves are then sized one
# at a time for the finer steps between.
set port_margin 0.05
set port_slew 0.22
set ::eco_resized {}

proc eco_late_arrival { pin clock {scene slow} } {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 4 $pin
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    if { [regexp "^\\($clock \\^\\) r \\S+:(\\S+) f" $line -> late] && $late != "---" } {
      return $late
    }
  }
  error "eco: no arrival at [get_full_name $pin]"
}

proc eco_rise_slew { pin } {
  sta::redirect_string_begin
  report_slews $pin
  set report [sta::redirect_string_end]
  if { [regexp {\^ \S+:(\S+) v} $report -> slew] } {
    return $slew
  }
  error "eco: no slew at [get_full_name $pin]"
}

# nominal mean arrival of a branch's registers, the worst slew at their clock pins and the
# earliest arrival
proc eco_port_figure { leaves } {
  set values {}
  set slew 0
  foreach leaf $leaves {
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $leaf/X]] -filter "direction == input"] {
      lappend values [expr { [eco_late_arrival $pin clk_smp] / 1.05 }]
      set slew [expr { max($slew, [eco_rise_slew $pin]) }]
    }
  }
  return [list [expr { [tcl::mathop::+ {*}$values] / [llength $values] }] $slew [tcl::mathfunc::min {*}$values]]
}

# the adc outputs of each channel, by the register that drives them through the port buffers
set block [ord::get_db_block]
set port_outputs [dict create]
foreach bterm [$block getBTerms] {
  if { ![string match adc_* [$bterm getName]] || [$bterm getIoType] != "OUTPUT" } {
    continue
  }
  set driver [[$bterm getNet] getFirstOutput]
  while { $driver != "NULL" && ![[[$driver getInst] getMaster] isSequential] } {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if { $driver == "NULL" || ![regexp {^g_channel\\?\[([0-9]+)\\?\]} [[$driver getInst] getName] -> channel] } {
    error "eco: no channel register drives [$bterm getName]"
  }
  dict lappend port_outputs $channel [$bterm getName]
}

proc eco_port_slack { ports } {
  return [tcl::mathfunc::min {*}[lmap port $ports { get_property [get_ports $port] slack_max }]]
}

# A branch first keeps its outputs' setup slack at 0.01 ns, then its earliest register above the
# floor, then the margin. Below the floor the latest mean ranks first, and with the floor met, the
# latest mean that keeps the margin, else the most slack. Ranking the margin ahead of the floor had
# left a branch at 1.666 ns, 0.19 ns under it, where a leaf size nearer it kept the slack.
proc port_rank { mean slack floor margin earliest } {
  set above [expr { $earliest >= $floor }]
  set met [expr { ($slack >= 0.01) * 4 + $above * 2 + ($above && $slack >= $margin) }]
  set score [expr { $above && $slack < $margin ? $slack : $mean }]
  return [list $met $score]
}

proc port_better { rank best } {
  return [expr { [lindex $rank 0] > [lindex $best 0] || ([lindex $rank 0] == [lindex $best 0] && [lindex $rank 1] > [lindex $best 1] + 0.002) }]
}
set port_leaf_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# late arrival of each register of a clock, by clock pin
proc eco_register_arrivals { clock } {
  set arrivals [dict create]
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock == true"] {
    set cell [get_cells -of_objects $pin]
    if { [get_property $cell is_memory] || [string match u_clock_* [get_full_name $cell]] } {
      continue
    }
    dict set arrivals [get_full_name $pin] [eco_late_arrival $pin $clock]
  }
  return $arrivals
}

# the delay stage nearest above a clock pin, or none, walking the tree up to the controller
proc eco_stage_above { pin domain } {
  set net [get_nets -of_objects [get_pins $pin]]
  set walked {}
  while { 1 } {
    set name [get_full_name $net]
    if { [dict exists $::eco_stage_memo $name] } {
      set stage [dict get $::eco_stage_memo $name]
      break
    }
    lappend walked $name
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } {
      set stage ""
      break
    }
    set cell [get_full_name [get_cells -of_objects $driver]]
    if { [regexp "^clock_stage_${domain}_\[0-9\]+\$" $cell] } {
      set stage $cell
      break
    }
    set input [get_pins -quiet $cell/CLK]
    if { [llength $input] == 0 } {
      set input [get_pins -quiet $cell/A]
    }
    if { [string match u_clock_* $cell] || [llength $input] != 1 } {
      set stage ""
      break
    }
    set net [get_nets -of_objects $input]
  }
  foreach name $walked {
    dict set ::eco_stage_memo $name $stage
  }
  return $stage
}

# The tree stage brings each domain's early groups up to its latest by delay stages chosen on the
# placement estimate. Extracted, a group behind a chain of stages can end well past the groups
# without any, which set the domain's end: a hit assembler gate behind five stages ended 0.08 ns
# past the sample taps' own registers and set the domain's skew (release 1.7, first layout). Such
# a group loses the stage nearest to it while its latest register is over stage_tolerance past
# the unstaged ones, as long as every path into its registers keeps eco_margin of setup slack.
set stage_tolerance 0.03
set hold_margin 0.05
set trim_margin 0.1
set ::eco_trimmed 0
foreach {domain clock} {smp clk_smp link clk_link} {
  for { set round 0 } { $round < 3 } { incr round } {
    set ::eco_stage_memo [dict create]
    set arrivals [eco_register_arrivals $clock]
    set groups [dict create]
    set anchor 0
    dict for {pin arrival} $arrivals {
      set stage [eco_stage_above $pin $domain]
      if { $stage == "" } {
        set anchor [expr { max($anchor, $arrival) }]
      } else {
        dict lappend groups $stage $pin
      }
    }
    set dropped 0
    dict for {stage pins} $groups {
      set late [tcl::mathfunc::max {*}[lmap pin $pins { dict get $arrivals $pin }]]
      if { $late <= $anchor + $stage_tolerance } {
        continue
      }
      set delay [expr { [eco_late_arrival [get_pins $stage/X] $clock] - [eco_late_arrival [get_pins $stage/A] $clock] }]
      set slack 1e9
      foreach pin $pins {
        foreach data [get_pins -quiet [get_full_name [get_cells -of_objects [get_pins $pin]]]/D] {
          set value [get_property $data slack_max]
          if { $value != "" && $value < $slack } {
            set slack $value
          }
        }
      }
      if { $slack - $delay < $trim_margin } {
        puts [format "eco: %s ends at %.3f ns, %.3f ns past the unstaged registers, kept for setup (%+.3f ns)" \
          $stage $late [expr { $late - $anchor }] $slack]
        continue
      }
      # Its registers then launch earlier by the stage's fast delay. Without this bound the repair
      # after the ECO added 540 hold buffers behind the groups that had lost a stage (run
      # signoff-r24), mostly between gated groups at the fast corner.
      set fast_delay [expr { [eco_late_arrival [get_pins $stage/X] $clock fast] - [eco_late_arrival [get_pins $stage/A] $clock fast] }]
      set hold 1e9
      foreach path [find_timing_paths -from [get_cells -of_objects [get_pins $pins]] -path_delay min -group_path_count 1] {
        set hold [expr { min($hold, [get_property $path slack]) }]
      }
      if { $hold - $fast_delay < $hold_margin } {
        puts [format "eco: %s ends at %.3f ns, %.3f ns past the unstaged registers, kept for hold (%+.3f ns)" \
          $stage $late [expr { $late - $anchor }] $hold]
        continue
      }
      # the loads keep the database's names, which the routing step below matches
      set stage_inst [[ord::get_db_block] findInst $stage]
      foreach iterm [[[$stage_inst findITerm X] getNet] getITerms] {
        if { ![$iterm isOutputSignal] } {
          lappend ::eco_resized [[$iterm getInst] getName]
        }
      }
      eco_drop_stage $stage_inst
      incr dropped
      incr ::eco_trimmed
      puts [format "eco: %s dropped, its %d registers ended at %.3f ns, %.3f ns past the unstaged ones, with %+.3f ns of setup slack" \
        $stage [llength $pins] $late [expr { $late - $anchor }] $slack]
    }
    if { $dropped == 0 } {
      break
    }
  }
}
puts "eco: $::eco_trimmed delay stages dropped"

# the earliest port register that keeps the derated skew at 0.58 ns with the latest register of
# the domain and a common path credit of 0.06 ns
set sample_latest [expr { [tcl::mathfunc::max {*}[dict values [eco_register_arrivals clk_smp]]] / 1.05 }]
set port_floor [expr { (1.05 * $sample_latest - 0.06 - 0.58) / 0.95 }]
puts [format "eco: sample domain's latest register at %.3f ns, port registers kept above %.3f ns" $sample_latest $port_floor]

foreach tap [$block getInsts] {
  if { ![regexp {^clock_tap_smp_port([0-9]+)$} [$tap getName] -> channel] } {
    continue
  }
  set leaves {}
  foreach inst [$block getInsts] {
    if { [regexp "^clock_leaf_smp_port${channel}_\[0-9\]+\$" [$inst getName]] } {
      lappend leaves [$inst getName]
    }
  }
  if { [llength $leaves] == 0 || ![dict exists $port_outputs $channel] } {
    error "eco: port branch $channel has no leaves or no adc outputs"
  }
  set outputs [dict get $port_outputs $channel]
  set driver_before [[$tap getMaster] getName]
  set leaf_before [[[$block findInst [lindex $leaves 0]] getMaster] getName]
  lassign [eco_port_figure $leaves] before_mean before_slew before_earliest
  set before_slack [eco_port_slack $outputs]
  # A size may not raise the slew past the limit or past the tree stage's own, whichever is higher.
  set slew_bound [expr { max($port_slew, $before_slew) }]
  set before_leaves [lmap leaf $leaves { [[$block findInst $leaf] getMaster] getName }]
  set best [concat [port_rank $before_mean $before_slack $port_floor $port_margin $before_earliest] \
    [list $driver_before $before_leaves $before_mean $before_slack]]
  foreach driver {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
    replace_cell [get_cells [$tap getName]] $driver
    foreach leaf_cell $port_leaf_cells {
      foreach leaf $leaves {
        replace_cell [get_cells $leaf] $leaf_cell
      }
      lassign [eco_port_figure $leaves] mean slew earliest
      if { $slew > $slew_bound } {
        continue
      }
      set slack [eco_port_slack $outputs]
      set rank [port_rank $mean $slack $port_floor $port_margin $earliest]
      if { [port_better $rank $best] } {
        set best [concat $rank [list $driver [lrepeat [llength $leaves] $leaf_cell] $mean $slack]]
      }
    }
  }
  # one leaf at a time, a size up or down, while the branch gains
  lassign $best met score driver sizes mean slack
  replace_cell [get_cells [$tap getName]] $driver
  foreach leaf $leaves size $sizes {
    replace_cell [get_cells $leaf] $size
  }
  for { set round 0 } { $round < 2 * [llength $leaves] } { incr round } {
    set trial_best $best
    foreach leaf $leaves index [lsearch -all $leaves *] {
      set current [lsearch -exact $port_leaf_cells [lindex $sizes $index]]
      foreach step {-1 1} {
        set other [lindex $port_leaf_cells [expr { $current + $step }]]
        if { $current + $step < 0 || $other == "" } {
          continue
        }
        replace_cell [get_cells $leaf] $other
        lassign [eco_port_figure $leaves] trial_mean slew trial_earliest
        set trial_slack [eco_port_slack $outputs]
        set rank [port_rank $trial_mean $trial_slack $port_floor $port_margin $trial_earliest]
        if { $slew <= $slew_bound && [port_better $rank $trial_best] } {
          set trial_best [concat $rank [list $driver [lreplace $sizes $index $index $other] $trial_mean $trial_slack]]
        }
        replace_cell [get_cells $leaf] [lindex $sizes $index]
      }
    }
    if { $trial_best == $best } {
      break
    }
    set best $trial_best
    lassign $best met score driver sizes mean slack
    foreach leaf $leaves size $sizes {
      replace_cell [get_cells $leaf] $size
    }
  }
  if { $driver != $driver_before || $sizes != $before_leaves } {
    lappend ::eco_resized [$tap getName] {*}$leaves
  }
  set size_text [join [lmap size $sizes { string map {sg13g2_ {}} $size }] " "]
  puts [format "eco: port branch %s, driver %s leaves %s: mean %.3f ns, adc setup slack %+.3f ns; before %s and %s, %.3f ns, %+.3f ns" \
    $channel $driver $size_text $mean $slack $driver_before $leaf_before $before_mean $before_slack]
}

# The tree stage brings a link group up to the domain by delay stages chosen on the placement
# estimate, and extracted, the group can still end well before the rest of the domain. In shift
# the link tree's earliest register meets the sample tree's latest, so such an early group sets the
# shift skew: 84 registers of channels 3 and 4 behind delay stages ended at 2.119 to 2.127 ns,
# 0.036 ns before the next link registers, and the shift skew was 0.640 ns against the 0.6 ns limit,
# with no count of scan stages under 0.62 ns (run signoff-r26). When the domain's earliest registers
# end over stage_tolerance before all the rest, each group behind the stage nearest above one of
# them gains a stage, as long as its latest register stays under the domain's latest and every path
# into its registers keeps hold_margin of hold slack at the fast corner. The sample domain's early end is its port registers, which the branch sizing above sets.
proc eco_lift_stage { stage } {
  set output [get_nets -of_objects [get_pins $stage/X]]
  unset_dont_touch $output
  set name clock_stage_link_lift_[incr ::eco_lift_count]
  set loads [get_pins -of_objects $output -filter "direction == input"]
  set lifted [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $loads -buffer_name $name -net_name ${name}_net]
  set_dont_touch $output
  return $lifted
}
set ::eco_lift_count 0
set ::eco_stage_memo [dict create]
set arrivals [eco_register_arrivals clk_link]
set ordered [lsort -real [dict values $arrivals]]
set domain_late [lindex $ordered end]
# the early cluster: the registers below the first gap of over stage_tolerance from the bottom,
# within the earliest tenth of the domain
set cluster_end ""
for { set index 1 } { $index < [llength $ordered] / 10 } { incr index } {
  if { [lindex $ordered $index] - [lindex $ordered [expr { $index - 1 }]] > $stage_tolerance } {
    set cluster_end [lindex $ordered [expr { $index - 1 }]]
    set rest_early [lindex $ordered $index]
    break
  }
}
if { $cluster_end == "" } {
  puts [format "eco: the link domain has no early group more than %.2f ns before the rest" $stage_tolerance]
} else {
  set stages [dict create]
  set bare 0
  dict for {pin arrival} $arrivals {
    if { $arrival <= $cluster_end } {
      set stage [eco_stage_above $pin link]
      if { $stage == "" } {
        incr bare
      } else {
        dict set stages $stage {}
      }
    }
  }
  if { $bare > 0 } {
    puts "eco: $bare of the link domain's earliest registers have no delay stage above them, none lifted"
  }
  foreach stage [expr { $bare > 0 ? {} : [dict keys $stages] }] {
    set group [dict keys [dict filter $arrivals script {pin arrival} { expr { [eco_stage_above $pin link] == $stage } }]]
    set group_early [tcl::mathfunc::min {*}[lmap pin $group { dict get $arrivals $pin }]]
    set group_late [tcl::mathfunc::max {*}[lmap pin $group { dict get $arrivals $pin }]]
    set hold 1e9
    foreach path [find_timing_paths -to [get_cells -of_objects [get_pins $group]] -path_delay min -group_path_count 1] {
      set hold [expr { min($hold, [get_property $path slack]) }]
    }
    set lifted [eco_lift_stage $stage]
    set lifted_name [$lifted getName]
    set fast_delay [expr { [eco_late_arrival [get_pins $lifted_name/X] clk_link fast] - [eco_late_arrival [get_pins $lifted_name/A] clk_link fast] }]
    set new_late [tcl::mathfunc::max {*}[lmap pin $group { eco_late_arrival [get_pins $pin] clk_link }]]
    set new_early [tcl::mathfunc::min {*}[lmap pin $group { eco_late_arrival [get_pins $pin] clk_link }]]
    if { $new_late > $domain_late || $hold - $fast_delay < $hold_margin } {
      puts [format "eco: link group behind %s not lifted: it would end at %.3f ns against the domain's %.3f ns, with %+.3f ns of hold slack less %.3f ns" \
        $stage $new_late $domain_late $hold $fast_delay]
      eco_drop_stage $lifted
      continue
    }
    lappend ::eco_resized $lifted_name
    puts [format "eco: link group behind %s, %d registers at %.3f to %.3f ns, the domain's next register at %.3f ns, lifted to %.3f to %.3f ns" \
      $stage [llength $group] $group_early $group_late $rest_early $new_early $new_late]
  }
}

# In shift the three trees meet at the scan pin, and the stages ahead of the controllers' scan
# inputs are chosen last, on the windows that the steps above leave.
set ::eco_scan_count 0
set scan_stages 0
set windows [eco_scan_windows $eco_scan_inputs]
set scan_skew [eco_derated_skew $windows]
puts [format "eco: shift derated skew %.3f ns after extraction, windows %s" $scan_skew $windows]
if { $scan_skew > 0.55 } {
  set steps [dict create]
  foreach tree [dict keys $eco_scan_inputs] {
    set stage [eco_scan_stage $eco_scan_inputs $tree]
    dict set steps $tree [expr { [eco_scan_arrival [get_pins [lindex [dict get $eco_scan_inputs $tree] 1]]] - \
      [lindex [dict get $windows $tree] 2] }]
    eco_drop_stage $stage
  }
  set best [list $scan_skew {smp 0 link 0 hclk 0}]
  for { set smp_count 0 } { $smp_count <= 3 } { incr smp_count } {
    for { set link_count 0 } { $link_count <= 3 } { incr link_count } {
      for { set hclk_count 0 } { $hclk_count <= 3 } { incr hclk_count } {
        set counts [dict create smp $smp_count link $link_count hclk $hclk_count]
        set trial [dict create]
        dict for {tree window} $windows {
          set delta [expr { [dict get $counts $tree] * [dict get $steps $tree] }]
          dict set trial $tree [lmap value $window { expr { $value + $delta } }]
        }
        set value [eco_derated_skew $trial]
        if { $value < [lindex $best 0] - 0.005 } {
          set best [list $value $counts]
        }
      }
    }
  }
  puts [format "eco: shift stages %s expected to give %.3f ns, steps %s" [lindex $best 1] [lindex $best 0] $steps]
  dict for {tree count} [lindex $best 1] {
    for { set index 0 } { $index < $count } { incr index } {
      eco_scan_stage $eco_scan_inputs $tree
      incr scan_stages
    }
  }
  if { $scan_stages > 0 } {
    puts [format "eco: shift derated skew %.3f ns with %d stages" [eco_derated_skew [eco_scan_windows $eco_scan_inputs]] $scan_stages]
  }
}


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
set hold_before [expr { [sta::worst_slack_cmd min] * 1e9 }]
puts [format "eco: worst hold slack %.3f ns after extraction" $hold_before]
if { $eco_before < $eco_margin || $slew_misses > 0 || $cap_misses > 0 || $hold_before < $hold_margin || $scan_stages > 0
     || [llength $::eco_resized] > 0 } {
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
    if { [dict exists $places $id] && [dict get $places $id] eq [list [$inst getLocation] [[$inst getMaster] getName]]
         && [lsearch -exact $::eco_resized [$inst getName]] < 0 } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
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
