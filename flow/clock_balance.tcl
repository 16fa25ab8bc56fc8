# Below each tap the local trees differ in depth, so the groups are lined up by delay stages after
# their taps, which leaves the taps' own balance alone. A group of registers is everything below one
# tap or one clock gate. Arrivals are nominal, at the slow corner, with placement parasitics.
unset -nocomplain block
global block group_memo
set block [ord::get_db_block]
set stage_cell sg13g2_buf_8
set stage_step 0.09
unset_timing_derate
set_extraction_rules_file $::env(RCX_RULES)

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc group_of { net } {
  if { [dict exists $::group_memo [$net getId]] } {
    return [dict get $::group_memo [$net getId]]
  }
  set driver [driver_of $net]
  if { $driver == "NULL" } {
    set group ""
  } elseif { [regexp {^clock_tap_(.*)$} [$driver getName] -> tap] } {
    set group $tap
  } elseif { [regexp {^sg13g2_s?lgcp_} [[$driver getMaster] getName]] } {
    set group [string map {\\ {}} [$driver getName]]
  } elseif { [regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]] } {
    set group [group_of [[$driver findITerm A] getNet]]
  } else {
    set group ""
  }
  dict set ::group_memo [$net getId] $group
  return $group
}

proc clock_arrival { pin clock } {
  sta::redirect_string_begin
  report_arrival -scene slow -digits 4 $pin
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    if { [regexp "^\\($clock \\^\\) r \\S+:(\\S+) f" $line -> late] && $late != "---" } {
      return $late
    }
  }
  return ""
}

# Registers by group, every third one, and the tree that each lies in. A group below a clock gate
# is in the domain of the tap net that feeds the gate.
proc group_registers {} {
  set ::group_memo [dict create]
  set members [dict create]
  set index 0
  foreach inst [$::block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin == "NULL" || $clock_pin == "" || [$clock_pin getNet] == "NULL" || [[$inst getMaster] isBlock] } {
      continue
    }
    if { [regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]] } {
      continue
    }
    set group [group_of [$clock_pin getNet]]
    if { $group == "" || [incr index] % 3 != 0 } {
      continue
    }
    dict lappend members $group [get_pins [$inst getName]/CLK]
  }
  return $members
}

proc domain_of { group } {
  if { [regexp {^(smp|link)_} $group -> domain] } {
    return $domain
  }
  # a gate's group is in the sample domain: only the channels' energy lines are gated
  return smp
}

proc latest { pins clock } {
  set values {}
  foreach pin $pins {
    set value [clock_arrival $pin $clock]
    if { $value != "" } {
      lappend values $value
    }
  }
  if { [llength $values] == 0 } {
    error "clock_balance: no $clock arrival at [get_full_name [lindex $pins 0]]"
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc report_groups { members label } {
  dict for {group pins} $members {
    set clock [expr { [domain_of $group] == "link" ? "clk_link" : "clk_smp" }]
    lassign [latest $pins $clock] early late
    puts [format "clock_balance: %s %-48s %5d read, %.3f to %.3f ns" $label $group [llength $pins] $early $late]
  }
}

set members [group_registers]
report_groups $members before

set scan_inputs {
  smp {u_clock_smp.u_scan_gate.u_cell/CLK clk_smp}
  link {u_clock_link.u_scan_gate.u_cell/CLK clk_link}
  hclk {u_clock_hclk.u_cell/A1 hclk}
}

# Each group but the port branches takes stages until its latest register is within a stage of
# the latest group. Below a tap the stages go at the tap's output; a gate takes them at its clock
# pin, on the trunk's net.
# Both domains end together, so that in shift, where scan_clk reaches the two controllers by
# routes of equal delay, their trees line up.
set stages 0
set domain_lates [dict create]
foreach {domain clock} {smp clk_smp link clk_link} {
  set lates [dict create]
  dict for {group pins} $members {
    if { [domain_of $group] == $domain && ![regexp {_port[0-9]+$} $group] } {
      dict set lates $group [lindex [latest $pins $clock] 1]
    }
  }
  dict set domain_lates $domain $lates
}
set target [tcl::mathfunc::max {*}[concat {*}[lmap lates [dict values $domain_lates] { dict values $lates }]]]
foreach {domain clock} {smp clk_smp link clk_link} {
  set lates [dict get $domain_lates $domain]
  for { set round 0 } { $round < 8 } { incr round } {
    set added 0
    dict for {group late} $lates {
      if { $target - $late <= $stage_step } {
        continue
      }
      set tap [$block findInst clock_tap_$group]
      if { $tap != "NULL" } {
        # a stage drives at most eight of the tap's loads
        set loads [get_pins -of_objects [get_nets [[[$tap findITerm X] getNet] getName]] -filter "direction == input"]
        for { set first 0 } { $first < [llength $loads] } { incr first 8 } {
          set name clock_stage_${domain}_[incr stages]
          insert_buffer -buffer_cell $stage_cell -load_pins [lrange $loads $first [expr { $first + 7 }]] \
            -buffer_name $name -net_name ${name}_net
        }
      } else {
        set name clock_stage_${domain}_[incr stages]
        set clock_pin [get_pins $group/CLK]
        set net [get_nets -of_objects $clock_pin]
        unset_dont_touch $net
        insert_buffer -buffer_cell $stage_cell -load_pins $clock_pin -buffer_name $name -net_name ${name}_net
        set_dont_touch $net
      }
      incr added
    }
    if { $added == 0 } {
      break
    }
    estimate_parasitics -placement
    dict for {group late} $lates {
      dict set lates $group [lindex [latest [dict get $members $group] $clock] 1]
    }
  }
  puts [format "clock_balance: %s groups end at %.3f to %.3f ns, %d stages" $domain \
    [tcl::mathfunc::min {*}[dict values $lates]] [tcl::mathfunc::max {*}[dict values $lates]] $stages]
}

# The adc port registers take no delay stages, and their branch from the trunk now arrives a stage
# or more ahead of the window. Each branch moves onto the net of its slice's tree that brings the
# registers closest to the port goal, among the nets within 700 um of the branch's buffer. The
# route that fed the branch is then removed.
set port_goal 1.72
set port_limit 1.76
# the output budget allows 1.83 ns, less what the estimate may miss
set port_ceiling 1.80
proc output_arrival { inst clock } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [clock_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $clock]
    }
  }
  return ""
}
set units [$block getDbUnitsPerMicron]
foreach port_tap [$block getInsts] {
  if { ![regexp {^clock_tap_smp_port([0-9]+)$} [$port_tap getName] -> channel] } {
    continue
  }
  lassign [latest [dict get $members smp_port$channel] clk_smp] early late
  set input [$port_tap findITerm A]
  set old_net [$input getNet]
  set branch [expr { $late - [clock_arrival [get_pins [$port_tap getName]/A] clk_smp] }]
  set box [$port_tap getBBox]
  set best ""
  set frontier [list [[[$block findInst clock_tap_smp_slice$channel] findITerm X] getNet]]
  while { [llength $frontier] > 0 } {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [$iterm isOutputSignal] || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] } {
          continue
        }
        set output [[$inst findITerm X] getNet]
        lappend next $output
        set other [$inst getBBox]
        set distance [expr { (abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])) / double($units) }]
        set arrival [output_arrival $inst clk_smp]
        if { $distance > 700 || $arrival == "" || $arrival + $branch > $port_limit } {
          continue
        }
        set error [expr { abs($arrival + $branch - $port_goal) }]
        if { $best == "" || $error < [lindex $best 0] } {
          set best [list $error $output $arrival]
        }
      }
    }
    set frontier $next
  }
  if { $best == "" } {
    error "clock_balance: no net of slice $channel's tree near its port branch"
  }
  unset_dont_touch [get_nets [$old_net getName]]
  $input disconnect
  $input connect [lindex $best 1]

  # the old route, back to the slice's feed
  set net $old_net
  while { [llength [$net getITerms]] == 1 } {
    set driver [driver_of $net]
    if { $driver == "NULL" || ![regexp {^clock_trunk_smp_port} [$driver getName]] } {
      break
    }
    set upstream [[$driver findITerm A] getNet]
    unset_dont_touch [get_nets [$net getName]]
    unset_dont_touch [get_nets [$upstream getName]]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
  set_dont_touch [get_nets [$net getName]]

  # The levels of the tree lie 0.15 to 0.25 ns apart, so the branch's own buffer is sized to
  # bring the registers nearest the goal.
  set fit ""
  foreach master {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} {
    replace_cell [get_cells [$port_tap getName]] $master
    estimate_parasitics -placement
    set arrival [lindex [latest [dict get $members smp_port$channel] clk_smp] 1]
    if { $arrival <= $port_ceiling && ($fit == "" || abs($arrival - $port_goal) < abs([lindex $fit 0] - $port_goal)) } {
      set fit [list $arrival $master]
    }
  }
  if { $fit == "" } {
    error "clock_balance: port branch $channel lies past [format %.2f $port_ceiling] ns at every size"
  }
  replace_cell [get_cells [$port_tap getName]] [lindex $fit 1]
  puts [format "clock_balance: port branch %d moves to %s, %s, registers at %.3f ns" $channel \
    [[lindex $best 1] getName] [lindex $fit 1] [lindex $fit 0]]
}
estimate_parasitics -placement

# In shift scan_clk runs through all three trees, and its skew with the derates is the late
# derate on the latest register less the early derate on the earliest. The tree that holds the
# earliest register takes a stage ahead of its controller's scan input while that lowers the
# derated skew, so the trees' windows close up from below without raising the latest register
# more than it gains.
proc scan_windows {} {
  set windows [dict create]
  foreach {tree clock} {smp clk_smp link clk_link hclk hclk} {
    set pins {}
    set index 0
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock == true"] {
      set cell [get_cells -of_objects $pin]
      if { [get_property $cell is_macro] || [get_property $cell is_memory] } {
        continue
      }
      if { [incr index] % 7 == 0 || [string match *.u_port.* [get_full_name $cell]] } {
        lappend pins $pin
      }
    }
    dict set windows $tree [latest $pins scan_clk]
  }
  return $windows
}

proc derated_skew { windows } {
  set early [tcl::mathfunc::min {*}[lmap window [dict values $windows] { lindex $window 0 }]]
  set late [tcl::mathfunc::max {*}[lmap window [dict values $windows] { lindex $window 1 }]]
  return [expr { 1.05 * $late - 0.95 * $early }]
}

set windows [scan_windows]
for { set round 0 } { $round < 12 } { incr round } {
  set skew [derated_skew $windows]
  puts [format "clock_balance: scan_clk round %d, derated skew %.3f ns, windows %s" $round $skew $windows]
  set tree ""
  dict for {candidate window} $windows {
    if { $tree == "" || [lindex $window 0] < [lindex [dict get $windows $tree] 0] } {
      set tree $candidate
    }
  }
  set pin [get_pins [lindex [dict get $scan_inputs $tree] 0]]
  set net [get_nets -of_objects $pin]
  unset_dont_touch $net
  set name clock_stage_scan_[incr stages]
  set stage [insert_buffer -buffer_cell $stage_cell -load_pins $pin -buffer_name $name -net_name ${name}_net]
  set_dont_touch $net
  estimate_parasitics -placement
  set trial [scan_windows]
  if { [derated_skew $trial] >= $skew } {
    # no gain: the stage comes out again
    unset_dont_touch $net
    remove_buffers [get_cells [$stage getName]]
    set_dont_touch [get_nets -of_objects $pin]
    estimate_parasitics -placement
    break
  }
  set windows $trial
}

set members [group_registers]
report_groups $members after
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
