# worst setup and hold slack of one mode at one corner, from a routed layout and its parasitics
foreach name {DEF MODE CORNER SPEF} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "mode_slack: FAIL, $name is not set"
    exit 2
  }
}
set def_file $::env(DEF)
set mode $::env(MODE)
set corner $::env(CORNER)
set spef_file $::env(SPEF)

set corners {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
if { ![dict exists $corners $corner] } {
  puts "mode_slack: FAIL, unknown corner $corner"
  exit 2
}
set suffix [dict get $corners $corner]
set script [file normalize [info script]]
set constraints [file join [file dirname [file dirname $script]] constraints]
set platform [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "" }]/platforms/ihp-sg13g2
set sram [expr { [info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "" }]/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

# inputs
set inputs [list $def_file $spef_file [file join $constraints $mode.sdc] \
  $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
  $platform/lib/sg13g2_stdcell_[lindex $suffix 0].lib]
foreach macro $macros {
  lappend inputs $sram/lef/$macro.lef $sram/lib/${macro}_[lindex $suffix 1].lib
}
foreach file $inputs {
  if { ![file readable $file] || [file size $file] == 0 } {
    puts "mode_slack: FAIL, cannot read $file"
    exit 2
  }
}

# layout and libraries
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
  read_liberty $sram/lib/${macro}_[lindex $suffix 1].lib
}
read_liberty $platform/lib/sg13g2_stdcell_[lindex $suffix 0].lib
read_def $def_file

# constraints and parasitics
set ::clock_tree_built 1
read_sdc [file join $constraints $mode.sdc]
read_spef $spef_file

# A SPEF of another layout is read with warnings only, so a loaded net without parasitics stops the run.
# Unused outputs and inputs also count as unannotated drivers and are left out.
set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
if { ![regexp {Found \d+ unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $annotation -> listed partial] } {
  puts "mode_slack: FAIL, cannot read the parasitic annotation report"
  exit 1
}
set block [ord::get_db_block]
set missing 0
foreach name [split [string map {\\ {}} [string trim $listed]] \n] {
  set name [string trim $name]
  if { $name == "" } {
    continue
  }
  set term [expr { [string first / $name] < 0 ? [$block findBTerm $name] : [$block findITerm $name] }]
  if { $term == "NULL" || $term == "" } {
    puts "mode_slack: FAIL, cannot find the driver $name"
    exit 1
  }
  set net [$term getNet]
  if { $net != "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr missing
  }
}
if { $missing + $partial > 0 } {
  puts "mode_slack: FAIL, $missing loaded nets without parasitics and $partial partly annotated in $spef_file"
  exit 1
}

# worst slack
set figures {}
foreach {side check} {max setup min hold} {
  set slack [sta::worst_slack_cmd $side]
  if { ![string is double -strict $slack] || abs($slack) > 1e-3 } {
    puts "mode_slack: FAIL, no $check slack in $mode at $corner ($slack)"
    exit 1
  }
  lappend figures [format %.3f [expr { $slack * 1e9 }]]
}
puts "mode_slack: $mode $corner setup [lindex $figures 0] ns hold [lindex $figures 1] ns"
