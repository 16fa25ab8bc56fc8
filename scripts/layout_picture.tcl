set flow_build [expr { [info exists ::env(PICTURE_FLOW_DIR)] ? $::env(PICTURE_FLOW_DIR) : "build/flow" }]
set def_file [expr { [info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$flow_build/final.def" }]
set picture [expr { [info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "doc/layout.png" }]
if { ![file readable $def_file] } {
  error "layout picture: cannot read $def_file"
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lefs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_lefs/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $sram_lefs/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $def_file

set block [ord::get_db_block]
if { $block == "NULL" || [llength [$block getInsts]] == 0 } {
  error "layout picture: no cells in $def_file"
}
proc to_um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# The GUI's highlight groups have fixed colours. Groups 6 and 9 both draw purple, so 9 is left out.
set colours {0 green 1 yellow 2 cyan 3 magenta 4 red 6 purple 7 blue 8 orange 10 lime 11 teal 12 pink 13 brown}

# units, first match wins, on names without escapes
set trunk_patterns {clock_trunk_* clock_tap_* clock_delay_* clock_scan_route_*}
set units [list [list "clock trunks" 3 $trunk_patterns]]
set channels {}
foreach inst [$block getInsts] {
  if { [regexp {^g_channel\\?\[([0-9]+)\\?\]\.} [$inst getName] -> channel] } {
    dict set channels $channel 1
  }
}
set channel_groups {7 2 0 1 8}
if { [dict size $channels] == 0 || [dict size $channels] > [llength $channel_groups] } {
  error "layout picture: found [dict size $channels] channels, can colour 1 to [llength $channel_groups]"
}
foreach channel [lsort -integer [dict keys $channels]] group $channel_groups {
  if { $channel ne "" } {
    lappend units [list "channel $channel" $group [list "g_channel\\\[$channel\\\].*"]]
  }
}
lappend units \
  {"head buffers" 4 {u_event_assembly.u_merge.head_buffer*}} \
  {"merge, coincidence" 6 {u_event_assembly.u_merge.* u_event_assembly.u_coincidence.*}} \
  {"link formatter" 13 {u_event_assembly.u_link_formatter.*}} \
  {"event assembly" 11 {u_event_assembly.*}} \
  {"registers" 10 {u_ahb_regs.* u_regs.* u_sample_config.* u_sample_status.* u_link_config.* u_link_status.*}} \
  {"clock, reset, timestamp" 12 {u_clock_* u_reset_* u_ready_* u_flush_* u_timestamp.*}}

proc unit_of { name } {
  set index 0
  foreach unit $::units {
    foreach pattern [lindex $unit 2] {
      if { [string match $pattern $name] } {
        return $index
      }
    }
    incr index
  }
  return -1
}

# cells by name
set named [lrepeat [llength $units] 0]
foreach inst [$block getInsts] {
  if { [$inst isBlock] || [[$inst getMaster] getType] != "CORE" } {
    continue
  }
  set id [$inst getId]
  set cell_name($id) [$inst getName]
  set index [unit_of [string map {\\ {}} [$inst getName]]]
  if { $index >= 0 } {
    set cell_unit($id) $index
    lset named $index [expr { [lindex $named $index] + 1 }]
  }
}

# Most gates lost their hierarchical names in synthesis. Each joins the unit that has the most
# cells on its nets of up to 16 pins, in waves out from the named cells. Wider nets such as resets
# and scan enables span units, and the trunk cells cast no vote because they link the units.
set net_cells {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] < 2 || [llength $iterms] > 16 } {
    continue
  }
  set ids {}
  foreach iterm $iterms {
    set id [[$iterm getInst] getId]
    if { [info exists cell_name($id)] } {
      lappend ids $id
    }
  }
  lappend net_cells $ids
}

set waves 0
while { 1 } {
  array unset tally
  foreach ids $net_cells {
    set present {}
    set open {}
    foreach id $ids {
      if { ![info exists cell_unit($id)] } {
        lappend open $id
      } elseif { $cell_unit($id) > 0 } {
        lappend present $cell_unit($id)
      }
    }
    if { $present eq {} } {
      continue
    }
    foreach id $open {
      foreach index $present {
        dict incr tally($id) $index
      }
    }
  }
  if { [array size tally] == 0 } {
    break
  }
  foreach id [array names tally] {
    set cell_unit($id) [lindex [lsort -stride 2 -index 1 -integer -decreasing $tally($id)] 0]
  }
  incr waves
}

set counts [lrepeat [llength $units] 0]
set unassigned 0
foreach id [array names cell_name] {
  if { [info exists cell_unit($id)] } {
    lset counts $cell_unit($id) [expr { [lindex $counts $cell_unit($id)] + 1 }]
  } else {
    incr unassigned
  }
}

# counts
puts [format "layout picture: %-24s %-7s %7s %7s" unit colour named total]
set index 0
set missing {}
foreach unit $units named_count $named count $counts {
  lassign $unit label group
  puts [format "layout picture: %-24s %-7s %7d %7d" $label [dict get $colours $group] $named_count $count]
  if { $index > 0 && $named_count == 0 } {
    lappend missing $label
  }
  incr index
}
puts [format "layout picture: %-24s %-7s %7s %7d" "no unit, not drawn" - - $unassigned]
puts "layout picture: $waves waves of cells joined by connection"
if { $missing ne {} } {
  error "layout picture: no cell matches [join $missing {, }]"
}

set trunk_nets {}
foreach net [$block getNets] {
  set name [string map {\\ {}} [$net getName]]
  foreach pattern $trunk_patterns {
    if { [string match $pattern $name] } {
      lappend trunk_nets [$net getName]
      break
    }
  }
}
set trunks_drawn [expr { [lindex $named 0] > 0 || $trunk_nets ne {} }]
if { !$trunks_drawn } {
  puts "layout picture: no clock trunks in this layout, none drawn"
} else {
  puts "layout picture: clock trunks of [lindex $named 0] cells and [llength $trunk_nets] nets"
}

# block pins by side
proc side_of { box die } {
  set distances [list \
    south [expr { [$box yMin] - [$die yMin] }] north [expr { [$die yMax] - [$box yMax] }] \
    west [expr { [$box xMin] - [$die xMin] }] east [expr { [$die xMax] - [$box xMax] }]]
  return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}

set die [$block getDieArea]
set pin_stems {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} || [[$bterm getBBox] dx] <= 0 } {
    continue
  }
  set stem [regsub {\[[0-9]+\]$} [string map {\\ {}} [$bterm getName]] {}]
  dict update pin_stems [side_of [$bterm getBBox] $die] side {
    dict incr side $stem
  }
}
if { [dict size $pin_stems] == 0 } {
  error "layout picture: no placed block pins in $def_file"
}

# Buses that share a prefix are listed as one, such as adc_* (110).
set pin_lines {}
foreach side {south north east west} {
  if { ![dict exists $pin_stems $side] } {
    continue
  }
  set prefixes {}
  dict for {stem count} [dict get $pin_stems $side] {
    set prefix [lindex [split $stem _] 0]
    dict lappend prefixes $prefix [list $stem $count]
  }
  set items {}
  dict for {prefix stems} $prefixes {
    set total [tcl::mathop::+ {*}[lmap item $stems { lindex $item 1 }]]
    if { [llength $stems] > 1 } {
      lappend items [list "${prefix}_* ($total)" $total]
    } elseif { $total > 1 } {
      lappend items [list "[lindex $stems 0 0] ($total)" $total]
    } else {
      lappend items [list [lindex $stems 0 0] $total]
    }
  }
  set items [lsort -integer -decreasing -index 1 $items]
  set line "$side pins: [join [lmap item $items { lindex $item 0 }] {, }]"
  lappend pin_lines $line
  puts "layout picture: $line"
}

proc pin_side { inst } {
  set sums {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    dict incr sums [side_of [$iterm getBBox] [$inst getBBox]]
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $sums] 0]
}

proc draw_picture { raw_file } {
  global block die units colours trunk_nets trunks_drawn cell_name cell_unit pin_lines

  # placement view, nets stay visible because the pin markers depend on them
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Blockages/Placement" visible true
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Misc/Highlight selected" visible true
  # The markers of the block pins are drawn only while pin names are shown. At this scale the
  # names themselves stay hidden.
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Shape Types/Pin Names" visible true

  foreach id [array names cell_unit] {
    gui::highlight_inst $cell_name($id) [lindex $units $cell_unit($id) 1]
  }
  foreach net $trunk_nets {
    gui::highlight_net $net [lindex $units 0 1]
  }

  # sram labels with orientation and pin side
  foreach inst [$block getInsts] {
    if { ![$inst isBlock] } {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if { [regexp {^g_channel\[([0-9]+)\]} $name -> channel] } {
      set label "FIFO $channel"
    } elseif { [regexp {g_bank\[([0-9]+)\]} $name -> bank] } {
      set label "event bank $bank"
    } else {
      set label [lindex [split $name .] end-1]
    }
    set box [$inst getBBox]
    gui::add_label [to_um [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
      [to_um [expr { ([$box yMin] + [$box yMax]) / 2 }]] \
      "$label [$inst getOrient], pins [pin_side $inst]" center white 10
  }

  # legend below the die, each entry on as many columns as its text needs
  set left [to_um [$die xMin]]
  set right [to_um [$die xMax]]
  set top [to_um [$die yMax]]
  set margin 100.0
  set row_height 80.0
  set width 1000
  set columns 5
  set column_pixels [expr { double($width) / $columns * ($right - $left)
    / ($right - $left + 2 * $margin) }]
  set column_width [expr { ($right - $left) / $columns }]
  set entries {}
  foreach unit [lrange $units 1 end] {
    lassign $unit label group
    lappend entries [list "\u25a0 $label" [dict get $colours $group]]
  }
  set trunk_label [lindex $units 0 0]
  if { !$trunks_drawn } {
    append trunk_label " (none)"
  }
  lappend entries [list "\u25a0 $trunk_label" [dict get $colours [lindex $units 0 1]]] \
    [list "\u25a8 soft blockage" white]
  set y [expr { [to_um [$die yMin]] - $margin - $row_height }]
  set column 0
  # A character of the size 11 font is taken as 8.5 pixels wide.
  foreach entry $entries {
    lassign $entry text colour
    set span [expr { int(ceil([string length $text] * 8.5 / $column_pixels)) }]
    if { $column + $span > $columns } {
      set column 0
      set y [expr { $y - $row_height }]
    }
    gui::add_label [expr { $left + $column * $column_width }] $y $text "left center" $colour 11
    incr column $span
  }
  foreach line $pin_lines {
    set y [expr { $y - $row_height }]
    gui::add_label $left $y $line "left center" white 11
  }
  set bottom [expr { $y - $row_height }]

  set area [list [expr { $left - $margin }] $bottom [expr { $right + $margin }] [expr { $top + $margin }]]
  save_image -area $area -width $width $raw_file
}

# The render carries tens of thousands of blended colours. Reducing it to a 64-colour palette keeps
# the file near a fifth of its size.
close [file tempfile raw_file layout_picture.png]
try {
  gui::show [list draw_picture $raw_file] false
  if { [file size $raw_file] == 0 } {
    error "layout picture: nothing drawn"
  }
  exec magick $raw_file -strip -dither None -colors 64 PNG8:$picture
} finally {
  file delete $raw_file
}
puts "layout picture: wrote $picture, [file size $picture] bytes"
