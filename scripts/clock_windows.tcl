proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

set def_file [setting DEF build/flow/final.def]
set spef_file [setting SPEF ""]
set skew_limit [setting CLOCK_SKEW_LIMIT 0.6]
set insertion_limit [setting CLOCK_INSERTION_LIMIT 3.0]
set threads [setting THREADS 4]

set script [file normalize [info script]]
set constraints [file join [file dirname [file dirname $script]] constraints]
set modes {func shift capture}
set corners {slow fast}
set mode_clocks {
  func {clk_smp clk_link hclk}
  shift {scan_clk}
  capture {clk_smp clk_link scan_clk}
}
set windows {
  clk_smp {1.45 1.90}
  clk_link {1.50 1.95}
  hclk {below 2.00}
}
set window_width 0.45
set port_register_limit 1.83
set alignment_target 0.15

# kit views
set platform [setting FLOW_HOME ""]/platforms/ihp-sg13g2
set sram [setting PDK_ROOT ""]/ihp-sg13g2/libs.ref/sg13g2_sram
set lef_files [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
  $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef]
set liberty_files [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
    $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
    $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib]]

proc plural { count word } {
  return [expr { $count == 1 ? "$count $word" : "$count ${word}es" }]
}

# Each mode runs in its own process of the same tool, because the constraints of one mode cannot be
# removed before the next is read. The processes run side by side and share the thread budget.
if { ![info exists ::env(CLOCK_WINDOWS_MODE)] } {
  set started [clock seconds]
  set missing {}
  set inputs [concat [list $def_file] $lef_files [dict get $liberty_files slow] [dict get $liberty_files fast] \
    [lmap mode $modes { file join $constraints $mode.sdc }] [list $platform/setRC.tcl]]
  if { $spef_file != "" } {
    lappend inputs $spef_file
  }
  foreach file $inputs {
    if { ![file readable $file] } {
      puts "cannot read $file"
      lappend missing $file
    }
  }
  if { [llength $missing] > 0 } {
    puts "clock_windows: FAIL ([plural [llength $missing] miss])"
    exit 2
  }

  proc collect { mode pipe } {
    if { [gets $pipe line] >= 0 } {
      lappend ::output($mode) $line
      return
    }
    if { ![eof $pipe] } {
      return
    }
    fconfigure $pipe -blocking 1
    set ::status($mode) [catch { close $pipe }]
    incr ::running -1
  }

  set child_threads [expr { max(1, $threads / [llength $modes]) }]
  set running 0
  foreach mode $modes {
    set ::env(CLOCK_WINDOWS_MODE) $mode
    set output($mode) {}
    set pipe [open |[list [info nameofexecutable] -exit -no_init -threads $child_threads $script 2>@1] r]
    fconfigure $pipe -blocking 0
    fileevent $pipe readable [list collect $mode $pipe]
    incr running
  }
  unset ::env(CLOCK_WINDOWS_MODE)
  while { $running > 0 } {
    vwait running
  }

  set misses 0
  foreach mode $modes {
    set summary [lsearch -inline -regexp $output($mode) "^$mode done: "]
    if { $status($mode) || ![regexp {done: ([0-9]+) miss} $summary -> count] } {
      puts "$mode: the measurement did not finish, its last lines follow"
      foreach line [lrange $output($mode) end-15 end] {
        puts "  $line"
      }
      incr misses
      continue
    }
    foreach line $output($mode) {
      if { [regexp "^$mode |^\\\[ERROR|^Error" $line] && $line != $summary } {
        puts $line
      }
    }
    incr misses $count
  }
  puts "run time [expr { [clock seconds] - $started }] s"
  if { $misses > 0 } {
    puts "clock_windows: FAIL ([plural $misses miss])"
    exit 1
  }
  puts "clock_windows: PASS"
  exit 0
}

set mode $::env(CLOCK_WINDOWS_MODE)
set misses 0

proc judge { label value limit } {
  if { $value > $limit } {
    incr ::misses
    set verdict miss
  } else {
    set verdict ok
  }
  puts [format "%s %.3f ns, limit %.3f: %s" $label $value $limit $verdict]
}

proc span { values } {
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc count_outside { values low high } {
  set count 0
  foreach value $values {
    if { $value < $low || $value > $high } {
      incr count
    }
  }
  return $count
}

# design and libraries
foreach file $lef_files {
  read_lef $file
}
read_def $def_file
define_corners {*}$corners
foreach corner $corners {
  foreach file [dict get $liberty_files $corner] {
    read_liberty -corner $corner $file
  }
}

# The windows are physical targets of the tree, so the derates of the constraints are removed
# and every arrival is the nominal one at its corner.
set clock_tree_built 1
read_sdc [file join $constraints $mode.sdc]
set_propagated_clock [all_clocks]
unset_timing_derate

if { $spef_file != "" } {
  foreach corner $corners {
    read_spef -corner $corner $spef_file
  }
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# clock pins of flip-flops and macros
set names {}
set pins {}
set is_macro {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  lappend pins $pin
  lappend names [get_full_name $cell]
  lappend is_macro [expr { [get_property $cell is_macro] || [get_property $cell is_memory] }]
}

# arrival of each clock's rising edge at each pin
array set arrivals {}
set unparsed 0
set inverted 0
foreach corner $corners {
  set index 0
  foreach pin $pins {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 4 $pin
    set report [sta::redirect_string_end]
    foreach line [split $report "\n"] {
      if { [string trim $line] == "" || [regexp {^ r \S+ f \S+$} $line] } {
        continue
      }
      if { ![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge \
              rise_early rise_late fall_early fall_late] } {
        incr unparsed
        puts "$mode $corner: unparsed arrival of [get_full_name $pin]: $line"
        continue
      }
      if { $edge != "^" } {
        continue
      }
      if { $rise_late == "---" } {
        incr inverted
        continue
      }
      lappend arrivals($corner,$clock) [list $index $rise_late]
    }
    incr index
  }
}
if { $unparsed > 0 } {
  incr misses
  puts "$mode: $unparsed arrival lines not understood: miss"
}
if { $inverted > 0 } {
  incr misses
  puts "$mode: $inverted clock pins see the rising clock edge inverted: miss"
}

# skew and insertion delay per corner and clock
set clocks [dict get $mode_clocks $mode]
foreach key [array names arrivals] {
  set clock [lindex [split $key ,] 1]
  if { $clock ni $clocks } {
    lappend clocks $clock
  }
}
foreach corner $corners {
  foreach clock $clocks {
    set label "$mode $corner $clock"
    set registers {}
    set macros {}
    if { [info exists arrivals($corner,$clock)] } {
      foreach entry $arrivals($corner,$clock) {
        lassign $entry index arrival
        if { [lindex $is_macro $index] } {
          lappend macros $arrival
        } else {
          lappend registers $arrival
        }
      }
    }
    if { [llength $registers] == 0 } {
      incr misses
      puts "$label: no register clock pins found: miss"
      continue
    }
    lassign [span $registers] earliest latest
    puts [format "%s: %d registers, clock arrival %.3f to %.3f ns" $label [llength $registers] $earliest $latest]
    judge "$label skew" [expr { $latest - $earliest }] $skew_limit
    judge "$label insertion" $latest $insertion_limit
    if { [llength $macros] > 0 } {
      lassign [span $macros] earliest latest
      puts [format "%s: %d macro clock pins, clock arrival %.3f to %.3f ns, not judged" \
        $label [llength $macros] $earliest $latest]
    }
  }
}

# windows at the slow corner in the functional mode
if { $mode == "func" } {
  dict for {clock window} $windows {
    if { ![info exists arrivals(slow,$clock)] } {
      continue
    }
    lassign $window low high
    # hclk's window may lie anywhere below its end, so it is placed at the latest register
    if { $low == "below" } {
      set latest [tcl::mathfunc::max {*}[lmap entry $arrivals(slow,$clock) { lindex $entry 1 }]]
      set high [expr { min($high, $latest) }]
      set low [expr { $high - $window_width }]
    }
    set centre [expr { ($low + $high) / 2 }]
    set groups [dict create other {} port {} capture {}]
    foreach entry $arrivals(slow,$clock) {
      lassign $entry index arrival
      set name [lindex $names $index]
      if { [lindex $is_macro $index] } {
        continue
      } elseif { [regexp {(^|[./])u_port[./]} $name] } {
        dict lappend groups port $arrival
      } elseif { [regexp {(^|[./])read_capture(\[|\$|$)} $name] } {
        dict lappend groups capture $arrival
      } else {
        dict lappend groups other $arrival
      }
    }
    set label "func slow $clock window"
    set others [dict get $groups other]
    if { [llength $others] > 0 } {
      set outside [count_outside $others $low $high]
      lassign [span $others] earliest latest
      puts [format "%s: target %.2f to %.2f ns, registers at %.3f to %.3f ns, %d of %d outside, not judged" \
        $label $low $high $earliest $latest $outside [llength $others]]
    }
    set ports [dict get $groups port]
    if { [llength $ports] > 0 } {
      set late [count_outside $ports -Inf $port_register_limit]
      lassign [span $ports] earliest latest
      puts [format "%s: %d adc port registers at %.3f to %.3f ns, %d above %.2f ns, not judged" \
        $label [llength $ports] $earliest $latest $late $port_register_limit]
    }
    set captures [dict get $groups capture]
    if { [llength $captures] > 0 } {
      set early [count_outside $captures $centre Inf]
      set past [count_outside $captures -Inf $high]
      lassign [span $captures] earliest latest
      puts [format "%s: %d read capture registers at %.3f to %.3f ns, %d before the centre, %d past the end, not judged" \
        $label [llength $captures] $earliest $latest $early $past]
    }
  }
}

# In shift, scan_clk feeds all three trees. A register's tree is the functional clock that reaches
# it when case analysis is ignored, which is what all_registers -clock gives.
if { $mode == "shift" } {
  set trees {clk_smp clk_link hclk}
  set tree_of {}
  foreach tree $trees {
    foreach pin [all_registers -clock $tree -edge_triggered -clock_pins] {
      dict lappend tree_of [get_full_name $pin] $tree
    }
  }
  set full_names [lmap pin $pins { get_full_name $pin }]
  foreach corner $corners {
    set groups [dict create]
    set unassigned 0
    if { [info exists arrivals($corner,scan_clk)] } {
      foreach entry $arrivals($corner,scan_clk) {
        lassign $entry index arrival
        if { [lindex $is_macro $index] } {
          continue
        }
        set name [lindex $full_names $index]
        if { ![dict exists $tree_of $name] || [llength [dict get $tree_of $name]] != 1 } {
          incr unassigned
          continue
        }
        dict lappend groups [dict get $tree_of $name] $arrival
      }
    }
    if { $unassigned > 0 } {
      incr misses
      puts "shift $corner scan_clk: $unassigned registers on no single tree: miss"
    }
    set starts {}
    set ends {}
    foreach tree $trees {
      if { ![dict exists $groups $tree] } {
        incr misses
        puts "shift $corner scan_clk: no registers on the $tree tree: miss"
        continue
      }
      lassign [span [dict get $groups $tree]] earliest latest
      lappend starts $earliest
      lappend ends $latest
      puts [format "shift %s scan_clk on the %s tree: %d registers at %.3f to %.3f ns" \
        $corner $tree [llength [dict get $groups $tree]] $earliest $latest]
    }
    if { [llength $starts] == [llength $trees] } {
      lassign [span $starts] first last
      set start_spread [expr { $last - $first }]
      lassign [span $ends] first last
      set end_spread [expr { $last - $first }]
      puts [format "shift %s scan_clk tree alignment: earliest arrivals within %.3f ns, latest within %.3f ns, target %.2f, not judged" \
        $corner $start_spread $end_spread $alignment_target]
    }
  }
}

puts "$mode done: [plural $misses miss]"
