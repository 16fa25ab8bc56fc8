# A group of registers is everything below one tap or one clock gate. Arrivals are nominal, with
# placement parasitics.
unset -nocomplain block
global block group_memo units gate_domains group_pins
set gate_domains [dict create]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
unset_timing_derate

proc loads_setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

# a group takes a stage while it is more than this early
set stage_step [loads_setting CLOCK_STAGE_STEP 0.05]
set ::read_depth 0.05
# adc port registers
# Each driver size's offset between this estimate and the extraction is added before the goal is
# judged: 0.04 to 0.06 ns behind a size-1 or size-2 driver and 0.02 ns behind the larger ones, with
# the extraction that the sign-off makes (run parasitics-p2). With each output register standing
# under its pin, the sign-off's parasitics gave the adc outputs 0.17 ns of setup slack from a goal
# of 1.72 ns (run parasitics-p2), so the goal moved up, which takes the port registers nearer the
# rest of the sample domain and its derated skew down. From a goal of 1.80 ns the branches with
# the smallest drivers ended at 1.70 to 1.73 ns once extracted (run parasitics-p5), so the goal is
# 1.88 ns, and the routed repair sizes any branch that ends late down to its own goal.
set port_goal [loads_setting CLOCK_PORT_GOAL 1.88]
set port_limit [loads_setting CLOCK_PORT_LIMIT 1.91]
set port_slew 0.22
set port_offset {sg13g2_buf_1 0.05 sg13g2_buf_2 0.04 sg13g2_buf_4 0.02 sg13g2_buf_8 0.02 sg13g2_buf_16 0.02}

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
    set domain [gate_domain $driver]
    set group [expr { $domain == "" ? "" : [string map {\\ {}} [$driver getName]] }]
    if { $group != "" } {
      dict set ::gate_domains $group $domain
    }
  } elseif { [regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]] } {
    set group [group_of [[$driver findITerm A] getNet]]
  } else {
    set group ""
  }
  dict set ::group_memo [$net getId] $group
  return $group
}

# A gate is in the domain of the trunk, feed buffer or stage that drives its clock pin.
proc gate_domain { gate } {
  set net [[$gate findITerm CLK] getNet]
  for { set depth 0 } { $depth < 8 && $net != "NULL" } { incr depth } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return ""
    }
    if { [regexp {^clock_(gate_feed|trunk|tap|delay|stage)_(smp|link|hclk)_} [$driver getName] -> kind domain] } {
      return $domain
    }
    if { ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc clock_arrival { pin clock {corner slow} } {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 4 $pin
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    if { [regexp "^\\($clock \\^\\) r \\S+:(\\S+) f" $line -> late] && $late != "---" } {
      return $late
    }
  }
  return ""
}

proc rise_slew { pin } {
  sta::redirect_string_begin
  report_slews $pin
  set report [sta::redirect_string_end]
  if { [regexp {\^ \S+:(\S+) v} $report -> slew] } {
    return $slew
  }
  error "clock_loads: no slew at [get_full_name $pin]"
}

# Leaves: each net that reaches register clock pins, with its group and one register's clock pin.
# A group below a clock gate is in the domain of the tap net that feeds the gate.
proc collect_leaves {} {
  set ::group_memo [dict create]
  set leaves [dict create]
  foreach inst [$::block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin == "NULL" || $clock_pin == "" || [$clock_pin getNet] == "NULL" || [[$inst getMaster] isBlock] } {
      continue
    }
    if { [regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]] } {
      continue
    }
    set net [$clock_pin getNet]
    set group [group_of $net]
    if { $group == "" || [dict exists $leaves [$net getName]] } {
      continue
    }
    dict set leaves [$net getName] [list $group [get_pins [$inst getName]/CLK]]
  }
  return $leaves
}

proc domain_of { group } {
  if { [regexp {^(smp|link|hclk)_} $group -> domain] } {
    return $domain
  }
  if { [dict exists $::gate_domains $group] } {
    return [dict get $::gate_domains $group]
  }
  error "clock_loads: $group is neither a tap nor a gate of a domain"
}

proc clock_of { group } {
  return [dict get {smp clk_smp link clk_link hclk hclk} [domain_of $group]]
}

# earliest and latest arrival of each group, over one register of each leaf
proc group_windows { leaves } {
  set windows [dict create]
  dict for {net entry} $leaves {
    lassign $entry group pin
    set value [clock_arrival $pin [clock_of $group]]
    if { $value == "" } {
      continue
    }
    if { [dict exists $windows $group] } {
      lassign [dict get $windows $group] early late
      dict set windows $group [list [expr { min($early, $value) }] [expr { max($late, $value) }]]
    } else {
      dict set windows $group [list $value $value]
    }
  }
  return $windows
}

proc report_groups { windows label } {
  dict for {group window} $windows {
    puts [format "clock_loads: %s %-48s %.3f to %.3f ns" $label $group {*}$window]
  }
}

# Half of a tap's loads, the eastern half, move to a twin of the tap beside it on the same feed, so
# that no register gains a level.
proc twin_tap { inst loads } {
  set name [$inst getName]_twin
  while { [$::block findInst $name] != "NULL" } {
    append name _
  }
  set ordered [lsort -integer -index 0 $loads]
  set moved [lrange $ordered [expr { [llength $ordered] / 2 }] end]
  set twin [odb::dbInst_create $::block [$inst getMaster] $name]
  lassign [$inst getLocation] x y
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  set twin_net [odb::dbNet_create $::block ${name}_net]
  $twin_net setSigType CLOCK
  # the feed may be a trunk net, which stays held against the resizer
  set input [[$inst findITerm A] getNet]
  set held [$input isDoNotTouch]
  $input setDoNotTouch 0
  [$twin findITerm A] connect $input
  $input setDoNotTouch $held
  [$twin findITerm X] connect $twin_net
  foreach load $moved {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $twin_net
  }
  return [list $twin [llength $moved]]
}

# The tree builder leaves some tap nets with more loads than the Liberty fanout limit of eight.
# Their loads are split by location under buffers of their own, or, up to sixteen loads on a tap,
# shared with a twin: a split buffer below the link merge tap, at nine loads, had put a level
# ahead of its 501 registers, 0.2 ns, which the rest of the domain then took in stages.
set splits 0
foreach inst [$block getInsts] {
  if { ![regexp {^(clock_tap_|clkbuf_)} [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set loads {}
  set iterms {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
      lappend iterms [list $x $y $iterm]
    }
  }
  if { [llength $loads] <= 8 } {
    continue
  }
  if { [regexp {^clock_tap_} [$inst getName]] && [llength $loads] <= 16 } {
    lassign [twin_tap $inst $iterms] twin count
    puts "clock_loads: [$inst getName] drove [llength $loads] loads, $count moved to [$twin getName]"
    continue
  }
  set ordered [lsort -integer -index 0 $loads]
  set parts [expr { int(ceil([llength $ordered] / 8.0)) }]
  set size [expr { int(ceil([llength $ordered] / double($parts))) }]
  for { set first 0 } { $first < [llength $ordered] } { incr first $size } {
    set chunk [lrange $ordered $first [expr { $first + $size - 1 }]]
    set x [expr { [tcl::mathop::+ {*}[lmap load $chunk { lindex $load 0 }]] / double([llength $chunk]) / $units }]
    set y [expr { [tcl::mathop::+ {*}[lmap load $chunk { lindex $load 1 }]] / double([llength $chunk]) / $units }]
    set name clock_split_[incr splits]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap load $chunk { lindex $load 2 }] \
      -buffer_name $name -net_name ${name}_net -location [list $x $y]
  }
  puts "clock_loads: [$inst getName] drove [llength $loads] loads, now [expr { ($parts) }] buffers"
}

# The SRAM clock pins take a driver of their own from their group's tap, ahead of the registers
# below it: the read capture registers then gain on the SRAM's long read, and the write side's
# hold is easier. The leaf that drove such a pin alone comes out.
set macro_drivers 0
set ::group_memo [dict create]
set macros [lmap inst [$block getInsts] { if { ![[$inst getMaster] isBlock] } continue; set inst }]
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set group [group_of $net]
    set tap [$block findInst clock_tap_$group]
    if { $tap == "NULL" } {
      continue
    }
    $iterm disconnect
    lassign [$inst getLocation] x y
    set box [$iterm getBBox]
    set name clock_macro_[incr macro_drivers]
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    $driver setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { [$inst getOrient] == "R0" ? [$box yMin] - round(6 * $units) : [$box yMax] + round(2 * $units) }]
    $driver setPlacementStatus PLACED
    set driven [odb::dbNet_create $block ${name}_net]
    $driven setSigType CLOCK
    [$driver findITerm A] connect [[$tap findITerm X] getNet]
    [$driver findITerm X] connect $driven
    $iterm connect $driven
    set_dont_touch [get_nets ${name}_net]
    while { [llength [$net getITerms]] == 1 } {
      set leaf [[lindex [$net getITerms] 0] getInst]
      if { ![regexp {^(clkbuf_|clock_split_)} [$leaf getName]] } {
        break
      }
      set upstream [[$leaf findITerm A] getNet]
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $net
      set net $upstream
    }
  }
}
puts "clock_loads: $macro_drivers SRAM clock pins on drivers of their own"

# A tap can pass the limit once its SRAM driver is added, and a slice's tap takes its adc port
# branch later on. Half of its other loads then move to a twin of the tap beside it, on the same
# feed, so that no register gains a level: split buffers there had ended slices 0 and 2 at 2.06
# and 2.07 ns, whose trees were then sized up, and the clock network rose from 41.1 to 48.6 mW
# (run signoff-r21).
foreach inst [$block getInsts] {
  if { ![regexp {^clock_tap_(.*)$} [$inst getName] -> group] } {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set loads {}
  set kept 0
  if { [regexp {^smp_slice([0-9]+)$} $group -> channel] && [$block findInst clock_tap_smp_port$channel] != "NULL" } {
    incr kept
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    if { [regexp {^clock_macro_} [[$iterm getInst] getName]] } {
      incr kept
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $x $y $iterm]
  }
  if { [llength $loads] + $kept <= 8 } {
    continue
  }
  lassign [twin_tap $inst $loads] twin count
  puts "clock_loads: [$inst getName] drove [llength $loads] loads besides $kept kept, $count moved to [$twin getName]"
}
estimate_parasitics -placement

set leaves [collect_leaves]
set windows [group_windows $leaves]
report_groups $windows before

# A group that ends later than the domain's end has its tree's buffers sized up, one size a round,
# before the others are brought up to it by stages. Three rounds to 1.92 ns took the clock network
# from 41 to 58 mW (run loaded-c9), and three rounds on a whole slice of 1,445 registers, for
# 0.06 ns, took the sample domain's leaves from 5.9 to 8.7 mW (release 1.6), so only groups past
# 2.12 ns take a round. Against the adc port registers at 1.74 ns the skew limit leaves the domain
# room to end at about 2.2 ns.
proc group_buffers { group } {
  set cells {}
  foreach inst [$::block getInsts] {
    if { [regexp {^clkbuf_} [$inst getName]] && [group_of [[$inst findITerm X] getNet]] == $group } {
      lappend cells $inst
    }
  }
  return $cells
}
set larger {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
foreach {domain end} [list smp [loads_setting CLOCK_END_SMP 2.10] link [loads_setting CLOCK_END_LINK 2.06]] {
  for { set round 0 } { $round < 3 } { incr round } {
    set resized 0
    dict for {group window} $windows {
      if { [domain_of $group] != $domain || [regexp {_port[0-9]+$} $group] || [lindex $window 1] <= $end + 0.02 } {
        continue
      }
      foreach inst [group_buffers $group] {
        set master [[$inst getMaster] getName]
        if { [dict exists $larger $master] } {
          replace_cell [get_cells [$inst getName]] [dict get $larger $master]
          incr resized
        }
      }
      puts [format "clock_loads: %s ends at %.3f ns, its tree sized up" $group [lindex $window 1]]
    }
    if { $resized == 0 } {
      break
    }
    estimate_parasitics -placement
    set leaves [collect_leaves]
    set windows [group_windows $leaves]
  }
}
report_groups $windows sized

# Each domain's groups but the port branches take stages until their latest register is within a
# stage of the domain's latest group. Below a tap a stage goes beside each of the tap's loads; a
# gate takes it at its clock pin. The read capture registers stand at the SRAM pins and belong at
# the late end of the window, so a read group is judged by its earliest register, read_depth ahead
# of the target.
proc balance_figure { group window } {
  if { [regexp {^link_read[0-9]+$} $group] } {
    return [expr { [lindex $window 0] + $::read_depth }]
  }
  return [lindex $window 1]
}

proc group_window { leaves group } {
  set values {}
  dict for {net entry} $leaves {
    if { [lindex $entry 0] == $group } {
      set value [clock_arrival [lindex $entry 1] [clock_of $group]]
      if { $value != "" } {
        lappend values $value
      }
    }
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# The resizer leaves clock buffers in place, so a stage is taken out in the database: its loads
# go back to its input net.
proc remove_stage { name } {
  set inst [$::block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set held [$input isDoNotTouch]
  $input setDoNotTouch 0
  foreach iterm [$output getITerms] {
    if { ![$iterm isOutputSignal] } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  [$inst findITerm A] disconnect
  $input setDoNotTouch $held
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# one stage ahead of each load of a tap, or at a gate's clock pin
proc add_stages { group domain cell } {
  set names {}
  set tap [$::block findInst clock_tap_$group]
  if { $tap != "NULL" } {
    foreach iterm [[[$tap findITerm X] getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set load [$iterm getInst]
      lassign [$load getLocation] x y
      set name clock_stage_${domain}_[incr ::stages]
      set stage [insert_buffer -buffer_cell $cell -load_pins [get_pins [$load getName]/[[$iterm getMTerm] getName]] \
        -buffer_name $name -net_name ${name}_net -location [list [expr { $x / double($::units) }] [expr { $y / double($::units) }]]]
      lappend names [$stage getName]
    }
  } else {
    set name clock_stage_${domain}_[incr ::stages]
    set clock_pin [get_pins $group/CLK]
    set net [get_nets -of_objects $clock_pin]
    unset_dont_touch $net
    set stage [insert_buffer -buffer_cell $cell -load_pins $clock_pin -buffer_name $name -net_name ${name}_net]
    set_dont_touch $net
    lappend names [$stage getName]
  }
  return $names
}

# A stage of the smallest buffer comes first. Where it would carry the group more than
# stage_overshoot past the target, it comes out again and the next size is tried.
set stage_overshoot 0.02
set ::stages 0
set stage_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# one register clock pin of each leaf, by group
set group_pins [dict create]
dict for {net entry} $leaves {
  dict lappend group_pins [lindex $entry 0] [lindex $entry 1]
}

proc staged_figure { group } {
  set values {}
  foreach pin [dict get $::group_pins $group] {
    set value [clock_arrival $pin [clock_of $group]]
    if { $value != "" } {
      lappend values $value
    }
  }
  return [balance_figure $group [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]]
}

# All groups of a round take their stage together, and those that then overshoot move to the next
# size together, which keeps the timing updates to a few a round with several hundred gates.
foreach domain {smp link hclk} {
  # Through the bus clock's test mux this timing also sees a longer late path of hclk, 1.2 ns
  # past the tree's own arrivals, so the bus clock is balanced with the mux held functional.
  if { $domain == "hclk" } {
    set_case_analysis 0 [get_ports test_mode]
  }
  set lates [dict create]
  dict for {group window} $windows {
    if { [domain_of $group] == $domain && ![regexp {_port[0-9]+$} $group] } {
      dict set lates $group [expr { $domain == "hclk" ? [staged_figure $group] : [balance_figure $group $window] }]
    }
  }
  set target [tcl::mathfunc::max {*}[dict values $lates]]
  set open {}
  dict for {group late} $lates {
    if { $target - $late > $stage_step } {
      lappend open $group
    }
  }
  for { set round 0 } { $round < 10 && [llength $open] > 0 } { incr round } {
    set trials [dict create]
    foreach group $open {
      set names [add_stages $group $domain [lindex $stage_cells 0]]
      if { [llength $names] == 0 } {
        error "clock_loads: no load to stage below $group"
      }
      dict set trials $group [list $names 0]
    }
    estimate_parasitics -placement
    set open {}
    while { [dict size $trials] > 0 } {
      set over [dict create]
      dict for {group trial} $trials {
        set figure [staged_figure $group]
        if { $figure <= $target + $stage_overshoot } {
          dict set lates $group $figure
          if { $target - $figure > $stage_step } {
            lappend open $group
          }
        } else {
          dict set over $group $trial
        }
      }
      set trials [dict create]
      dict for {group trial} $over {
        lassign $trial names index
        incr index
        if { $index >= [llength $stage_cells] } {
          foreach name $names {
            remove_stage $name
          }
          continue
        }
        foreach name $names {
          replace_cell [get_cells $name] [lindex $stage_cells $index]
        }
        dict set trials $group [list $names $index]
      }
      estimate_parasitics -placement
    }
    puts [format "clock_loads: %s round %d, %d groups still early" $domain $round [llength $open]]
  }
  puts [format "clock_loads: %s groups end at %.3f to %.3f ns, %d stages" $domain \
    [tcl::mathfunc::min {*}[dict values $lates]] [tcl::mathfunc::max {*}[dict values $lates]] $::stages]
  if { $domain == "hclk" } {
    unset_case_analysis [get_ports test_mode]
  }
}
set leaves [collect_leaves]
set windows [group_windows $leaves]

# The adc port branches hang on their slice's tap: one driver beside the tap, a route south to the
# port strip and the leaves of at most eight registers that the trunk script built, with no delay
# cell and two buffers in series. The route that fed the branch from the trunk is removed. The
# driver and the leaves are sized together to bring the latest register nearest the goal without
# passing the limit.
proc branch_latest { channel } {
  set values {}
  set slews {}
  foreach leaf [$::block getInsts] {
    if { ![regexp "^clock_leaf_smp_port${channel}_\[0-9\]+\$" [$leaf getName]] } {
      continue
    }
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lappend values [clock_arrival $pin clk_smp]
      lappend slews [rise_slew $pin]
    }
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [tcl::mathfunc::max {*}$slews]]
}

proc centroid_of { names } {
  set x 0
  set y 0
  foreach name $names {
    lassign [[$::block findInst $name] getLocation] cx cy
    set x [expr { $x + $cx }]
    set y [expr { $y + $cy }]
  }
  return [list [expr { $x / [llength $names] }] [expr { $y / [llength $names] }]]
}

set port_band [loads_setting CLOCK_PORT_BAND 0.015]
foreach port_tap [$block getInsts] {
  if { ![regexp {^clock_tap_smp_port([0-9]+)$} [$port_tap getName] -> channel] } {
    continue
  }
  set slice_tap [$block findInst clock_tap_smp_slice$channel]
  set input [$port_tap findITerm A]
  set old_net [$input getNet]
  unset_dont_touch [get_nets [$old_net getName]]
  $input disconnect
  $input connect [[$slice_tap findITerm X] getNet]
  set net $old_net
  while { [llength [$net getITerms]] <= 1 } {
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
  set leaf_cells {}
  foreach leaf [$block getInsts] {
    if { [regexp "^clock_leaf_smp_port${channel}_\[0-9\]+\$" [$leaf getName]] } {
      lappend leaf_cells [$leaf getName]
    }
  }
  lassign [$slice_tap getLocation] tap_x tap_y
  lassign [centroid_of $leaf_cells] port_x port_y

  # The sizes lie 0.1 to 0.3 ns apart here, so where none lands within port_band of the goal beside
  # the tap, the driver moves down the route towards the port strip, which shortens its own wire.
  set fit ""
  foreach fraction {0.0 0.25 0.5 0.75 1.0} {
    set x [expr { round($tap_x + ($port_x - $tap_x) * $fraction) }]
    set y [expr { round($tap_y - 8 * $units + ($port_y - $tap_y + 8 * $units) * $fraction) }]
    $port_tap setLocation $x $y
    foreach leaf_master {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
      foreach leaf $leaf_cells {
        replace_cell [get_cells $leaf] $leaf_master
      }
      foreach master {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
        replace_cell [get_cells [$port_tap getName]] $master
        estimate_parasitics -placement
        lassign [branch_latest $channel] early late slew
        set offset [dict get $port_offset $master]
        set early [expr { $early + $offset }]
        set late [expr { $late + $offset }]
        puts [format "clock_loads: port branch %d, driver %s at %.2f of the route, leaves %s: %.3f to %.3f ns expected, slew %.3f ns" \
          $channel $master $fraction $leaf_master $early $late $slew]
        if { $late <= $port_limit && $slew <= $port_slew &&
             ($fit == "" || abs($late - $port_goal) < abs([lindex $fit 0] - $port_goal)) } {
          set fit [list $late $master $leaf_master $x $y $fraction]
        }
      }
    }
    if { $fit != "" && abs([lindex $fit 0] - $port_goal) <= $port_band } {
      break
    }
  }
  if { $fit == "" } {
    error "clock_loads: port branch $channel lies past [format %.2f $port_limit] ns at every size"
  }
  lassign $fit late master leaf_master x y fraction
  $port_tap setLocation $x $y
  replace_cell [get_cells [$port_tap getName]] $master
  foreach leaf $leaf_cells {
    replace_cell [get_cells $leaf] $leaf_master
  }
  puts [format "clock_loads: port branch %d moves to its tap, driver %s at %.2f of the route, leaves %s, registers up to %.3f ns" \
    $channel $master $fraction $leaf_master $late]
}
estimate_parasitics -placement

# In shift scan_clk runs through all three trees. The derated skew of two registers is the late
# derate on the later one less the early derate on the earlier, with the path that they share
# credited: between trees the scan routes part at the pin, so nothing is credited; inside a tree
# the scan route and the controller are. The tree that holds the earliest register takes a stage
# ahead of its controller's scan input while that lowers the derated skew.
set ::scan_inputs {
  smp {u_clock_smp.u_scan_gate.u_cell/CLK clock_trunk_smp_root/X clk_smp}
  link {u_clock_link.u_scan_gate.u_cell/CLK clock_trunk_link_root/X clk_link}
  hclk {u_clock_hclk.u_cell/A1 u_clock_hclk.u_cell/X hclk}
}
proc scan_windows {} {
  set windows [dict create]
  foreach {tree entry} $::scan_inputs {
    lassign $entry input common clock
    set pins {}
    set index 0
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock == true"] {
      set cell [get_cells -of_objects $pin]
      if { [get_property $cell is_macro] || [get_property $cell is_memory] } {
        continue
      }
      if { [incr index] % 2 == 0 || [string match *.u_port.* [get_full_name $cell]] } {
        lappend pins $pin
      }
    }
    set values [lmap pin $pins { clock_arrival $pin scan_clk }]
    set values [lsearch -all -inline -not $values ""]
    dict set windows $tree [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [clock_arrival [get_pins $common] scan_clk]]
  }
  return $windows
}

proc derated_skew { windows } {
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

# A stage ahead of a tree's scan input shifts that whole tree. Each tree's shift per stage is
# measured once; the counts of stages that give the least derated skew are then found over up to
# five a tree, and placed. A stage also adds to its tree's common path, so the least skew came with
# stages on all three trees and a derated shift insertion of 3.023 ns once extracted, over the
# limit of 3.0 ns (run parasitics-p6), where this estimate read the latest arrival in shift 0.10 to
# 0.14 ns early. Counts that take the latest derated arrival past scan_insertion are not taken.
set scan_insertion [loads_setting CLOCK_SCAN_INSERTION 2.80]
proc shifted { windows counts steps } {
  set result [dict create]
  dict for {tree window} $windows {
    set delta [expr { [dict get $counts $tree] * [dict get $steps $tree] }]
    dict set result $tree [lmap value $window { expr { $value + $delta } }]
  }
  return $result
}

proc add_scan_stage { tree } {
  set pin [get_pins [lindex [dict get $::scan_inputs $tree] 0]]
  set net [get_nets -of_objects $pin]
  unset_dont_touch $net
  set name clock_stage_scan_[incr ::stages]
  set stage [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -buffer_name $name -net_name ${name}_net]
  set_dont_touch $net
  estimate_parasitics -placement
  return [$stage getName]
}

for { set pass 0 } { $pass < 2 } { incr pass } {
  set windows [scan_windows]
  set skew [derated_skew $windows]
  puts [format "clock_loads: scan_clk pass %d, derated skew %.3f ns, windows %s" $pass $skew $windows]
  set steps [dict create]
  foreach tree [dict keys $::scan_inputs] {
    set name [add_scan_stage $tree]
    dict set steps $tree [expr { [lindex [dict get [scan_windows] $tree] 1] - [lindex [dict get $windows $tree] 1] }]
    remove_stage $name
    estimate_parasitics -placement
  }
  set best [list $skew {smp 0 link 0 hclk 0}]
  for { set smp_count 0 } { $smp_count <= 5 } { incr smp_count } {
    for { set link_count 0 } { $link_count <= 5 } { incr link_count } {
      for { set hclk_count 0 } { $hclk_count <= 5 } { incr hclk_count } {
        set counts [dict create smp $smp_count link $link_count hclk $hclk_count]
        set moved [shifted $windows $counts $steps]
        set trial [derated_skew $moved]
        set latest [tcl::mathfunc::max {*}[lmap window [dict values $moved] { lindex $window 1 }]]
        if { 1.05 * $latest > $scan_insertion && $smp_count + $link_count + $hclk_count > 0 } {
          continue
        }
        if { $trial < [lindex $best 0] - 0.002 } {
          set best [list $trial $counts]
        }
      }
    }
  }
  puts [format "clock_loads: scan_clk stages %s expected to give %.3f ns, steps %s" [lindex $best 1] [lindex $best 0] $steps]
  if { [tcl::mathop::+ {*}[dict values [lindex $best 1]]] == 0 } {
    break
  }
  dict for {tree count} [lindex $best 1] {
    for { set index 0 } { $index < $count } { incr index } {
      add_scan_stage $tree
    }
  }
}
set windows [scan_windows]
puts [format "clock_loads: scan_clk derated skew %.3f ns, windows %s" [derated_skew $windows] $windows]

source [file join [file dirname [info script]] scan_restitch.tcl]

set leaves [collect_leaves]
report_groups [group_windows $leaves] after
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
