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
global block units trunk_cell delay_cell trunk_step trunk_nets tap_nets leaf_nets stack_top forced_group macro_drivers
global gate_buffers built_gates macros
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set trunk_cell sg13g2_buf_16
set delay_cell sg13g2_buf_4
set trunk_step [expr { [info exists ::env(CLOCK_TRUNK_STEP)] ? $::env(CLOCK_TRUNK_STEP) : 2400 }]
set trunk_nets {}
set tap_nets {}
set leaf_nets {}
set forced_group [dict create]
set macro_drivers 0
set gate_buffers 0
set built_gates [dict create]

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

# A point inside a macro moves to the nearer of its south and north edges, or, given the heights of
# the registers that it serves, to the side where most of them lie. A read tap moved to the nearer
# edge had stood north of its SRAM with most of its registers at the pins south of it (release 1.6).
proc clear_of_macros { x y {heights {}} } {
  foreach inst [$::block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] x0 y0 x1 y1
    if { $x > $x0 - 4 && $x < $x1 + 4 && $y > $y0 - 4 && $y < $y1 + 4 } {
      set south [expr { $y - $y0 < $y1 - $y }]
      if { [llength $heights] > 0 } {
        set below [llength [lmap height $heights { if { $height < ($y0 + $y1) / 2 } { set height } else continue }]]
        set south [expr { 2 * $below >= [llength $heights] }]
      }
      set y [expr { $south ? $y0 - 8 : $y1 + 8 }]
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

# The placement estimate routes a net straight across a macro that the router has to go round: a
# gate feed that crossed a channel SRAM was routed 2.7 times its half perimeter and put a delay stage
# of 0.36 ns in the wrong place (release 1.6). A pair of points is blocked when both L-shaped paths
# between them cross a macro.
proc macro_boxes {} {
  set boxes {}
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  return $boxes
}

proc segment_blocked { x0 y0 x1 y1 } {
  foreach box $::macros {
    lassign $box left bottom right top
    if { max($x0, $x1) > $left && min($x0, $x1) < $right && max($y0, $y1) > $bottom && min($y0, $y1) < $top } {
      return 1
    }
  }
  return 0
}

proc macro_between { first second } {
  lassign $first x0 y0
  lassign $second x1 y1
  if { ![segment_blocked $x0 $y0 $x1 $y0] && ![segment_blocked $x1 $y0 $x1 $y1] } {
    return 0
  }
  return [expr { [segment_blocked $x0 $y0 $x0 $y1] || [segment_blocked $x0 $y1 $x1 $y1] }]
}

# gates north of a macro in their column are kept apart from those south of it
proc macro_side { iterm } {
  lassign [centre_of [$iterm getInst]] x y
  set side 0
  foreach box $::macros {
    lassign $box left bottom right top
    if { $x > $left && $x < $right && $y > $top } {
      incr side
    }
  }
  return $side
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
proc group_for { inst rules } {
  if { [dict exists $::forced_group [$inst getId]] } {
    return [dict get $::forced_group [$inst getId]]
  }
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
  return $group
}

# A gate whose registers lie in several groups is copied, one copy for each group with eight
# registers or more, so that every copy stands in its group's region and its tree stays local.
# The settings shadows lie in all five slices. A group's registers of one gate are split further
# into parts of at most 256 registers and 600 um half perimeter; a tree of a thousand registers
# below one gate (an energy line) had ended 0.15 ns after the slices' own. Finer parts gave a
# slice over a hundred gates, which took another level to reach, so a part of fewer than eight
# registers joins the nearest larger part of its gate; left on the gate itself, a settings shadow
# ended 1,009 um from its leaf buffer (release 1.6). Parts of the common group that spread along the
# channel band, as the counter holds do, join the slice whose centre is nearest, unless a macro
# stands between them.
proc split_spread { sinks } {
  set xs [lmap sink $sinks { lindex [centre_of [$sink getInst]] 0 }]
  set ys [lmap sink $sinks { lindex [centre_of [$sink getInst]] 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $sinks] == 1 || ($width + $height <= 600 && [llength $sinks] <= 256) } {
    return [list $sinks]
  }
  set axis [expr { $width > $height ? 0 : 1 }]
  set ordered [lsort -real -index 0 [lmap sink $sinks { list [lindex [centre_of [$sink getInst]] $axis] $sink }]]
  set half [expr { [llength $ordered] / 2 }]
  return [concat [split_spread [lmap pair [lrange $ordered 0 [expr { $half - 1 }]] { lindex $pair 1 }]] \
    [split_spread [lmap pair [lrange $ordered $half end] { lindex $pair 1 }]]]
}

proc slice_centres {} {
  set sums [dict create]
  foreach inst [$::block getInsts] {
    if { [dict exists $::fence_channel [$inst getId]] } {
      set fence [dict get $::fence_channel [$inst getId]]
      if { [regexp {^slice} $fence] } {
        lassign [centre_of $inst] x y
        if { [dict exists $sums $fence] } {
          lassign [dict get $sums $fence] sx sy count
          dict set sums $fence [list [expr { $sx + $x }] [expr { $sy + $y }] [expr { $count + 1 }]]
        } else {
          dict set sums $fence [list $x $y 1]
        }
      }
    }
  }
  return [dict map {fence sum} $sums { lassign $sum sx sy count; list [expr { $sx / $count }] [expr { $sy / $count }] }]
}

proc clone_spread_gates { domain net rules } {
  set centres [slice_centres]
  set clones 0
  foreach iterm [clock_sinks $net] {
    set gate [$iterm getInst]
    if { ![is_gate $gate] } {
      continue
    }
    set parts [dict create]
    foreach sink [gated_sinks $gate] {
      dict lappend parts [group_for [$sink getInst] $rules] $sink
    }
    set pieces {}
    dict for {group sinks} $parts {
      if { $domain != "smp" || $group != "common" } {
        foreach piece [split_spread $sinks] {
          lappend pieces [list $group $piece]
        }
        continue
      }
      foreach piece [split_spread $sinks] {
        lassign [centroid $piece] x y
        set best $group
        set nearest 1e9
        dict for {fence centre} $centres {
          set distance [expr { abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) }]
          if { $distance < $nearest } {
            set best $fence
            set nearest $distance
          }
        }
        if { [macro_between [centroid $piece] [dict get $centres $best]] } {
          set best $group
        }
        lappend pieces [list $best $piece]
      }
    }
    set large {}
    set small {}
    foreach piece $pieces {
      if { [llength [lindex $piece 1]] >= 8 } {
        lappend large $piece
      } else {
        lappend small $piece
      }
    }
    if { [llength $large] > 0 } {
      foreach piece $small {
        set centre [centroid [lindex $piece 1]]
        set best 0
        set nearest 1e9
        set index 0
        foreach other $large {
          set other_centre [centroid [lindex $other 1]]
          set distance [expr { abs([lindex $centre 0] - [lindex $other_centre 0]) + abs([lindex $centre 1] - [lindex $other_centre 1]) }]
          if { [macro_between $centre $other_centre] } {
            set distance [expr { $distance + 1e6 }]
          }
          if { $distance < $nearest } {
            set best $index
            set nearest $distance
          }
          incr index
        }
        lset large $best 1 [concat [lindex $large $best 1] [lindex $piece 1]]
      }
      set pieces $large
    }
    set pieces [lsort -integer -decreasing -index 0 [lmap piece $pieces { list [llength [lindex $piece 1]] {*}$piece }]]
    dict set ::forced_group [$gate getId] [lindex $pieces 0 1]
    set copy 0
    foreach piece [lrange $pieces 1 end] {
      lassign $piece count group sinks
      if { $count < 8 } {
        continue
      }
      set name "[$gate getName]_${group}_[incr copy]"
      set clone [odb::dbInst_create $::block [$gate getMaster] $name]
      foreach term {CLK GATE SCE} {
        [$clone findITerm $term] connect [[$gate findITerm $term] getNet]
      }
      set clone_net [odb::dbNet_create $::block "${name}_clk"]
      $clone_net setSigType CLOCK
      [$clone findITerm GCLK] connect $clone_net
      foreach sink $sinks {
        $sink disconnect
        $sink connect $clone_net
      }
      lassign [centroid $sinks] x y
      $clone setLocation [expr { round($x * $::units) }] [expr { round($y * $::units) }]
      $clone setPlacementStatus PLACED
      dict set ::forced_group [$clone getId] $group
      incr clones
    }
  }
  puts "clock_trunks: $domain has $clones copies of clock gates whose registers lie in several groups or spread"
}

proc assign_groups { domain net rules } {
  set groups [dict create]
  set missing {}
  set registers 0
  foreach iterm [clock_sinks $net] {
    set inst [$iterm getInst]
    set group [group_for $inst $rules]
    if { $group == "" } {
      lappend missing "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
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

# A group's sinks move to its tap buffer. The clock gates among them stand at the centre of their
# registers and are fed from the tap's feed, level with the tap, through a buffer for each cluster
# of at most eight gates, so that a gate is the root of its own tree and not a leaf of the tap's.
proc side_clusters { iterms } {
  set sides [dict create]
  foreach iterm $iterms {
    dict lappend sides [macro_side $iterm] $iterm
  }
  return [lmap side [lsort -integer [dict keys $sides]] { gate_clusters [dict get $sides $side] }]
}

proc gate_clusters { iterms } {
  if { [llength $iterms] <= 8 } {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms { lindex [centre_of [$iterm getInst]] 0 }]
  set ys [lmap iterm $iterms { lindex [centre_of [$iterm getInst]] 1 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set ordered [lsort -real -index 0 [lmap iterm $iterms { list [lindex [centre_of [$iterm getInst]] $axis] $iterm }]]
  set half [expr { [llength $ordered] / 2 }]
  return [concat [gate_clusters [lmap pair [lrange $ordered 0 [expr { $half - 1 }]] { lindex $pair 1 }]] \
    [gate_clusters [lmap pair [lrange $ordered $half end] { lindex $pair 1 }]]]
}

# The tree below a gate is built here, not by the tree builder, which gave 21 registers three
# levels: a root beside the gate, then buffers at the centres of parts of at most eight
# registers, with a level between for more than 64. Leaves of size 8 under roots of size 16 took
# 3.6 mW (run gated-g16), but with sizes 4 and 8 the gated groups ended later than the slices,
# whose stages then put the sample domain's derated skew at 0.589 ns and the shift skew at
# 0.621 ns (run gated-g21).
proc split_parts { sinks size } {
  if { [llength $sinks] <= $size } {
    return [list $sinks]
  }
  set halves [gate_halves $sinks]
  return [concat [split_parts [lindex $halves 0] $size] [split_parts [lindex $halves 1] $size]]
}

proc gate_halves { iterms } {
  set xs [lmap iterm $iterms { lindex [centre_of [$iterm getInst]] 0 }]
  set ys [lmap iterm $iterms { lindex [centre_of [$iterm getInst]] 1 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set ordered [lsort -real -index 0 [lmap iterm $iterms { list [lindex [centre_of [$iterm getInst]] $axis] $iterm }]]
  set half [expr { [llength $ordered] / 2 }]
  return [list [lmap pair [lrange $ordered 0 [expr { $half - 1 }]] { lindex $pair 1 }] \
    [lmap pair [lrange $ordered $half end] { lindex $pair 1 }]]
}

proc tree_below { net sinks } {
  set size 8
  while { $size * 8 < [llength $sinks] } {
    set size [expr { $size * 8 }]
  }
  foreach part [split_parts $sinks $size] {
    set master [expr { [llength $part] <= 8 ? "sg13g2_buf_8" : "sg13g2_buf_16" }]
    set part_net [add_buffer clkbuf_gate_[incr ::gate_buffers] $master [centroid $part] $net]
    set ::trunk_nets [lrange $::trunk_nets 0 end-1]
    lappend ::leaf_nets $part_net
    if { [llength $part] <= 8 } {
      foreach iterm $part {
        $iterm connect $part_net
      }
    } else {
      tree_below $part_net $part
    }
  }
}

proc gate_tree { gate } {
  set sinks [gated_sinks $gate]
  if { [llength $sinks] == 0 } {
    return
  }
  set net [[$gate findITerm GCLK] getNet]
  foreach iterm $sinks {
    $iterm disconnect
  }
  if { [llength $sinks] > 8 } {
    set net [add_buffer clkbuf_gate_[incr ::gate_buffers] sg13g2_buf_16 [centre_of $gate] $net]
    set ::trunk_nets [lrange $::trunk_nets 0 end-1]
    lappend ::leaf_nets $net
  }
  tree_below $net $sinks
  dict set ::built_gates [$gate getId] 1
}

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
  set macros {}
  foreach iterm $plain {
    $iterm disconnect
    if { [[[$iterm getInst] getMaster] isBlock] } {
      lappend macros $iterm
    } else {
      $iterm connect $tap_net
    }
  }
  lappend ::tap_nets $tap_net

  foreach iterm $gates {
    set gate [$iterm getInst]
    set sinks [gated_sinks $gate]
    if { [llength $sinks] > 0 } {
      lassign [centroid $sinks] x y
      $gate setLocation [expr { round($x * $::units) }] [expr { round($y * $::units) }]
    }
    gate_tree $gate
  }
  # More than two clusters hang on roots of four from the feed, each at the centre of its
  # clusters. On the feed itself they had stretched it to 3.5 mm, and extracted, the tap's input
  # slew reached 0.73 ns and the adc port registers behind the tap 2.17 ns. The SRAM clock pins
  # take a driver of their own from the nearest root, away from the tree builder, which had
  # stretched a slice's tree towards its SRAM and ended it up to 0.4 ns later than the others.
  set cluster 0
  set sides [expr { [llength $gates] > 0 ? [side_clusters $gates] : {} }]
  set chunks [concat {*}$sides]
  set roots {}
  if { [llength $chunks] > 2 } {
    foreach side $sides {
      for { set first 0 } { $first < [llength $side] } { incr first 4 } {
        set members [concat {*}[lrange $side $first [expr { $first + 3 }]]]
        set root [add_buffer clock_gate_feed_${domain}_${group}_root[llength $roots] sg13g2_buf_16 [centroid $members] $feed_net]
        set ::trunk_nets [lrange $::trunk_nets 0 end-1]
        lappend ::leaf_nets $root
        lappend roots [list $root [lrange $side $first [expr { $first + 3 }]] [centroid $members]]
      }
    }
  } elseif { [llength $chunks] > 0 } {
    lappend roots [list $feed_net $chunks {}]
  }
  foreach iterm $macros {
    set macro [$iterm getInst]
    set box [$iterm getBBox]
    set x [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    set y [microns [expr { [$macro getOrient] == "R0" ? [$box yMin] - round(6 * $::units) : [$box yMax] + round(2 * $::units) }]]
    # the SRAM's driver hangs on the nearest root, or on the feed
    set input $feed_net
    set nearest 1e9
    foreach entry $roots {
      lassign $entry root members centre
      if { $centre != "" && abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) < $nearest } {
        set nearest [expr { abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) }]
        set input $root
      }
    }
    set name clock_macro_${domain}_${group}_[incr ::macro_drivers]
    set driver [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    $driver setLocation [expr { round($x * $::units) }] [expr { round($y * $::units) }]
    $driver setPlacementStatus PLACED
    set driven [odb::dbNet_create $::block ${name}_net]
    $driven setSigType CLOCK
    [$driver findITerm A] connect $input
    [$driver findITerm X] connect $driven
    $iterm connect $driven
    lappend ::leaf_nets $driven
  }
  # A cluster's feed buffer is of size 16. With size 8, the feed of seven spread gates (0.2 pF)
  # reached them with a slew of 0.17 ns, which made each gate 0.1 ns slower, and the gated groups
  # set the domain's latest arrival (run parasitics-p1).
  foreach entry $roots {
    lassign $entry root members
    foreach chunk $members {
      set net [add_buffer clock_gate_feed_${domain}_${group}_[incr cluster] sg13g2_buf_16 [centroid $chunk] $root]
      set ::trunk_nets [lrange $::trunk_nets 0 end-1]
      lappend ::leaf_nets $net
      foreach iterm $chunk {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
  if { $cluster > 0 } {
    puts "clock_trunks: $domain $group has [llength $gates] clock gates under $cluster feed buffers"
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

set macros [macro_boxes]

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
clone_spread_gates smp $sample_root $sample_rules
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
    # the tap stands at the centre of all the group's registers, gated ones included
    set registers {}
    foreach iterm $iterms {
      if { [is_gate [$iterm getInst]] } {
        lappend registers {*}[gated_sinks [$iterm getInst]]
      } else {
        lappend registers $iterm
      }
    }
    lassign [clear_of_macros {*}[centroid $registers] [lmap iterm $registers { lindex [centre_of [$iterm getInst]] 1 }]] tap_x tap_y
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
lappend link_rules control {^(u_link_config|u_link_status|u_reset_link|u_reset_marker|u_ready_[a-z]+_on_link|u_flush_request_sync|u_flush_marker_sync)[.$]}
clone_spread_gates link $link_root $link_rules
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

# Trunk nets take double spacing, and the tree builder and repair leave them alone. They kept
# the default width, because the sign-off's extraction gives a wider wire the resistance of a
# default one while the router's halves it, which put the link domain's control tap 0.32 ns late
# at sign-off (run parasitics-p2).
create_ndr -name clock_trunk -spacing {*2}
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

# the stage just ahead of a tap comes out again, its load back on its input net
proc drop_tap_stage { domain group } {
  set tap_input [[$::block findInst clock_tap_${domain}_$group] findITerm A]
  set output [$tap_input getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm isOutputSignal] } {
      set stage [$iterm getInst]
    }
  }
  set input [[$stage findITerm A] getNet]
  $tap_input disconnect
  $tap_input connect $input
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output
}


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
        estimate_parasitics -placement
        set staged [late_arrival clock_tap_${domain}_$group/A $clock slow]
        # a stage that leaves the tap more than 0.05 ns late, or further from the target, comes out
        # again
        if { $staged - $target > 0.05 || abs($target - $staged) > $target - $arrival } {
          drop_tap_stage $domain $group
          estimate_parasitics -placement
          continue
        }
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
      # A tap that no size can bring in gets one more stage, of the fastest size. The stage comes
      # out again where it leaves the tap more than 0.05 ns late, or further from the target.
      if { $target - $arrival > 0.07 } {
        set name clock_delay_${domain}_${group}_[incr delay_stages]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins clock_tap_${domain}_$group/A] \
          -buffer_name $name -net_name ${name}_net
        estimate_parasitics -placement
        set staged [late_arrival clock_tap_${domain}_$group/A $clock slow]
        if { $staged - $target > 0.05 || abs($target - $staged) > $target - $arrival } {
          drop_tap_stage $domain $group
          estimate_parasitics -placement
          puts [format "clock_trunks: %s %s keeps no extra stage, %.3f ns late with it" $domain $group [expr { $staged - $target }]]
        }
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
# The bus clock's gates come off its root ahead of the tree builder's tree, through one buffer at
# their centre, and get trees of their own like the others, balanced against that tree after it
# is built. Left to the tree builder as sinks of its tree, their registers ended 0.87 ns after the
# rest of the bus clock's.
set hclk_root [output_net u_clock_hclk.u_cell]
set hclk_gates {}
set hclk_plain {}
foreach iterm [clock_sinks $hclk_root] {
  if { [is_gate [$iterm getInst]] } {
    lappend hclk_gates $iterm
  } else {
    lappend hclk_plain $iterm
  }
}
if { [llength $hclk_gates] > 0 } {
  lassign [centre_of [$block findInst u_clock_hclk.u_cell]] x y
  set held [llength $leaf_nets]
  set hclk_tree [add_buffer clock_tap_hclk_tree $trunk_cell [list $x $y] $hclk_root]
  foreach iterm $hclk_plain {
    $iterm disconnect
    $iterm connect $hclk_tree
  }
  lappend tap_nets $hclk_tree
  foreach iterm $hclk_gates {
    set gate [$iterm getInst]
    set sinks [gated_sinks $gate]
    if { [llength $sinks] > 0 } {
      lassign [centroid $sinks] gx gy
      $gate setLocation [expr { round($gx * $units) }] [expr { round($gy * $units) }]
    }
    gate_tree $gate
  }
  set cluster 0
  foreach chunk [gate_clusters $hclk_gates] {
    set net [add_buffer clock_gate_feed_hclk_[incr cluster] sg13g2_buf_8 [centroid $chunk] $hclk_root]
    set trunk_nets [lrange $trunk_nets 0 end-1]
    lappend leaf_nets $net
    foreach iterm $chunk {
      $iterm disconnect
      $iterm connect $net
    }
  }
  foreach net [lrange $leaf_nets $held end] {
    set_dont_touch [get_nets [$net getName]]
  }
  puts "clock_trunks: hclk has [llength $hclk_gates] clock gates under $cluster feed buffers"
} else {
  lappend tap_nets $hclk_root
}
# The local trees choose from buffers of size 2 to 16 and aim at a clock slew of 0.22 ns at the
# slow corner, about 0.14 ns at the typical one, under the 0.15 ns limit there. Leaves of eight
# registers are the Liberty fanout limit.
set local_tree_default {-sink_clustering_size 8 -sink_clustering_max_diameter 80 -max_slew 0.22
  -distance_between_buffers 1000 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -no_inverters}
set local_tree [expr { [info exists ::env(CLOCK_LOCAL_TREE)] ? $::env(CLOCK_LOCAL_TREE) : $local_tree_default }]
set ::env(CTS_ARGS) [list {*}$local_tree -clk_nets [lmap net $tap_nets { $net getName }]]
puts "clock_trunks: tree builder arguments $::env(CTS_ARGS)"
puts "clock_trunks: [llength $trunk_nets] trunk nets, [llength $tap_nets] nets for the tree builder"
