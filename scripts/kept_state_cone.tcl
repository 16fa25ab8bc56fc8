proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

set netlist [setting NETLIST build/synth/event_builder.v]
set kept_pattern [setting KEPT_REGISTERS {u_event_assembly.u_merge.kept_boundary* u_event_assembly.u_merge.boundary_kept*}]
set cut_reset [setting CUT_RESET rst_link_n]
set platform [setting FLOW_HOME ""]/platforms/ihp-sg13g2
set sram [setting PDK_ROOT ""]/ihp-sg13g2/libs.ref/sg13g2_sram
set liberty_files [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]

proc fail { text } {
  puts "kept_state_cone: FAIL ($text)"
  exit 1
}

foreach file [concat $liberty_files [list $netlist]] {
  if { ![file readable $file] } {
    fail "cannot read $file"
  }
}
foreach file $liberty_files {
  read_liberty $file
}
read_verilog $netlist
link_design event_builder

# registers that keep state through a reset of the link domain
set kept {}
foreach pattern $kept_pattern {
  set cells [get_cells -quiet $pattern]
  if { [llength $cells] == 0 } {
    fail "no register matches $pattern"
  }
  lappend kept {*}$cells
}

# their data pins, and the enable pins of the clock gates in front of them
set inputs {}
set gates {}
foreach cell $kept {
  set data [get_pins -quiet [get_full_name $cell]/D]
  set clock [get_pins -quiet [get_full_name $cell]/CLK]
  if { [llength $data] != 1 || [llength $clock] != 1 } {
    fail "[get_full_name $cell] has no D or CLK pin"
  }
  lappend inputs $data
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $clock] -filter "direction == output"] {
    set gate [get_cells -of_objects $driver]
    if { [llength [get_pins -quiet [get_full_name $gate]/GATE]] == 1 } {
      dict set gates [get_full_name $gate] [get_pins [get_full_name $gate]/GATE]
    }
  }
}
dict for {name pin} $gates {
  lappend inputs $pin
}
puts "kept_state_cone: [llength $kept] kept registers, [dict size $gates] clock gates in front of them"

# A start point is cut by the reset when the reset port reaches its asynchronous clear. Ports
# other than the scan and test controls may not feed the kept state at all.
set sources [get_fanin -to $inputs -flat -startpoints_only -only_cells]
set ports [get_fanin -to $inputs -flat -startpoints_only]
set cut {}
set checked 0
foreach cell $sources {
  set name [get_full_name $cell]
  set clear [get_pins -quiet $name/RESET_B]
  if { [llength $clear] == 0 } {
    continue
  }
  incr checked
  foreach start [get_fanin -to $clear -flat -startpoints_only] {
    if { [get_property $start is_port] && [get_full_name $start] == $cut_reset } {
      lappend cut $name
      break
    }
  }
}
set outside {}
foreach start $ports {
  if { [get_property $start is_port] && [lsearch -exact {scan_en test_mode} [get_full_name $start]] < 0 } {
    lappend outside [get_full_name $start]
  }
}
puts "kept_state_cone: [llength $sources] start points, $checked with an asynchronous clear"
foreach name [lsort $cut] {
  puts "kept_state_cone: $name is cleared by $cut_reset"
}
foreach name [lsort -unique $outside] {
  puts "kept_state_cone: port $name reaches the kept state"
}
if { [llength $cut] > 0 || [llength $outside] > 0 } {
  fail "[llength $cut] start points cleared by $cut_reset, [llength [lsort -unique $outside]] ports"
}
if { $checked == 0 } {
  fail "no start point found"
}
puts "kept_state_cone: PASS"
exit 0
