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
set channel_band_height 850.0
set macro_spacing 40.0
set sram_master [[lindex $channel_srams 0 1] getMaster]
set sram_width [to_um [$sram_master getWidth]]
set sram_height [to_um [$sram_master getHeight]]
set stack_bottom [expr { $core_bottom + round($channel_band_height / $row_height) * $row_height }]
set stack_top [expr { $stack_bottom + 2 * $sram_height }]

# channel stacks, 2p with pins south and 2p+1 with pins north, back to back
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
    place_macro -macro_name [$inst getName] -location [list $x [expr { $stack_bottom + $sram_height }]] \
      -orientation MX -exact
  }
}

# event srams side by side in the north-east corner, pins south
set event_master [[lindex $event_srams 0 1] getMaster]
set event_width [to_um [$event_master getWidth]]
set event_height [to_um [$event_master getHeight]]
set event_bottom [expr { $core_top - $event_height }]
set event_left [expr { $core_right - 2 * $event_width }]
set event_left [expr { $core_left + floor(($event_left - $core_left) / $site_width) * $site_width }]
foreach entry $event_srams {
  lassign $entry name inst
  place_macro -macro_name $name -location [list $event_left $event_bottom] -orientation MX -exact
  set event_left [expr { $event_left + $event_width }]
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

# Channel membership. Synthesis keeps the names of registers only, so each unnamed gate joins the
# channel whose sample-clock logic it touches, spreading out from the registers, also where it
# borders the top's logic. The channel's link-clock side (fifo read port, transport registers) stays
# out to sit at the sram pins and in the north band, and so do gates between two channels.
# The sample-clock shadow and hold registers of the settings and counters join the channel they
# serve in the same way. Left to the top, they sat between the bands, and each of their loads in
# the channel crossed the row of stacks, which had not the tracks for it.
set label [dict create]
set source_domain [dict create]
set unnamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst isBlock] } {
    continue
  }
  if { [regexp {^g_channel\\?\[([0-9]+)\\?\]\.u_channel\.} $name -> channel] } {
    if { [$inst findITerm CLK] != "NULL" && [$inst findITerm CLK] != "" } {
      set clock_net [[$inst findITerm CLK] getNet]
      if { $clock_net == "NULL" } {
        dict set label [$inst getId] $channel
        continue
      }
      set key [$clock_net getId]
      if { ![dict exists $source_domain $key] } {
        dict set source_domain $key [string match u_clock_smp.* [clock_source $inst]]
      }
      dict set label [$inst getId] [expr { [dict get $source_domain $key] ? $channel : "link" }]
    } else {
      dict set label [$inst getId] $channel
    }
  } elseif { [regexp {^_[0-9]+_$} $name] || [regexp {^u_sample_(config\.shadow|status\.hold)\\?\[} $name] } {
    lappend unnamed $inst
  } else {
    dict set label [$inst getId] top
  }
}
set neighbours [dict create]
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if { [$net getSigType] != "SIGNAL" || [llength $iterms] > 16 } {
    continue
  }
  set ids [lsort -unique [lmap iterm $iterms { [$iterm getInst] getId }]]
  foreach id $ids {
    dict lappend neighbours $id {*}$ids
  }
}
for { set round 0 } { $round < 64 } { incr round } {
  set found {}
  set remaining {}
  foreach inst $unnamed {
    set id [$inst getId]
    set seen [dict create]
    if { [dict exists $neighbours $id] } {
      foreach other [dict get $neighbours $id] {
        if { $other != $id && [dict exists $label $other] } {
          dict incr seen [dict get $label $other]
        }
      }
    }
    set owners [lsearch -all -inline -not -regexp [dict keys $seen] {^(top|link)$}]
    if { [llength $owners] == 1 && ![dict exists $seen link] } {
      lappend found $id [lindex $owners 0]
    } elseif { [llength $owners] == 0 && [dict size $seen] > 0 } {
      lappend found $id [expr { [dict exists $seen link] ? "link" : "top" }]
    } else {
      lappend remaining $inst
    }
  }
  if { [llength $found] == 0 } {
    break
  }
  dict for {id value} $found {
    dict set label $id $value
  }
  set unnamed $remaining
}
puts "floorplan: channel membership settled in $round rounds, [llength $unnamed] gates left free"

# The fifo read side of every channel is held in a strip along its sram's pins, because the
# read data leaves the macro 7.1 ns after the clock at the slow corner and has no time for a wire.
set strip_height [expr { 5 * $row_height }]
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
  odb::dbBox_create $region [to_dbu $left] [to_dbu $core_bottom] [to_dbu $right] [to_dbu $strip_bottom]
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
