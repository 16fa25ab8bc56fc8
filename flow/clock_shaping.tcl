# Two groups of registers sit away from the middle of their clock window. The registers on the adc
# ports are clocked from the source of the sample tree through buffers of their own, because the
# output budget leaves them 1.83 ns of insertion. The SRAM read capture registers get one buffer of
# their own on the clock, because the read data arrives 6.7 ns after the SRAM's clock and the
# capture may stand up to 0.4 ns late.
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

# every register on a path from or to an adc port, grouped by channel
set port_ends [concat \
  [get_fanout -flat -endpoints_only -from [get_ports adc_sample*]] \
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

# the source of the sample tree, above its first buffer, with the registers' polarity
set source_net ""
dict for {channel pins} $port_pins {
  set net [[lindex $pins 0] getNet]
  set parity 0
  while { 1 } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]] } {
      break
    }
    if { [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]] } {
      set parity [expr { 1 - $parity }]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if { $parity != 0 || ($source_net ne "" && $net ne $source_net) } {
    error "clock_shaping: the port registers of group $channel do not share the sample tree's source"
  }
  set source_net $net
  set source_driver $driver
}

# one buffer at the source, one for each group at its middle, then one for each eight registers,
# since the kit allows a fanout of eight on clocks too
set units [$block getDbUnitsPerMicron]
set all_pins {}
dict for {channel pins} $port_pins {
  foreach pin $pins {
    $pin disconnect
    $pin connect $source_net
    lappend all_pins $pin
  }
}
set location [lmap value [[$source_driver getInst] getLocation] { expr { $value / double($units) } }]
insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins [lmap pin $all_pins { string cat [[$pin getInst] getName] /CLK }]] \
  -location $location -buffer_name port_clock -net_name port_clock

proc middle { pins units } {
  set x 0
  set y 0
  foreach pin $pins {
    set box [[$pin getInst] getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  return [list [expr { $x / [llength $pins] / $units }] [expr { $y / [llength $pins] / $units }]]
}

dict for {channel pins} $port_pins {
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins [lmap pin $pins { string cat [[$pin getInst] getName] /CLK }]] \
    -location [middle $pins $units] -buffer_name port_clock_$channel -net_name port_clock_$channel
  set sorted [lmap entry [lsort -integer -index 1 [lmap pin $pins { list $pin [lindex [[$pin getInst] getLocation] 0] }]] { lindex $entry 0 }]
  set parts {}
  for { set start 0 } { $start < [llength $sorted] } { incr start 8 } {
    set part [lrange $sorted $start [expr { $start + 7 }]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [lmap pin $part { string cat [[$pin getInst] getName] /CLK }]] \
      -location [middle $part $units] -buffer_name port_clock_${channel}_$start -net_name port_clock_${channel}_$start
    foreach iterm [[[lindex $part 0] getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend parts [$iterm getInst]
      }
    }
  }
  # The registers must stand within 0.5 ns of the domain's mean arrival. With the controller at the
  # south pin and five short stages at the group they still stood 0.51 ns before it at the slow
  # corner (signoff-r11), so a sixth stage delays them about 0.15 ns more, which keeps them below
  # 1.83 ns for the output budget.
  foreach stage {1 2 3 4 5 6} {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [lmap inst $parts { string cat [$inst getName] /A }]] \
      -location [middle [lmap inst $parts { $inst findITerm A }] $units] \
      -buffer_name port_clock_${channel}_delay$stage -net_name port_clock_${channel}_delay$stage
  }
  puts "clock_shaping: [llength $pins] port registers of group $channel clocked from [$source_net getName]"
}

set late 0
dict for {net_id pins} $capture_pins {
  set names [lmap pin $pins { string cat [[$pin getInst] getName] /CLK }]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $names] \
    -location [middle $pins $units] -buffer_name capture_clock -net_name capture_clock
  incr late [llength $pins]
}
puts "clock_shaping: $late read capture registers clocked late"

# In the shift mode scan_clk reaches all three trees, and its branches are delayed so that the
# three trees' arrivals line up within 0.15 ns. The sample controller's branch came about 0.2 ns
# before the link tree's, whose read capture registers stand late on purpose, and the link and hclk
# trees ended about 0.1 and 0.2 ns before the sample tree.
foreach stage {1 2} {
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins u_clock_smp.u_scan_gate.u_cell/CLK] \
    -buffer_name scan_clock_smp_delay$stage -net_name scan_clock_smp_delay$stage
}
insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins u_clock_link.u_scan_gate.u_cell/CLK] \
  -buffer_name scan_clock_link_delay -net_name scan_clock_link_delay
insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins u_clock_hclk.u_cell/A1] \
  -buffer_name scan_clock_hclk_delay -net_name scan_clock_hclk_delay
