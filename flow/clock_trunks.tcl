# the channel fences go in the preparation below, so their members are noted first
unset -nocomplain fence_channel
global fence_channel
set fence_channel [dict create]
foreach region [[ord::get_db_block] getRegions] {
  if { [regexp {^(channel|read_side)_([0-9]+)$} [$region getName] -> kind channel] } {
    foreach inst [$region getRegionInsts] {
      dict set fence_channel [$inst getId] [expr { $kind == "channel" ? "slice" : "read" }]$channel
    }
  }
}
if { [dict size $fence_channel] == 0 } {
  error "clock_trunks: no channel fences in the placed design"
}

source [file join [file dirname [info script]] pre_cts.tcl]

# hooks are sourced inside a procedure, and the procedures below share these
unset -nocomplain block
global block units trunk_cell delay_cell trunk_step trunk_nets tap_nets leaf_nets stack_top
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set trunk_cell sg13g2_buf_16
set delay_cell sg13g2_buf_4
set trunk_step [expr { [info exists ::env(CLOCK_TRUNK_STEP)] ? $::env(CLOCK_TRUNK_STEP) : 2400 }]
set trunk_nets {}
set tap_nets {}
set leaf_nets {}

proc microns { value } {
  return [expr { $value / double($::units) }]
}

proc output_net { inst_name } {
  set inst [$::block findInst $inst_name]
  if { $inst == "NULL" } {
    error "clock_trunks: no instance $inst_name"
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  error "clock_trunks: $inst_name drives no net"
}

proc centre_of { inst } {
  set box [$inst getBBox]
  return [list [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# a point inside a macro moves to the nearer of its south and north edges
proc clear_of_macros { x y } {
  foreach inst [$::block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] x0 y0 x1 y1
    if { $x > $x0 - 4 && $x < $x1 + 4 && $y > $y0 - 4 && $y < $y1 + 4 } {
      set y [expr { $y - $y0 < $y1 - $y ? $y0 - 8 : $y1 + 8 }]
    }
  }
  set core [$::block getCoreArea]
  set x [expr { min(max($x, [microns [$core xMin]] + 5), [microns [$core xMax]] - 15) }]
  set y [expr { min(max($y, [microns [$core yMin]] + 5), [microns [$core yMax]] - 10) }]
  return [list $x $y]
}

# The leg of a route that would cross a macro runs up the middle of the nearest gap between macros,
# away from their corners, where the signal routing is densest.
proc clear_column { x y0 y1 } {
  set low [expr { min($y0, $y1) }]
  set high [expr { max($y0, $y1) }]
  set core [$::block getCoreArea]
  set blocked {}
  foreach inst [$::block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { [microns [$box yMax]] > $low && [microns [$box yMin]] < $high } {
      lappend blocked [list [microns [$box xMin]] [microns [$box xMax]]]
    }
  }
  set edge [microns [$core xMin]]
  set gaps {}
  foreach interval [lsort -real -index 0 $blocked] {
    lassign $interval left right
    if { $left > $edge } {
      lappend gaps [list $edge $left]
    }
    set edge [expr { max($edge, $right) }]
  }
  if { $edge < [microns [$core xMax]] } {
    lappend gaps [list $edge [microns [$core xMax]]]
  }
  set best ""
  foreach gap $gaps {
    lassign $gap left right
    set candidate [expr { $x > $left + 20 && $x < $right - 20 ? $x : ($left + $right) / 2 }]
    if { $best == "" || abs($candidate - $x) < abs($best - $x) } {
      set best $candidate
    }
  }
  return $best
}

proc add_buffer { name master location input_net } {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  lassign [clear_of_macros {*}$location] x y
  $inst setLocation [expr { round($x * $::units) }] [expr { round($y * $::units) }]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  lappend ::trunk_nets $net
  return $net
}

# A route starts with a driver at its first point and takes repeaters at equal spacing along the
# path, no more than trunk_step apart. It returns the net that reaches the path's end.
proc add_route { prefix input_net points } {
  set lengths {}
  set total 0
  for { set index 1 } { $index < [llength $points] } { incr index } {
    lassign [lindex $points [expr { $index - 1 }]] x0 y0
    lassign [lindex $points $index] x1 y1
    set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    lappend lengths $length
    set total [expr { $total + $length }]
  }
  set net [add_buffer ${prefix}_0 $::trunk_cell [lindex $points 0] $input_net]
  set segments [expr { max(1, int(ceil($total / $::trunk_step))) }]
  for { set repeater 1 } { $repeater < $segments } { incr repeater } {
    set distance [expr { $total * $repeater / double($segments) }]
    set index 0
    while { $distance > [lindex $lengths $index] } {
      set distance [expr { $distance - [lindex $lengths $index] }]
      incr index
    }
    lassign [lindex $points $index] x0 y0
    lassign [lindex $points [expr { $index + 1 }]] x1 y1
    set fraction [expr { [lindex $lengths $index] > 0 ? $distance / [lindex $lengths $index] : 0 }]
    set location [list [expr { $x0 + ($x1 - $x0) * $fraction }] [expr { $y0 + ($y1 - $y0) * $fraction }]]
    set net [add_buffer ${prefix}_$repeater $::trunk_cell $location $net]
  }
  return $net
}

# sinks of a clock net, through the clock gates that it drives
proc clock_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    lappend sinks $iterm
  }
  return $sinks
}

proc gated_sinks { gate } {
  set sinks {}
  foreach iterm [$gate getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      set sinks [concat $sinks [clock_sinks [$iterm getNet]]]
    }
  }
  return $sinks
}

proc is_gate { inst } {
  return [regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]
}

# Every sink of a root net must match one group, else the script stops and lists it. The groups
# are tried in order, so a port branch is matched ahead of its slice.
proc assign_groups { domain net rules } {
  set groups [dict create]
  set missing {}
  set registers 0
  foreach iterm [clock_sinks $net] {
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$inst getName]]
    set group ""
    foreach {candidate pattern} $rules {
      if { [regexp $pattern $name] } {
        set group $candidate
        break
      }
    }
    # Settings shadows and counter holds placed inside a channel's fence join that slice, and the
    # registers in a read-side fence join that stack's read tap.
    if { [dict exists $::fence_channel [$inst getId]] } {
      set fence [dict get $::fence_channel [$inst getId]]
      if { ($group == "common" && [regexp {^slice} $fence]) || ($group == "nearest" && [regexp {^read} $fence]) } {
        set group $fence
      }
    }
    if { $group == "" } {
      lappend missing "$name/[[$iterm getMTerm] getName]"
      continue
    }
    dict lappend groups $group $iterm
    incr registers
    if { [is_gate $inst] } {
      incr registers [llength [gated_sinks $inst]]
    }
  }

  # The rest of a channel's link registers lie wherever the placer put them, from the stack to the
  # merge unit, so each joins the group whose centre is nearest.
  if { [dict exists $groups nearest] } {
    set centres [dict create]
    dict for {group iterms} $groups {
      if { $group != "nearest" } {
        dict set centres $group [centroid $iterms]
      }
    }
    foreach iterm [dict get $groups nearest] {
      lassign [centre_of [$iterm getInst]] x y
      set best ""
      dict for {group centre} $centres {
        set distance [expr { abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) }]
        if { $best == "" || $distance < $nearest } {
          set best $group
          set nearest $distance
        }
      }
      dict lappend groups $best $iterm
    }
    dict unset groups nearest
  }

  if { [llength $missing] > 0 } {
    foreach pin [lrange $missing 0 19] {
      puts "clock_trunks: $domain clock pin $pin is in no group"
    }
    error "clock_trunks: [llength $missing] $domain clock pins are in no group"
  }
  puts "clock_trunks: $domain has $registers clock pins in [dict size $groups] groups"
  return $groups
}

proc centroid { iterms } {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [centre_of [$iterm getInst]] cx cy
    set x [expr { $x + $cx }]
    set y [expr { $y + $cy }]
  }
  return [list [expr { $x / [llength $iterms] }] [expr { $y / [llength $iterms] }]]
}

# A group's sinks move to its tap buffer. A clock gate among them moves to the tap's feed instead,
# so that it does not sit at a leaf of the group's tree, and the tree builder builds below it.
proc make_tap { domain group iterms feed_net location } {
  set gates {}
  set plain {}
  foreach iterm $iterms {
    if { [is_gate [$iterm getInst]] } {
      lappend gates $iterm
    } else {
      lappend plain $iterm
    }
  }
  set tap_net [add_buffer clock_tap_${domain}_$group $::trunk_cell $location $feed_net]
  foreach iterm $plain {
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend ::tap_nets $tap_net
  foreach iterm $gates {
    $iterm disconnect
    $iterm connect $feed_net
    foreach gated [[$iterm getInst] getITerms] {
      if { [$gated isOutputSignal] && [$gated getNet] != "NULL" } {
        lappend ::tap_nets [$gated getNet]
      }
    }
  }
  return $tap_net
}

# A port branch is a tap buffer and leaves of at most eight registers each, taken in order along
# the edge. The tree builder leaves it alone, and the leaf nets take no rule.
proc port_branch { domain group iterms feed_net } {
  set net [add_buffer clock_tap_${domain}_$group $::trunk_cell [centroid $iterms] $feed_net]
  set ordered [lsort -real -index 0 [lmap iterm $iterms { list [lindex [centre_of [$iterm getInst]] 0] $iterm }]]
  set leaves [expr { int(ceil([llength $ordered] / 8.0)) }]
  set size [expr { int(ceil([llength $ordered] / double($leaves))) }]
  for { set leaf 0 } { $leaf < $leaves } { incr leaf } {
    set chunk [lmap pair [lrange $ordered [expr { $leaf * $size }] [expr { ($leaf + 1) * $size - 1 }]] { lindex $pair 1 }]
    set leaf_net [add_buffer clock_leaf_${domain}_${group}_$leaf sg13g2_buf_8 [centroid $chunk] $net]
    set ::trunk_nets [lrange $::trunk_nets 0 end-1]
    lappend ::leaf_nets $leaf_net
    foreach iterm $chunk {
      $iterm disconnect
      $iterm connect $leaf_net
    }
  }
  return $net
}

# sample domain
set sample_root [output_net u_clock_smp.u_clock_or.u_cell]
set sample_rules {}
for { set channel 0 } { $channel < 16 } { incr channel } {
  lappend sample_rules port$channel "^g_channel\\\[$channel\\\]\\.u_channel\\.u_port\\."
}
for { set channel 0 } { $channel < 16 } { incr channel } {
  lappend sample_rules slice$channel "^g_channel\\\[$channel\\\]\\."
}
set common_pattern [expr { [info exists ::env(CLOCK_TRUNK_COMMON)] ? $::env(CLOCK_TRUNK_COMMON) :
  {^(u_timestamp|u_reset_smp|u_sample_config|u_sample_status|u_ready_[a-z]+_on_smp|u_flush_acknowledge_sync)[.$]} }]
lappend sample_rules common $common_pattern
set sample_groups [assign_groups smp $sample_root $sample_rules]

# Each tap gets a driver of its own at the hub, and its route runs along the band or the trunk's
# line first and then north or south to the tap.
proc attach_taps { domain groups hubs } {
  set slice_feeds [dict create]
  dict for {group iterms} $groups {
    if { [regexp {^port} $group] } {
      continue
    }
    lassign [dict get $hubs $group] net hub_x hub_y
    lassign [clear_of_macros {*}[centroid $iterms]] tap_x tap_y
    # the common tap's centroid falls at the top corner of a stack, where the router is short of
    # tracks, so the tap moves into the north band
    if { $group == "common" } {
      set tap_y [expr { max($tap_y, $::stack_top + 60) }]
    }
    set column [clear_column $tap_x $hub_y $tap_y]
    set feed [add_route clock_trunk_${domain}_$group $net [list [list $hub_x $hub_y] [list $column $hub_y] \
      [list $column $tap_y] [list $tap_x $tap_y]]]
    make_tap $domain $group $iterms $feed [list $tap_x $tap_y]
    dict set slice_feeds $group [list $feed $tap_x $tap_y]
  }

  # a slice's port registers branch off beside its tap
  dict for {group iterms} $groups {
    if { ![regexp {^port([0-9]+)} $group -> channel] } {
      continue
    }
    lassign [dict get $slice_feeds slice$channel] net tap_x tap_y
    lassign [centroid $iterms] port_x port_y
    set feed [add_route clock_trunk_${domain}_$group $net \
      [list [list $tap_x $tap_y] [list $tap_x $port_y] [list $port_x $port_y]]]
    port_branch $domain $group $iterms $feed
  }
}

# The sample trunk rises from the controller to the channel band's mid-height, where the slices'
# and the common tap's routes start. The band ends at the lowest channel SRAM.
set band_top 1e9
set stack_top 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [string match g_channel* [$inst getName]] } {
    set band_top [expr { min($band_top, [microns [[$inst getBBox] yMin]]) }]
    set stack_top [expr { max($stack_top, [microns [[$inst getBBox] yMax]]) }]
  }
}
set band_middle [expr { ($band_top + [microns [[$block getCoreArea] yMin]]) / 2 }]
lassign [centre_of [$block findInst u_clock_smp.u_clock_or.u_cell]] root_x root_y
foreach iterm [clock_sinks $sample_root] {
  $iterm disconnect
}
set sample_trunk [add_buffer clock_trunk_smp_root $trunk_cell [list $root_x $root_y] $sample_root]
set hubs [dict create]
foreach group [dict keys $sample_groups] {
  dict set hubs $group [list $sample_trunk $root_x $band_middle]
}
attach_taps smp $sample_groups $hubs

# link domain
set link_root [output_net u_clock_link.u_clock_or.u_cell]
set link_rules {}
for { set channel 0 } { $channel < 16 } { incr channel } {
  lappend link_rules read$channel "^g_channel\\\[$channel\\\]\\.u_channel\\.u_fifo\\.(read_capture|u_memory)"
}
lappend link_rules nearest {^g_channel\[[0-9]+\]\.}
lappend link_rules head {^u_event_assembly\.u_merge\.head_buffer}
lappend link_rules merge {^u_event_assembly\.(u_merge|u_coincidence)\.}
lappend link_rules formatter {^u_event_assembly\.}
lappend link_rules control {^(u_link_config|u_link_status|u_reset_link|u_ready_[a-z]+_on_link|u_flush_request_sync)[.$]}
set link_groups [assign_groups link $link_root $link_rules]

# The link trunk runs west from the controller through the north band, below the event SRAMs, to
# the centre of the link registers. Each tap's route starts there or at the controller, whichever
# takes fewer buffers.
lassign [centre_of [$block findInst u_clock_link.u_clock_or.u_cell]] root_x root_y
set line_y [expr { $root_y - 20 }]
set centre_x [lindex [centroid [concat {*}[dict values $link_groups]]] 0]
foreach iterm [clock_sinks $link_root] {
  $iterm disconnect
}
set link_trunk [add_buffer clock_trunk_link_root $trunk_cell [list $root_x $root_y] $link_root]
set link_hub [add_route clock_trunk_link $link_trunk [list [list $root_x $line_y] [list $centre_x $line_y]]]
set trunk_segments [expr { int(ceil(abs($root_x - $centre_x) / $trunk_step)) }]
set hubs [dict create]
dict for {group iterms} $link_groups {
  lassign [clear_of_macros {*}[centroid $iterms]] x y
  set from_root [expr { int(ceil((abs($x - $root_x) + abs($y - $line_y)) / $trunk_step)) }]
  set from_hub [expr { $trunk_segments + int(ceil((abs($x - $centre_x) + abs($y - $line_y)) / $trunk_step)) }]
  if { $from_root < $from_hub } {
    dict set hubs $group [list $link_trunk $root_x $line_y]
  } else {
    dict set hubs $group [list $link_hub $centre_x $line_y]
  }
}
attach_taps link $link_groups $hubs

# scan_clk from its pin on the north edge to each controller's scan input
set scan_net [$block findNet scan_clk]
set scan_x [microns [[[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox] xMin]]
set scan_y [expr { [microns [[$block getCoreArea] yMax]] - 10 }]
foreach {controller pin} {smp u_clock_smp.u_scan_gate.u_cell/CLK link u_clock_link.u_scan_gate.u_cell/CLK
    hclk u_clock_hclk.u_cell/A1} {
  lassign [split $pin /] inst_name term
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $term]
  lassign [centre_of $inst] x y
  $iterm disconnect
  if { $controller == "link" } {
    set points [list [list $scan_x $scan_y] [list $scan_x $line_y] [list $x $line_y] [list $x $y]]
  } else {
    set points [list [list $scan_x $scan_y] [list $x $scan_y] [list $x $y]]
  }
  $iterm connect [add_route clock_scan_route_$controller $scan_net $points]
}

# trunk nets on the double-width rule; the tree builder and repair leave them alone
create_ndr -name clock_trunk -spacing {*2} -width {*2}
foreach net $trunk_nets {
  if { [lsearch -exact $tap_nets $net] < 0 } {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}


# Balance the taps by delay. Arrivals at each tap's input are read with placement parasitics at
# both corners, and delay stages go ahead of the taps that are early at the slow corner. The port
# branches take no delay stages.
proc late_arrival { pin_name clock corner } {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 4 [get_pins $pin_name]
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    if { [regexp "^\\($clock \\^\\) r \\S+:(\\S+) f" $line -> late] && $late != "---" } {
      return $late
    }
  }
  error "clock_trunks: no arrival of $clock at $pin_name"
}

proc tap_arrivals { domain clock corner } {
  set arrivals [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { [regexp "^clock_tap_${domain}_(.*)\$" $name -> group] && ![regexp {^port} $group] } {
      dict set arrivals $group [late_arrival $name/A $clock $corner]
    }
  }
  return $arrivals
}

# The estimate is read with the kit's extraction rules, which brings it within about 0.05 ns of the
# extracted trunk; with the platform's wire values the long routes read several tenths late.
set_extraction_rules_file $::env(RCX_RULES)

set_propagated_clock [all_clocks]

# A stage of the delay cell adds 0.13 to 0.17 ns, so a tap takes one while it is more than 0.09 ns
# early. What is left is taken up by sizing the route's driver and the stages.
set delay_stages 0
set rounds [expr { [info exists ::env(CLOCK_TRUNK_ROUNDS)] ? $::env(CLOCK_TRUNK_ROUNDS) : 12 }]
foreach {domain clock} {smp clk_smp link clk_link} {
  estimate_parasitics -placement
  set arrivals [tap_arrivals $domain $clock slow]
  set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  for { set round 0 } { $round < $rounds } { incr round } {
    puts "clock_trunks: round $round, $domain taps at the slow corner: $arrivals"
    set added 0
    dict for {group arrival} $arrivals {
      if { $target - $arrival > 0.09 } {
        set name clock_delay_${domain}_${group}_[incr delay_stages]
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins clock_tap_${domain}_$group/A] \
          -buffer_name $name -net_name ${name}_net
        incr added
      }
    }
    if { $added == 0 } {
      break
    }
    estimate_parasitics -placement
    set arrivals [tap_arrivals $domain $clock slow]
  }

  # Fine trim: the route's driver and the delay stages of each tap are sized, one cell at a time,
  # to whichever size leaves the tap nearest the target.
  for { set pass 0 } { $pass < 2 } { incr pass } {
    dict for {group arrival} [tap_arrivals $domain $clock slow] {
      if { abs($target - $arrival) < 0.025 } {
        continue
      }
      # a tap that no size can bring in gets one more stage, of the fastest size
      if { $target - $arrival > 0.07 } {
        set name clock_delay_${domain}_${group}_[incr delay_stages]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins clock_tap_${domain}_$group/A] \
          -buffer_name $name -net_name ${name}_net
        estimate_parasitics -placement
      }
      set knobs {}
      foreach inst [$block getInsts] {
        if { [regexp "^clock_(trunk|delay)_${domain}_${group}_\[0-9\]+\$" [$inst getName]] } {
          lappend knobs $inst
        }
      }
      foreach knob $knobs {
        set best [list [expr { $target - [late_arrival clock_tap_${domain}_$group/A $clock slow] }] \
          [[$knob getMaster] getName]]
        set masters [expr { [regexp {^clock_delay} [$knob getName]] ?
          {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} : {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} }]
        foreach master $masters {
          replace_cell [get_cells [$knob getName]] $master
          estimate_parasitics -placement
          set residual [expr { $target - [late_arrival clock_tap_${domain}_$group/A $clock slow] }]
          if { abs($residual) < abs([lindex $best 0]) } {
            set best [list $residual $master]
          }
        }
        replace_cell [get_cells [$knob getName]] [lindex $best 1]
        estimate_parasitics -placement
        if { abs([lindex $best 0]) < 0.025 } {
          break
        }
      }
      puts [format "clock_trunks: %s %s trimmed to %.3f ns from the target" $domain $group [lindex $best 0]]
    }
  }
  estimate_parasitics -placement

  foreach corner {slow fast} {
    set arrivals [tap_arrivals $domain $clock $corner]
    set values [dict values $arrivals]
    puts [format "clock_trunks: %s taps at %s arrive at %.3f to %.3f ns" $domain $corner \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    dict for {group arrival} $arrivals {
      puts [format "clock_trunks:   %s %s %.3f" $domain $group $arrival]
    }
  }
}
unset_propagated_clock [all_clocks]

# the tree builder builds below the taps and gates alone, and hclk's tree as before
foreach net [concat $trunk_nets $leaf_nets] {
  if { [lsearch -exact $tap_nets $net] < 0 } {
    set_dont_touch [get_nets [$net getName]]
  }
}

# The clock ports feed the controllers' gates and sequencers, and a port must meet a buffer first.
foreach {clock name} {clk_smp smp clk_link link} {
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  lassign [clear_of_macros [microns [$pin_box xMin]] [microns [$pin_box yMin]]] x y
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets $clock] -buffer_name clock_port_$name \
    -net_name clock_port_${name}_net -location [list $x $y]
  set_dont_touch [get_nets -of_objects [get_pins clock_port_$name/X]]
}
lappend tap_nets [output_net u_clock_hclk.u_cell]
# The local trees choose from buffers of size 2 to 16 and aim at a clock slew of 0.22 ns at the
# slow corner, about 0.14 ns at the typical one, under the 0.15 ns limit there. Leaves of eight
# registers are the Liberty fanout limit.
set local_tree_default {-sink_clustering_size 8 -sink_clustering_max_diameter 80 -max_slew 0.22
  -distance_between_buffers 1000 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -no_inverters}
set local_tree [expr { [info exists ::env(CLOCK_LOCAL_TREE)] ? $::env(CLOCK_LOCAL_TREE) : $local_tree_default }]
set ::env(CTS_ARGS) [list {*}$local_tree -clk_nets [lmap net $tap_nets { $net getName }]]
puts "clock_trunks: tree builder arguments $::env(CTS_ARGS)"
puts "clock_trunks: [llength $trunk_nets] trunk nets, [llength $tap_nets] nets for the tree builder"
