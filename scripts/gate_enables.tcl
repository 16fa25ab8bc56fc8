# worst setup and hold slack at the clock gates' enable pins, by unit, from the final layout
proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

set def_file [setting DEF build/flow/final.def]
set mode [setting MODE func]
set corner [setting CORNER slow]
set spef_file [setting SPEF ""]
set script [file normalize [info script]]
set constraints [file join [file dirname [file dirname $script]] constraints]
set platform [setting FLOW_HOME ""]/platforms/ihp-sg13g2
set sram [setting PDK_ROOT ""]/ihp-sg13g2/libs.ref/sg13g2_sram
set suffix [dict get {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner]

foreach file [list $def_file $spef_file [file join $constraints $mode.sdc]] {
  if { ![file readable $file] } {
    puts "gate_enables: FAIL, cannot read $file"
    exit 2
  }
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef $sram/lef/$macro.lef
  read_liberty $sram/lib/${macro}_[lindex $suffix 1].lib
}
read_liberty $platform/lib/sg13g2_stdcell_[lindex $suffix 0].lib
read_def $def_file
set ::clock_tree_built 1
read_sdc [file join $constraints $mode.sdc]
read_spef $spef_file

set units [dict create]
set gates 0
foreach pin [get_pins -hierarchical */GATE] {
  set cell [get_cells -of_objects $pin]
  if { ![string match sg13g2_*lgcp* [get_property [get_lib_cells -of_objects $cell] name]] } {
    continue
  }
  set name [get_full_name $cell]
  if { [string match u_clock_* $name] } {
    continue
  }
  incr gates
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if { $setup == "" || $hold == "" || $setup > 1e20 } {
    puts "gate_enables: FAIL, $name has an untimed enable in $mode"
    exit 1
  }
  regsub {\.u_[a-z_]+_gate\.u_cell.*$} $name {} unit
  regsub -all {\.g_[a-z_]+\[[0-9]+\]} $unit {} unit
  regsub {^g_channel\[[0-9]+\]} $unit {g_channel[c]} unit
  if { [dict exists $units $unit] } {
    lassign [dict get $units $unit] count worst_setup worst_hold
    dict set units $unit [list [incr count] [expr { min($worst_setup, $setup) }] [expr { min($worst_hold, $hold) }]]
  } else {
    dict set units $unit [list 1 $setup $hold]
  }
}
if { $gates == 0 } {
  puts "gate_enables: FAIL, no clock gate in $def_file"
  exit 1
}
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] count setup hold
  puts [format "gate_enables: %s %s %-44s %3d gates, setup %.3f ns, hold %.3f ns" $mode $corner $unit $count $setup $hold]
}
puts "gate_enables: $gates gates in [dict size $units] units"
