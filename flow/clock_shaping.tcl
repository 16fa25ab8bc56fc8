# Two groups of registers sit away from the middle of their clock window. The registers on the
# sample-clock ports move together up the sample tree, to the last net of their own polarity that the
# clock reaches by port_clock_arrival, because the output budget leaves them 1.83 ns of insertion.
# The tree itself ends later than its specified window, so they stand more than the allowed 0.5 ns
# before its mean until the tree is shortened. The SRAM read capture registers get one buffer of
# their own on the clock, because the read data arrives 6.7 ns after the SRAM's clock and the
# capture may stand up to 0.4 ns late.
set port_clock_arrival 1.45
set block [ord::get_db_block]

set port_pins [dict create]
set capture_pins [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin == "NULL" || $clock_pin == "" || [$clock_pin getNet] == "NULL" } {
    continue
  }
  if { [regexp {(u_event_buffer|u_fifo)\.read_capture} $name] } {
    dict lappend capture_pins [[$clock_pin getNet] getId] $clock_pin
  }
}

# every register on a path from or to a sample-clock port, grouped by channel
set port_ends [concat \
  [get_fanout -flat -endpoints_only -from [get_ports {adc_sample* ts_sync}]] \
  [get_fanin -flat -startpoints_only -to [get_ports {adc_offset* adc_trigger*}]]]
set seen [dict create]
foreach pin $port_ends {
  if { [get_property $pin is_port] } {
    continue
  }
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if { $inst == "NULL" || [dict exists $seen [$inst getId]] } {
    continue
  }
  dict set seen [$inst getId] 1
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin == "NULL" || $clock_pin == "" || [$clock_pin getNet] == "NULL" } {
    continue
  }
  set group top
  regexp {^g_channel\\?\[([0-9]+)\\?\]} [$inst getName] -> group
  dict lappend port_pins $group $clock_pin
}

dict for {channel pins} $port_pins {
  set net [[lindex $pins 0] getNet]
  set parity 0
  set target ""
  while { $target eq "" } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if { ![regexp {^sg13g2_(buf|inv)_} $master] } {
      break
    }
    if { [string match sg13g2_inv_* $master] } {
      set parity [expr { 1 - $parity }]
    }
    set net [[[$driver getInst] findITerm A] getNet]
    set source NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set source $iterm
      }
    }
    if { $source == "NULL" } {
      break
    }
    set source_name "[[$source getInst] getName]/[[$source getMTerm] getName]"
    set arrival [get_property [get_pins $source_name] arrival_max_rise]
    if { $parity == 0 && $arrival <= $port_clock_arrival } {
      set target $net
    }
  }
  if { $target eq "" } {
    error "clock_shaping: no net of the sample tree early enough for the port registers of group $channel"
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $target
  }
  # A buffer for the group at its middle, then one for each eight registers, since the kit allows a
  # fanout of eight on clocks too.
  set units [$block getDbUnitsPerMicron]
  set x 0
  set y 0
  foreach pin $pins {
    set box [[$pin getInst] getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  set location [list [expr { $x / [llength $pins] / $units }] [expr { $y / [llength $pins] / $units }]]
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins [lmap pin $pins { string cat [[$pin getInst] getName] /CLK }]] \
    -location $location -buffer_name port_clock_$channel -net_name port_clock_$channel
  set sorted [lsort -integer -index 1 [lmap pin $pins { list $pin [lindex [[$pin getInst] getLocation] 0] }]]
  for { set start 0 } { $start < [llength $sorted] } { incr start 8 } {
    set names {}
    set x 0
    set y 0
    set group [lrange $sorted $start [expr { $start + 7 }]]
    foreach entry $group {
      set pin [lindex $entry 0]
      lappend names "[[$pin getInst] getName]/CLK"
      set box [[$pin getInst] getBBox]
      set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
      set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 }]
    }
    set location [list [expr { $x / [llength $group] / $units }] [expr { $y / [llength $group] / $units }]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $names] -location $location \
      -buffer_name port_clock_${channel}_$start -net_name port_clock_${channel}_$start
  }
  puts "clock_shaping: [llength $pins] port registers of group $channel moved to [$target getName] ([format %.3f $arrival] ns)"
}

set late 0
dict for {net_id pins} $capture_pins {
  set names [lmap pin $pins { string cat [[$pin getInst] getName] /CLK }]
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $names] \
    -buffer_name capture_clock -net_name capture_clock
  incr late [llength $pins]
}
puts "clock_shaping: $late read capture registers clocked late"
