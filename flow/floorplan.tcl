set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

proc to_dbu { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc to_um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# outline in microns
set core_left [to_um [$core xMin]]
set core_bottom [to_um [$core yMin]]
set core_right [to_um [$core xMax]]
set core_top [to_um [$core yMax]]
set die_width [to_um [$die dx]]
set core_width [expr { $core_right - $core_left }]

# macros by master
set channel_srams {}
set event_srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_2P_512x32_c2_bm_bist {
      if { ![regexp {g_channel\\?\[([0-9]+)\\?\]} [$inst getName] -> channel] } {
        error "floorplan: no channel index in [$inst getName]"
      }
      lappend channel_srams [list $channel $inst]
    }
    RM_IHPSG13_1P_512x64_c2_bm_bist {
      lappend event_srams [list [$inst getName] $inst]
    }
  }
}
set channels [llength $channel_srams]
if { $channels < 2 || [llength $event_srams] != 2 } {
  error "floorplan: found $channels channel SRAMs and [llength $event_srams] event SRAMs"
}
set channel_srams [lsort -integer -index 0 $channel_srams]
set event_srams [lsort -index 0 $event_srams]
set slice_width [expr { $core_width / $channels }]

# band heights
set row_height 3.78
set site_width 0.48
# The channel band takes the same share of the core's height as at the first outline (233 of 459
# rows), so that the channel slices and the north band keep their densities as the outline grows.
set channel_band_height [expr { ($core_top - $core_bottom) * 233.0 / 459.0 }]
set macro_spacing 40.0
set sram_master [[lindex $channel_srams 0 1] getMaster]
set sram_width [to_um [$sram_master getWidth]]
set sram_height [to_um [$sram_master getHeight]]
# The kit's SRAMs draw NWell up to their outline, the two-port SRAM its Metal2 within 0.03 um of its
# upper edge and the 512x64 SRAM its Metal1 within 0.06 um of its side edges, so two that abut break
# the kit's NWell and metal spacing rules (NW.b, M2.b, M1.b) inside their layouts, where the
# sign-off's black-box view of them does not look. The two SRAMs of a stack stand
# one row apart, which keeps the upper one and the band above on the same rows and tracks as
# before; the event SRAMs stand four sites apart, above the kit's 1.8 um well spacing between
# nets (NW.b1). The rows are cut in both gaps, so they hold no cells.
set stack_gap $row_height
set event_gap [expr { 4 * $site_width }]
set stack_bottom [expr { $core_bottom + round($channel_band_height / $row_height) * $row_height }]
set stack_top [expr { $stack_bottom + 2 * $sram_height + $stack_gap }]

# channel stacks, 2p with pins south and 2p+1 with pins north, back to back one row apart
foreach entry $channel_srams {
  lassign $entry channel inst
  set pair [expr { $channel / 2 }]
  set centre [expr { $core_left + (2 * $pair + 1) * $slice_width }]
  set x [expr { $core_left + round(($centre - $sram_width / 2 - $core_left) / $site_width) * $site_width }]
  # a lone last sram stands flush with the east edge, so that its spare width joins the gap to the west
  if { 2 * $pair + 1 == $channels } {
    set x [expr { $core_left + floor(($core_right - $sram_width - $core_left) / $site_width) * $site_width }]
  }
  if { $channel % 2 == 0 } {
    place_macro -macro_name [$inst getName] -location [list $x $stack_bottom] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] \
      -location [list $x [expr { $stack_bottom + $sram_height + $stack_gap }]] -orientation MX -exact
  }
}

# event srams side by side in the north-east corner, pins south
# the macro's pins lie on its lower edge when unturned, so R0 faces them to the logic
set event_master [[lindex $event_srams 0 1] getMaster]
set event_width [to_um [$event_master getWidth]]
set event_height [to_um [$event_master getHeight]]
set event_bottom [expr { $core_top - $event_height }]
set event_left [expr { $core_right - 2 * $event_width - $event_gap }]
set event_left [expr { $core_left + floor(($event_left - $core_left) / $site_width) * $site_width }]
foreach entry $event_srams {
  lassign $entry name inst
  place_macro -macro_name $name -location [list $event_left $event_bottom] -orientation R0 -exact
  set event_left [expr { $event_left + $event_width + $event_gap }]
}

foreach inst [$block getInsts] {
  if { [$inst isBlock] } {
    $inst setPlacementStatus FIRM
  }
}
source [file join [file dirname [info script]] macro_checks.tcl]

# soft blockages where pins of two macros face each other across a narrow gap
proc pin_side { inst } {
  if { [$inst getOrient] == "MX" } {
    return north
  }
  return south
}

set macros [concat [lmap entry $channel_srams { lindex $entry 1 }] [lmap entry $event_srams { lindex $entry 1 }]]
foreach lower $macros {
  foreach upper $macros {
    if { [pin_side $lower] != "north" || [pin_side $upper] != "south" } {
      continue
    }
    set lower_box [$lower getBBox]
    set upper_box [$upper getBBox]
    set left [expr { max([$lower_box xMin], [$upper_box xMin]) }]
    set right [expr { min([$lower_box xMax], [$upper_box xMax]) }]
    set gap [to_um [expr { [$upper_box yMin] - [$lower_box yMax] }]]
    if { $right <= $left || $gap < 0 } {
      continue
    }
    if { $gap < $macro_spacing } {
      error "floorplan: [$lower getName] and [$upper getName] face each other [format %.2f $gap] um apart"
    }
    if { $gap < 3 * $macro_spacing } {
      set blockage [odb::dbBlockage_create $block $left [$lower_box yMax] $right [$upper_box yMin]]
      $blockage setSoft
    }
  }
}

# The stacks close most of the band edge, so every wire between the bands passes beside them. Soft
# blockages keep logic out of those gaps and leave their tracks to the wires; repair buffers may
# still stand there.
set stack_edges {}
foreach entry $channel_srams {
  set box [[lindex $entry 1] getBBox]
  lappend stack_edges [list [to_um [$box xMin]] [to_um [$box xMax]]]
}
set stack_edges [lsort -unique -real -index 0 $stack_edges]
set gap_left $core_left
foreach edge [concat $stack_edges [list [list $core_right $core_right]]] {
  lassign $edge stack_left stack_right
  if { $stack_left - $gap_left > 2 * $macro_spacing } {
    set blockage [odb::dbBlockage_create $block [to_dbu $gap_left] [to_dbu $stack_bottom] \
      [to_dbu $stack_left] [to_dbu $stack_top]]
    $blockage setSoft
    puts "floorplan: gap blocked from [format %.1f $gap_left] to [format %.1f $stack_left] um"
  }
  set gap_left [expr { max($gap_left, $stack_right) }]
}

# Wires between the bands turn at the corners of the stacks and of the lone sram, where the
# router ran short of horizontal tracks. A small soft blockage beside each such corner keeps cells off.
set corner_size 30.0
# With the sign-off's parasitics in the flow, global route still overflowed by a track on each of
# four edges 10 to 30 um above the channel 2 and 3 stack, within 45 um of its ends (run
# parasitics-p7), so each block also reaches that far along the sram's edge.
set corner_reach 50.0
foreach entry $channel_srams {
  set box [[lindex $entry 1] getBBox]
  set left [to_um [$box xMin]]
  set right [to_um [$box xMax]]
  set bottom [to_um [$box yMin]]
  set top [to_um [$box yMax]]
  foreach y [list [expr { $bottom - $corner_size }] $top] {
    foreach {x width} [list [expr { $left - $corner_size }] $corner_size $right $corner_size \
                         $left $corner_reach [expr { $right - $corner_reach }] $corner_reach] {
      set x0 [expr { max($x, $core_left) }]
      set x1 [expr { min($x + $width, $core_right) }]
      set y1 [expr { $y + $corner_size }]
      # the reach along an edge that faces the other sram of its stack would stand over that sram
      set clear 1
      foreach other [$block getInsts] {
        if { [$other isBlock] } {
          set box [$other getBBox]
          if { $x0 < [to_um [$box xMax]] && [to_um [$box xMin]] < $x1 && $y < [to_um [$box yMax]] && [to_um [$box yMin]] < $y1 } {
            set clear 0
          }
        }
      }
      if { $x1 > $x0 && $clear } {
        set blockage [odb::dbBlockage_create $block [to_dbu $x0] [to_dbu $y] [to_dbu $x1] [to_dbu $y1]]
        $blockage setSoft
      }
    }
  }
}

# Global route overflowed above the stacks, where the wires that leave the gaps turn along their top
# edges. A band of soft blockage along those edges leaves the gcells there to the wires; the read
# strips above the odd channels' srams stay free.
set mouth_depth 30.0
set band_left $core_left
foreach entry [concat $channel_srams [list [list 1 {}]]] {
  lassign $entry channel inst
  if { $channel % 2 == 0 } {
    continue
  }
  set band_right [expr { $inst eq {} ? $core_right : [to_um [[$inst getBBox] xMin]] }]
  if { $band_right > $band_left } {
    set blockage [odb::dbBlockage_create $block [to_dbu $band_left] [to_dbu $stack_top] [to_dbu $band_right] \
      [to_dbu [expr { $stack_top + $mouth_depth }]]]
    $blockage setSoft
  }
  if { $inst ne {} } {
    set band_left [to_um [[$inst getBBox] xMax]]
  }
}

# pins
set adc_pins [lmap bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![string match adc_* $name] } { continue }
  set name
}]
set bus_width [dict create]
foreach name $adc_pins {
  regexp {^([a-z_]+)\[([0-9]+)\]$} $name -> bus bit
  dict incr bus_width $bus 1
}
for { set channel 0 } { $channel < $channels } { incr channel } {
  set names {}
  foreach name $adc_pins {
    regexp {^([a-z_]+)\[([0-9]+)\]$} $name -> bus bit
    set per_channel [expr { [dict get $bus_width $bus] / $channels }]
    if { $bit / $per_channel == $channel } {
      lappend names $name
    }
  }
  set slice_left [expr { $core_left + $channel * $slice_width + 10 }]
  set slice_right [expr { $core_left + ($channel + 1) * $slice_width - 10 }]
  set_io_pin_constraint -pin_names $names -region bottom:$slice_left-$slice_right
}

proc ports_like { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set centre [expr { $die_width / 2 }]
set event_sram_left [expr { $core_right - 2 * $event_width }]
set_io_pin_constraint -pin_names [ports_like {ahb_* hclk hresetn}] -region top:200-[expr { $centre - 50 }]
set_io_pin_constraint -pin_names [ports_like {ts_* rst_smp_n scan_* test_*}] \
  -region top:[expr { $centre + 20 }]-[expr { $event_sram_left - 20 }]
set_io_pin_constraint -pin_names [ports_like {link_* clk_link rst_link_n}] \
  -region right:[expr { $stack_top + 20 }]-[expr { $event_bottom - 20 }]

place_pin -pin_name clk_smp -layer Metal2 -location [list $centre 0] -force_to_die_boundary
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}

# clock of a register, traced back through buffers and clock gates
proc clock_source { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { $net != "NULL" } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
        break
      }
    }
    if { $driver == "NULL" } {
      return port
    }
    set master [[$driver getMaster] getName]
    if { [regexp {^sg13g2_(buf|inv)_} $master] } {
      set net [[$driver findITerm A] getNet]
    } elseif { [regexp {^sg13g2_s?lgcp_} $master] } {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return [$driver getName]
    }
  }
  return none
}

# Channel membership. Synthesis keeps the names of registers only. A register of a channel belongs to
# it when the sample clock drives it; its link-clock side (fifo read port, transport registers) stays
# out, to sit at the sram pins and in the north band. Every other cell, and the sample-clock shadow and
# hold registers of the settings and counters, belongs to the one channel in which all the registers it
# drives through logic lie; a cell that drives into two channels, the top or a port stays with the top.
# The event buffer and the formatter are gathered the same way under the event srams.
# Labelling cells by their neighbours instead had left a quarter of each channel's gates to the top,
# which the placer then spread north of the line of stacks, and their nets overflowed the gaps.
set label [dict create]
set source_domain [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set id [$inst getId]
  if { [$inst isBlock] } {
    dict set label $id [expr { [$inst getMaster] == $event_master ? "event" : "top" }]
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set sequential [expr { $clock_pin != "NULL" && $clock_pin != "" }]
  if { !$sequential } {
    continue
  }
  if { [regexp {^g_channel\\?\[([0-9]+)\\?\]\.u_channel\.} $name -> channel] } {
    set clock_net [$clock_pin getNet]
    if { $clock_net == "NULL" } {
      dict set label $id $channel
      continue
    }
    set key [$clock_net getId]
    if { ![dict exists $source_domain $key] } {
      dict set source_domain $key [string match u_clock_smp.* [clock_source $inst]]
    }
    dict set label $id [expr { [dict get $source_domain $key] ? $channel : "link" }]
  } elseif { [regexp {^u_event_assembly\.u_(event_buffer|link_formatter)\.} $name] } {
    dict set label $id event
  } elseif { ![regexp {^u_sample_(config\.shadow|status\.hold)\\?\[} $name] } {
    dict set label $id top
  }
}
set loads [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" } {
    continue
  }
  set drivers {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [[$iterm getInst] getId]
    } else {
      lappend sinks [[$iterm getInst] getId]
    }
  }
  if { [llength [$net getBTerms]] > 0 } {
    lappend sinks port
  }
  foreach driver $drivers {
    dict lappend loads $driver {*}$sinks
  }
}
set fanout_label [dict create]
proc fanout_owner { id } {
  upvar #0 label label loads loads fanout_label fanout_label
  if { $id eq "port" } {
    return top
  }
  if { [dict exists $label $id] } {
    return [dict get $label $id]
  }
  if { [dict exists $fanout_label $id] } {
    return [dict get $fanout_label $id]
  }
  # a loop through a shadow register ends here
  dict set fanout_label $id busy
  set owner ""
  if { [dict exists $loads $id] } {
    foreach sink [lsort -unique [dict get $loads $id]] {
      set other [fanout_owner $sink]
      if { $other eq "busy" } {
        continue
      }
      if { $owner eq "" } {
        set owner $other
      } elseif { $owner ne $other } {
        set owner top
        break
      }
    }
  }
  if { $owner eq "" } {
    set owner top
  }
  dict set fanout_label $id $owner
  return $owner
}
interp recursionlimit {} 100000
set counts [dict create]
foreach inst [$block getInsts] {
  set id [$inst getId]
  if { ![dict exists $label $id] } {
    dict set label $id [fanout_owner $id]
  }
  dict incr counts [dict get $label $id]
}
puts "floorplan: cells by owner: [lsort -stride 2 -index 0 $counts]"

# The fifo read side of every channel is held in a strip along its sram's pins, because the
# read data leaves the macro 7.1 ns after the clock at the slow corner and has no time for a wire.
set strip_height [expr { 5 * $row_height }]
set port_strip_height [expr { 4 * $row_height }]
set strips {}
foreach entry $channel_srams {
  lassign $entry channel inst
  set box [$inst getBBox]
  if { $channel % 2 == 0 } {
    set bottom [expr { $stack_bottom - $strip_height }]
  } else {
    set bottom [to_um [$box yMax]]
  }
  lappend strips [list $channel [to_um [$box xMin]] $bottom [to_um [$box xMax]] [expr { $bottom + $strip_height }]]
}

# channel fences, less the strips under the stacks; cells at the pins of an odd channel's sram stay
# free, since those pins face north
for { set channel 0 } { $channel < $channels } { incr channel } {
  set region [odb::dbRegion_create $block channel_$channel]
  $region setRegionType INCLUSIVE
  set left [expr { $core_left + $channel * $slice_width }]
  set right [expr { $left + $slice_width }]
  set strip_bottom [expr { $stack_bottom - $strip_height }]
  odb::dbBox_create $region [to_dbu $left] [to_dbu [expr { $core_bottom + $port_strip_height }]] [to_dbu $right] \
    [to_dbu $strip_bottom]
  set pieces [list [list $left $right]]
  foreach strip $strips {
    lassign $strip owner x0 y0 x1 y1
    if { $owner % 2 == 1 } {
      continue
    }
    set cut {}
    foreach piece $pieces {
      lassign $piece a b
      if { $x1 <= $a || $x0 >= $b } {
        lappend cut $piece
        continue
      }
      if { $a < $x0 } {
        lappend cut [list $a $x0]
      }
      if { $x1 < $b } {
        lappend cut [list $x1 $b]
      }
    }
    set pieces $cut
  }
  foreach piece $pieces {
    lassign $piece a b
    odb::dbBox_create $region [to_dbu $a] [to_dbu $strip_bottom] [to_dbu $b] [to_dbu $stack_bottom]
  }

  set at_pins {}
  set sram [lindex $channel_srams $channel 1]
  if { $channel % 2 == 1 } {
    foreach iterm [$sram getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] > 4 } {
        continue
      }
      foreach other [$net getITerms] {
        dict set at_pins [[$other getInst] getId] 1
      }
    }
    dict unset at_pins [$sram getId]
  }

  set members 0
  foreach inst [$block getInsts] {
    set id [$inst getId]
    if { [dict exists $label $id] && [dict get $label $id] eq $channel && ![$inst isBlock]
         && ![dict exists $at_pins $id] } {
      $region addInst $inst
      incr members
    }
  }
  puts "floorplan: channel $channel fence holds $members cells, [dict size $at_pins] left free at the sram pins"
  if { $members == 0 } {
    error "floorplan: no cells found for channel $channel"
  }
}

# read capture and read address registers into the strips
set read_sides [dict create]
foreach strip $strips {
  lassign $strip channel x0 y0 x1 y1
  set region [odb::dbRegion_create $block read_side_$channel]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
  dict set read_sides $channel [list $region 0]
}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { [regexp {^g_channel\[([0-9]+)\]\.u_channel\.u_fifo\.(read_capture|memory_read_address|memory_read)[\[$]} $name -> channel] } {
    lassign [dict get $read_sides $channel] region members
    $region addInst $inst
    dict set read_sides $channel [list $region [incr members]]
  }
}
dict for {channel entry} $read_sides {
  puts "floorplan: read side of channel $channel holds [lindex $entry 1] registers"
  if { [lindex $entry 1] == 0 } {
    error "floorplan: no read side registers found for channel $channel"
  }
}

# event buffer and formatter under the event srams, whose pins face south
set event_depth 120.0
set region [odb::dbRegion_create $block event_side]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [to_dbu $event_sram_left] [to_dbu [expr { $event_bottom - $event_depth }]] \
  [to_dbu $core_right] [to_dbu [expr { $event_bottom - $strip_height }]]
set members 0
foreach inst [$block getInsts] {
  if { ![$inst isBlock] && [dict get $label [$inst getId]] eq "event" } {
    $region addInst $inst
    incr members
  }
}
puts "floorplan: event side holds $members cells"

# each event sram's read capture registers in a strip along its pins
foreach entry $event_srams {
  lassign $entry name inst
  if { ![regexp {g_bank\\?\[([0-9]+)\\?\]} $name -> bank] } {
    error "floorplan: no bank index in $name"
  }
  set box [$inst getBBox]
  set region [odb::dbRegion_create $block event_read_$bank]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] [to_dbu [expr { $event_bottom - $strip_height }]] [$box xMax] \
    [to_dbu $event_bottom]
  set members 0
  foreach cell [$block getInsts] {
    set cell_name [string map {\\ {}} [$cell getName]]
    if { [string match "u_event_assembly.u_event_buffer.read_capture\\\[$bank\\\]*" $cell_name] } {
      if { [$cell getRegion] != "NULL" } {
        [$cell getRegion] removeInst $cell
      }
      $region addInst $cell
      incr members
    }
  }
  puts "floorplan: read side of event bank $bank holds $members registers"
  if { $members == 0 } {
    error "floorplan: no read capture registers found for event bank $bank"
  }
}
if { $members == 0 } {
  error "floorplan: no cells found for the event side"
}

# adc port registers in a strip along the south edge of their slice, next to their pins
for { set channel 0 } { $channel < $channels } { incr channel } {
  set region [odb::dbRegion_create $block adc_port_$channel]
  $region setRegionType INCLUSIVE
  set left [expr { $core_left + $channel * $slice_width }]
  odb::dbBox_create $region [to_dbu $left] [to_dbu $core_bottom] [to_dbu [expr { $left + $slice_width }]] \
    [to_dbu [expr { $core_bottom + $port_strip_height }]]
  set members 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if { [string match "g_channel\\\[$channel\\\].u_channel.u_port.*" $name] } {
      if { [$inst getRegion] != "NULL" } {
        [$inst getRegion] removeInst $inst
      }
      $region addInst $inst
      incr members
    }
  }
  puts "floorplan: adc port strip of channel $channel holds $members registers"
  if { $members == 0 } {
    error "floorplan: no adc port registers found for channel $channel"
  }
}
