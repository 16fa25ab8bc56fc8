proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

set def_file [setting DEF build/flow/final.def]
set spef_file [setting SPEF ""]
# each corner may read its own parasitics, as the sign-off's scaled ones
set corner_spefs [dict create slow [setting SPEF_SLOW $spef_file] fast [setting SPEF_FAST $spef_file]]
set estimated [expr { [dict get $corner_spefs slow] == "" && [dict get $corner_spefs fast] == "" }]
set skew_limit [setting CLOCK_SKEW_LIMIT 0.6]
set insertion_limit [setting CLOCK_INSERTION_LIMIT 3.0]
set skew_target [setting CLOCK_SKEW_TARGET 0.55]
set insertion_target [setting CLOCK_INSERTION_TARGET 2.70]
set threads [setting THREADS 4]
set time_limit [setting CLOCK_WINDOWS_TIME_LIMIT 1800]

set script [file normalize [info script]]
set constraints [file join [file dirname [file dirname $script]] constraints]
set modes {func shift capture}
set corners {slow fast}
set mode_clocks {
  func {clk_smp clk_link hclk}
  shift {scan_clk}
  capture {clk_smp clk_link scan_clk}
}
set latest_target 2.57
set derate 0.05
set port_mean_distance 0.45
set port_mean_target 2.19
set tap_spread_target 0.10
set scan_inputs {
  clk_smp u_clock_smp.u_scan_gate.u_cell/CLK
  clk_link u_clock_link.u_scan_gate.u_cell/CLK
  hclk u_clock_hclk.u_cell/A1
}
set scan_route_target 0.60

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
    [lmap mode $modes { file join $constraints $mode.sdc }]]
  foreach file [lsort -unique [dict values $corner_spefs]] {
    if { $file != "" } {
      lappend inputs $file
    }
  }
  if { ([dict get $corner_spefs slow] == "") != ([dict get $corner_spefs fast] == "") } {
    puts "clock_windows: FAIL (parasitics for one corner only)"
    exit 2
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
  if { $estimated } {
    puts "layout: $def_file without SPEF, parasitics estimated from placement"
  } else {
    puts "layout: $def_file with [dict get $corner_spefs slow] (slow) and [dict get $corner_spefs fast] (fast)"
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
    set pipe_of($mode) $pipe
    fconfigure $pipe -blocking 0
    fileevent $pipe readable [list collect $mode $pipe]
    incr running
  }
  unset ::env(CLOCK_WINDOWS_MODE)
  set timed_out 0
  after [expr { $time_limit * 1000 }] { set timed_out 1; set running $running }
  while { $running > 0 && !$timed_out } {
    vwait running
  }
  foreach mode $modes {
    if { ![info exists status($mode)] } {
      catch { exec kill {*}[pid $pipe_of($mode)] }
      set status($mode) 1
      lappend output($mode) "stopped after $time_limit s"
    }
  }

  set misses 0
  set unfinished 0
  set targets 0
  set targets_missed 0
  foreach mode $modes {
    set summary [lsearch -inline -regexp $output($mode) "^$mode done: "]
    if { $status($mode) || ![regexp {done: ([0-9]+) miss\S*, ([0-9]+) of ([0-9]+) targets} $summary -> \
            count missed total] } {
      puts "$mode: the measurement did not finish, its last lines follow"
      foreach line [lrange $output($mode) end-15 end] {
        puts "  $line"
      }
      incr misses
      incr unfinished
      continue
    }
    foreach line $output($mode) {
      if { [regexp "^$mode |^layout: |^\\\[ERROR|^Error" $line] && $line != $summary } {
        puts $line
      }
    }
    incr misses $count
    incr targets $total
    incr targets_missed $missed
  }

  # A fast domain's func window ends at the latest register target less the extra delay of its
  # scan route, which is what the tree's latest register gains in shift. The sessions print both
  # latest registers as figure lines, and a missing one fails the run.
  foreach domain {clk_smp clk_link} {
    set latest {}
    foreach mode {func shift} {
      set line [lsearch -inline -regexp $output($mode) "^figure $mode slow $domain latest "]
      if { [regexp {^figure \S+ slow \S+ latest ([0-9]+\.[0-9]+)$} $line -> value] } {
        dict set latest $mode $value
      }
    }
    set label "func slow $domain derived window end"
    if { [dict size $latest] != 2 } {
      set absent [lmap mode {func shift} { if { [dict exists $latest $mode] } continue; set mode }]
      puts "$label: no latest register from [join $absent { and }]: miss"
      incr misses
      incr unfinished
      continue
    }
    set extra [expr { [dict get $latest shift] - [dict get $latest func] }]
    puts [format "%s %.3f ns, latest register %.3f ns in func and %.3f ns in shift, scan route extra delay %.3f ns" \
      $label [expr { $latest_target - $extra }] [dict get $latest func] [dict get $latest shift] $extra]
  }

  puts "run time [expr { [clock seconds] - $started }] s"
  set targets_text "$targets_missed of $targets targets missed"
  if { $misses > 0 } {
    puts "clock_windows: FAIL ([plural $misses miss], $targets_text)"
    exit 1
  }
  puts "clock_windows: PASS ($targets_text)"
  exit 0
}

set mode $::env(CLOCK_WINDOWS_MODE)
set misses 0
set targets 0
set targets_missed 0

proc miss { text } {
  incr ::misses
  puts "$text: miss"
}

# limits fail the run, targets are only counted
proc measure { label value args } {
  set text [format "%s %.3f ns" $label $value]
  foreach {kind bound} $args {
    switch $kind {
      limit {
        if { $value > $bound } {
          incr ::misses
          set verdict miss
        } else {
          set verdict ok
        }
        append text [format ", limit %.3f: %s" $bound $verdict]
      }
      shown {
        append text [format ", limit %.3f, not judged" $bound]
      }
      target {
        append text [format ", target %.3f: %s" $bound [target_verdict [expr { $value <= $bound }]]]
      }
    }
  }
  puts $text
}

proc target_verdict { met } {
  incr ::targets
  if { $met } {
    return "target met"
  }
  incr ::targets_missed
  return "target missed"
}

proc span { values } {
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

proc common_path { first second } {
  set length 0
  foreach pin $first other $second {
    if { $pin eq "" || $pin ne $other } {
      break
    }
    incr length
  }
  return [lrange $first 0 [expr { $length - 1 }]]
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

# The derates of the constraints stay in place for the first pass, which reads the derated early
# and late arrivals. They are removed before the second, which reads the nominal ones.
set clock_tree_built 1
read_sdc [file join $constraints $mode.sdc]
set_propagated_clock [all_clocks]

if { !$estimated } {
  foreach corner $corners {
    read_spef -corner $corner [dict get $corner_spefs $corner]
  }
} else {
  if { ![info exists ::env(RCX_RULES)] } {
    set ::env(RCX_RULES) $platform/rcx_patterns.rules
  }
  source [file join [file dirname [file dirname $script]] flow parasitics.tcl]
  estimate_parasitics -placement
}

# Clock pins of flip-flops and macros. The controllers' own sequencers are clocked at the clock
# pin, ahead of the gates that start each tree, so they belong to no tree and are left out.
set names {}
set pins {}
set is_macro {}
set controller_registers 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if { [regexp {^u_clock_(smp|link|hclk)\.} [get_full_name $cell]] } {
    incr controller_registers
    continue
  }
  lappend pins $pin
  lappend names [get_full_name $cell]
  lappend is_macro [expr { [get_property $cell is_macro] || [get_property $cell is_memory] }]
}

puts "$mode controllers: $controller_registers sequencer registers at the clock pins, not judged"

# early and late arrival of each clock's rising edge, a fall past an inverter
set unparsed 0
proc edge_arrivals { pin corner } {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 4 $pin
  set report [sta::redirect_string_end]
  set result {}
  foreach line [split $report "\n"] {
    if { [string trim $line] == "" || [regexp {^ r \S+ f \S+$} $line] } {
      continue
    }
    if { ![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge \
            rise_early rise_late fall_early fall_late] } {
      incr ::unparsed
      puts "$::mode $corner: unparsed arrival of [get_full_name $pin]: $line"
      continue
    }
    if { $edge != "^" } {
      continue
    }
    if { $rise_late != "---" } {
      dict set result $clock [list $rise_early $rise_late rise]
    } elseif { $fall_late != "---" } {
      dict set result $clock [list $fall_early $fall_late fall]
    }
  }
  return $result
}

# derated arrivals at the clock pins
set inverted 0
foreach corner $corners {
  set index 0
  foreach pin $pins {
    dict for {clock arrival} [edge_arrivals $pin $corner] {
      lassign $arrival early late sense
      if { $sense != "rise" } {
        incr inverted
        continue
      }
      set early_at($corner,$clock,$index) $early
      set late_at($corner,$clock,$index) $late
      set clocked($clock,$index) 1
    }
    incr index
  }
}

# registers and macros of each clock
set registers_of [dict create]
set macros_of [dict create]
foreach key [lsort -dictionary [array names clocked]] {
  lassign [split $key ,] clock index
  if { [lindex $is_macro $index] } {
    dict lappend macros_of $clock $index
  } else {
    dict lappend registers_of $clock $index
  }
}

# The clock path of a register is walked back net by net to the clock's port. At a cell with
# several inputs the walk takes the one that carries the clock. Where more than one does, the
# path stops at that cell's output, which keeps the common path and its credit on the safe side.
set port_of {}
proc clock_parent { pin clock } {
  set key $clock,$pin
  if { [info exists ::parent_of($key)] } {
    return $::parent_of($key)
  }
  set parent {}
  if { [dict exists $::port_of $pin] } {
  } elseif { [get_property $pin direction] == "input" } {
    set net [get_nets -quiet -of_objects $pin]
    if { $net != "" } {
      set parent [get_pins -quiet -of_objects $net -filter "direction == output"]
      if { [llength $parent] == 0 } {
        set parent [get_ports -quiet -of_objects $net -filter "direction == input"]
        foreach port $parent {
          dict set ::port_of $port 1
        }
      }
    }
  } else {
    set parent [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
    if { [llength $parent] > 1 } {
      set parent [lmap input $parent {
        if { $clock ni [lmap object [get_property $input clocks] { get_name $object }] } {
          continue
        }
        set input
      }]
    }
  }
  if { [llength $parent] != 1 } {
    set parent {}
  }
  set ::parent_of($key) $parent
  return $parent
}

dict for {clock indices} $registers_of {
  foreach index $indices {
    set path {}
    set pin [lindex $pins $index]
    while { $pin != "" } {
      lappend path $pin
      set pin [clock_parent $pin $clock]
    }
    set path_of($clock,$index) [lreverse $path]
  }
}

# Groups of registers: every clock of the mode, and in shift scan_clk's registers on each of the
# three trees. A register's tree is the functional clock that reaches it when case analysis is
# ignored, which is what all_registers -clock gives.
set clocks [dict get $mode_clocks $mode]
foreach clock [dict keys $registers_of] {
  if { $clock ni $clocks } {
    lappend clocks $clock
  }
}
set trees {}
if { $mode == "shift" } {
  set tree_names {clk_smp clk_link hclk}
  set tree_of {}
  foreach tree $tree_names {
    foreach pin [all_registers -clock $tree -edge_triggered -clock_pins] {
      dict lappend tree_of [get_full_name $pin] $tree
    }
  }
  set members [dict create]
  set unassigned 0
  if { [dict exists $registers_of scan_clk] } {
    foreach index [dict get $registers_of scan_clk] {
      set name [get_full_name [lindex $pins $index]]
      if { ![dict exists $tree_of $name] || [llength [dict get $tree_of $name]] != 1 } {
        incr unassigned
        continue
      }
      dict lappend members [dict get $tree_of $name] $index
    }
  }
  if { $unassigned > 0 } {
    miss "shift scan_clk: $unassigned registers on no single tree"
  }
  foreach tree $tree_names {
    if { ![dict exists $members $tree] } {
      miss "shift scan_clk: no registers on the $tree tree"
      continue
    }
    lappend trees [list "scan_clk on the $tree tree" scan_clk [dict get $members $tree] $tree]
  }
} else {
  foreach clock $clocks {
    if { [dict exists $registers_of $clock] } {
      lappend trees [list $clock $clock [dict get $registers_of $clock] $clock]
    }
  }
}
set groups {}
foreach clock $clocks {
  if { [dict exists $registers_of $clock] } {
    lappend groups [list $clock $clock [dict get $registers_of $clock]]
  }
}
if { $mode == "shift" } {
  set groups [concat $groups $trees]
}

# Skew with the derates is taken over every pair of a group's registers: the late arrival of one
# less the early arrival of the other, less the credit of the path they share, which is the late
# less the early arrival at the pin where the two paths part. For each pin where paths part, the
# worst pair is that of the latest and the earliest register below two different branches.
proc credit { corner clock pin } {
  if { $pin == "root" } {
    return 0.0
  }
  set arrivals [edge_arrivals $pin $corner]
  if { ![dict exists $arrivals $clock] } {
    miss "$::mode $corner $clock: no arrival at [get_full_name $pin] to credit"
    return 0.0
  }
  lassign [dict get $arrivals $clock] early late
  return [expr { $late - $early }]
}

proc derated_skew { corner clock indices } {
  set below [dict create]
  foreach index $indices {
    set late $::late_at($corner,$clock,$index)
    set early $::early_at($corner,$clock,$index)
    set parent root
    foreach pin [concat root $::path_of($clock,$index)] {
      if { ![info exists latest($pin)] || $late > $latest($pin) } {
        set latest($pin) $late
      }
      if { ![info exists earliest($pin)] || $early < $earliest($pin) } {
        set earliest($pin) $early
      }
      if { $pin != "root" && ![info exists seen($pin)] } {
        set seen($pin) 1
        dict lappend below $parent $pin
      }
      set parent $pin
    }
  }

  # bound of each parting pin before its credit
  set bounds {}
  dict for {pin branches} $below {
    if { [llength $branches] < 2 } {
      continue
    }
    set by_late [lsort -real -decreasing -index 0 [lmap branch $branches { list $latest($branch) $branch }]]
    set by_early [lsort -real -index 0 [lmap branch $branches { list $earliest($branch) $branch }]]
    lassign [lindex $by_late 0] late first_late
    lassign [lindex $by_early 0] early first_early
    if { $first_late ne $first_early } {
      set bound [expr { $late - $early }]
    } else {
      set bound [expr { max($late - [lindex $by_early 1 0], [lindex $by_late 1 0] - $early) }]
    }
    lappend bounds [list $bound $pin]
  }

  set skew 0.0
  set parting ""
  set parting_credit 0.0
  foreach bound [lsort -real -decreasing -index 0 $bounds] {
    lassign $bound value pin
    if { $parting != "" && $value <= $skew } {
      break
    }
    set pin_credit [credit $corner $clock $pin]
    if { $parting == "" || $value - $pin_credit > $skew } {
      set skew [expr { $value - $pin_credit }]
      set parting $pin
      set parting_credit $pin_credit
    }
  }
  return [list $skew $parting $parting_credit]
}

foreach corner $corners {
  foreach group $groups {
    lassign $group name clock indices
    set skew_of($corner,$name) [derated_skew $corner $clock $indices]
  }
}

# scan_clk at the scan input of each controller, derated
set scan_pins {}
if { $mode == "shift" } {
  dict for {tree name} $scan_inputs {
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      miss "shift scan_clk: no pin $name"
      continue
    }
    dict set scan_pins $tree $pin
    foreach corner $corners {
      set arrivals [edge_arrivals $pin $corner]
      if { [dict exists $arrivals scan_clk] } {
        set scan_late($corner,$tree) [lindex [dict get $arrivals scan_clk] 1]
      }
    }
  }
}

# Taps are the buffers named clock_tap_<domain>_<group>. Those of group port<N> carry the port
# registers' own branches and are not taps. A register's tap is the nearest one on its path.
set tap_cells [get_cells -quiet clock_tap_*]
foreach cell $tap_cells {
  set name [get_full_name $cell]
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if { [llength $input] != 1 || [llength $output] != 1 || ![regexp {^clock_tap_([^_]+)_(.+)$} $name -> domain group] } {
    miss "$mode: $name is not a buffer named clock_tap_<domain>_<group>"
    continue
  }
  set tap_at($output) [list $name $domain [regexp {^port[0-9]+$} $group] $input]
}
if { [llength $tap_cells] == 0 && $mode == [lindex $modes 0] } {
  puts "layout: no taps (clock_tap_*), figures per tree only"
}

set tapped [dict create]
set branched [dict create]
if { [llength $tap_cells] > 0 } {
  foreach tree $trees {
    lassign $tree label clock indices
    set loose {}
    foreach index $indices {
      set path $path_of($clock,$index)
      set tap ""
      set branch ""
      for { set depth [expr { [llength $path] - 1 }] } { $depth >= 0 } { incr depth -1 } {
        set pin [lindex $path $depth]
        if { ![info exists tap_at($pin)] } {
          continue
        }
        if { [lindex $tap_at($pin) 2] } {
          if { $branch == "" } {
            set branch $pin
          }
          continue
        }
        set tap $pin
        break
      }
      if { $branch != "" } {
        dict lappend branched $label $branch $index
      }
      if { $tap == "" } {
        lappend loose [list $index $branch]
        continue
      }
      dict lappend tapped $label $tap $index
      foreach pin [lrange $path 0 $depth-1] {
        set trunk($pin) 1
      }
    }

    # registers on no tap, by the pin where they leave the trunk
    if { ![dict exists $tapped $label] } {
      puts "$mode $label: [llength $indices] registers, none below a tap"
      continue
    }
    set tap_count [llength [dict keys [dict get $tapped $label]]]
    set on_taps [expr { [llength $indices] - [llength $loose] }]
    set text "$mode $label: [llength $indices] registers, $on_taps below $tap_count taps, [llength $loose] on no tap"
    set leaves [dict create]
    foreach entry $loose {
      lassign $entry index branch
      if { $branch != "" } {
        dict incr leaves "port branch [lindex $tap_at($branch) 0]"
        continue
      }
      set path $path_of($clock,$index)
      set leaving [lindex $path 0]
      foreach pin $path {
        if { [info exists trunk($pin)] } {
          set leaving $pin
        }
      }
      dict incr leaves [get_full_name $leaving]
    }
    if { [dict size $leaves] > 0 } {
      append text " ([join [lmap {where count} $leaves { string cat $count " below " $where }] {, }])"
    }
    puts $text
  }
}

# nominal arrivals
unset_timing_derate
foreach corner $corners {
  set index 0
  foreach pin $pins {
    dict for {clock arrival} [edge_arrivals $pin $corner] {
      if { [lindex $arrival 2] == "rise" } {
        set nominal_at($corner,$clock,$index) [lindex $arrival 1]
      }
    }
    incr index
  }
  foreach output [array names tap_at] {
    set tap_arrivals($corner,$output) [edge_arrivals [lindex $tap_at($output) 3] $corner]
  }
  dict for {tree pin} $scan_pins {
    set arrivals [edge_arrivals $pin $corner]
    if { [dict exists $arrivals scan_clk] } {
      set scan_nominal($corner,$tree) [lindex [dict get $arrivals scan_clk] 1]
    }
  }
}

# nominal and derated figures of a group at one corner
proc figures { corner name clock indices } {
  set nominal {}
  set early {}
  set late {}
  foreach index $indices {
    if { ![info exists ::nominal_at($corner,$clock,$index)] } {
      return {}
    }
    lappend nominal $::nominal_at($corner,$clock,$index)
    lappend early $::early_at($corner,$clock,$index)
    lappend late $::late_at($corner,$clock,$index)
  }
  lassign $::skew_of($corner,$name) derated_skew parting credit
  lassign [span $nominal] earliest latest
  return [dict create count [llength $indices] earliest $earliest latest $latest mean [mean $nominal] \
    skew [expr { $latest - $earliest }] derated_earliest [tcl::mathfunc::min {*}$early] \
    derated_latest [tcl::mathfunc::max {*}$late] derated_mean [mean $late] derated_skew $derated_skew \
    parting [expr { $parting in {"" root} ? "no common pin" : [get_full_name $parting] }] credit $credit]
}

proc print_arrivals { label result } {
  dict with result {
    puts [format "%s: %d registers, nominal arrival %.3f to %.3f ns, mean %.3f ns" \
      $label $count $earliest $latest $mean]
    puts [format "%s: derated arrival %.3f (early) to %.3f ns (late), late mean %.3f ns, worst pair parts at %s, common path credit %.3f ns" \
      $label $derated_earliest $derated_latest $derated_mean $parting $credit]
  }
}

# skew and insertion delay per corner and clock, targets at the slow corner
foreach corner $corners {
  set skew_bounds [list limit $skew_limit]
  set insertion_bounds [list limit $insertion_limit]
  if { $corner == "slow" } {
    lappend skew_bounds target $skew_target
    lappend insertion_bounds target $insertion_target
  }
  foreach clock $clocks {
    set label "$mode $corner $clock"
    if { ![dict exists $registers_of $clock] } {
      miss "$label: no register clock pins found"
      continue
    }
    set result [figures $corner $clock $clock [dict get $registers_of $clock]]
    if { $result == {} } {
      miss "$label: nominal arrivals missing"
      continue
    }
    print_arrivals $label $result
    measure "$label nominal skew" [dict get $result skew] shown $skew_limit
    measure "$label nominal insertion" [dict get $result latest] shown $insertion_limit
    measure "$label derated skew" [dict get $result derated_skew] {*}$skew_bounds
    measure "$label derated insertion" [dict get $result derated_latest] {*}$insertion_bounds
    if { $mode == "func" && $corner == "slow" } {
      puts [format "figure func slow %s latest %.4f" $clock [dict get $result latest]]
    }
    if { [dict exists $macros_of $clock] } {
      set nominal {}
      foreach index [dict get $macros_of $clock] {
        if { [info exists nominal_at($corner,$clock,$index)] } {
          lappend nominal $nominal_at($corner,$clock,$index)
        }
      }
      if { [llength $nominal] > 0 } {
        lassign [span $nominal] earliest latest
        puts [format "%s: %d macro clock pins, nominal arrival %.3f to %.3f ns, not judged" \
          $label [llength $nominal] $earliest $latest]
      }
    }
  }
}

# Windows at the slow corner in the functional mode, nominal. A window spans the domain's registers
# other than its port and read capture registers. Its end against the scan route is derived by the
# parent from the latest registers in func and shift.
if { $mode == "func" } {
  foreach clock {clk_smp clk_link} {
    if { ![dict exists $registers_of $clock] } {
      miss "func slow $clock window: no registers"
      continue
    }
    set arrivals [lmap index [dict get $registers_of $clock] { set nominal_at(slow,$clock,$index) }]
    set domain_mean [mean $arrivals]
    set sets [dict create other {} port {} capture {}]
    foreach index [dict get $registers_of $clock] arrival $arrivals {
      set name [lindex $names $index]
      if { [regexp {(^|[./])u_port[./]} $name] } {
        dict lappend sets port $arrival
      } elseif { [regexp {(^|[./])read_capture(\[|\$|$)} $name] } {
        dict lappend sets capture $arrival
      } else {
        dict lappend sets other $arrival
      }
    }
    set label "func slow $clock window"
    set text [format "%s: mean arrival %.3f ns over %d registers" $label $domain_mean [llength $arrivals]]
    if { $clock == "clk_smp" } {
      append text [format ", target %.3f: %s" $port_mean_target [target_verdict [expr { $domain_mean <= $port_mean_target }]]]
    }
    puts $text
    set others [dict get $sets other]
    if { [llength $others] == 0 } {
      miss "$label: no registers other than port and read capture registers"
      continue
    }
    lassign [span $others] low high
    set centre [expr { ($low + $high) / 2 }]

    # adc port registers and the outputs they drive
    set ports [dict get $sets port]
    if { $clock == "clk_smp" && [llength $ports] == 0 } {
      miss "$label: no adc port registers (u_port)"
    }
    if { [llength $ports] > 0 } {
      lassign [span $ports] earliest latest
      puts [format "%s: %d adc port registers at %.3f to %.3f ns" $label [llength $ports] $earliest $latest]
      set apart [count_outside $ports [expr { $domain_mean - $port_mean_distance }] \
        [expr { $domain_mean + $port_mean_distance }]]
      puts [format "%s: %d adc port registers more than %.2f ns from the mean: %s" \
        $label $apart $port_mean_distance [target_verdict [expr { $apart == 0 }]]]
    }

    set captures [dict get $sets capture]
    if { $clock == "clk_link" && [llength $captures] == 0 } {
      miss "$label: no read capture registers"
    }
    if { [llength $captures] > 0 } {
      set early [count_outside $captures $centre Inf]
      set past [count_outside $captures -Inf $high]
      lassign [span $captures] earliest latest
      puts [format "%s: %d read capture registers at %.3f to %.3f ns, late half %.3f to %.3f ns, %d before it, %d past it: %s" \
        $label [llength $captures] $earliest $latest $centre $high $early $past \
        [target_verdict [expr { $early + $past == 0 }]]]
    }
  }
}

# shift: each tree, the span over all three and their alignment
if { $mode == "shift" } {
  foreach corner $corners {
    set starts {}
    set ends {}
    foreach tree $trees {
      lassign $tree name clock indices tree_name
      set label "shift $corner $name"
      set result [figures $corner $name $clock $indices]
      if { $result == {} } {
        miss "$label: nominal arrivals missing"
        continue
      }
      print_arrivals $label $result
      measure "$label nominal skew" [dict get $result skew]
      if { $corner == "slow" } {
        measure "$label nominal insertion" [dict get $result latest] target $latest_target
        puts [format "figure shift slow %s latest %.4f" $tree_name [dict get $result latest]]
      } else {
        measure "$label nominal insertion" [dict get $result latest]
      }
      measure "$label derated skew" [dict get $result derated_skew] shown $skew_limit
      lappend starts [dict get $result earliest]
      lappend ends [dict get $result latest]
    }
    if { [llength $starts] != 3 } {
      miss "shift $corner scan_clk: span and alignment need all three trees"
      continue
    }

    # With no common path credited, a span S whose latest register lies at L has a derated skew of
    # 0.95 S + 0.10 L, so the span that meets the skew target shrinks as the trees grow later.
    set span_target {}
    lassign [span [concat $starts $ends]] first last
    if { $corner == "slow" } {
      set span_target [list target [expr { ($skew_target - 2 * $derate * $last) / (1 - $derate) }]]
    }
    measure "shift $corner scan_clk over the three trees: nominal span" [expr { $last - $first }] {*}$span_target
    lassign [span $starts] first last
    measure "shift $corner scan_clk tree alignment: earliest arrivals within" [expr { $last - $first }]
    lassign [span $ends] first last
    measure "shift $corner scan_clk tree alignment: latest arrivals within" [expr { $last - $first }]
  }

  # where the clock paths of each pair of trees part
  set shared_of {}
  foreach tree $trees {
    lassign $tree label clock indices tree_name
    set shared $path_of($clock,[lindex $indices 0])
    foreach index $indices {
      set shared [common_path $shared $path_of($clock,$index)]
    }
    dict set shared_of $tree_name $shared
  }
  foreach {one other} {clk_smp clk_link clk_smp hclk clk_link hclk} {
    set label "shift slow scan_clk on the $one and $other trees"
    if { ![dict exists $shared_of $one] || ![dict exists $shared_of $other] } {
      miss "$label: no clock paths"
      continue
    }
    set shared [common_path [dict get $shared_of $one] [dict get $shared_of $other]]
    if { [llength $shared] == 0 } {
      puts "$label: no common pin"
      continue
    }
    set pin [lindex $shared end]
    set arrivals [edge_arrivals $pin slow]
    if { ![dict exists $arrivals scan_clk] } {
      miss "$label: no arrival at [get_full_name $pin]"
      continue
    }
    puts [format "%s: paths part at %s, common path %.3f ns nominal" $label [get_full_name $pin] \
      [lindex [dict get $arrivals scan_clk] 1]]
  }

  # scan route to each controller
  foreach corner $corners {
    dict for {tree name} $scan_inputs {
      if { ![dict exists $scan_pins $tree] } {
        continue
      }
      set label "shift $corner scan_clk route to the $tree controller ($name)"
      if { ![info exists scan_nominal($corner,$tree)] || ![info exists scan_late($corner,$tree)] } {
        miss "$label: no arrival"
        continue
      }
      set text "$label, nominal [format %.3f $scan_nominal($corner,$tree)] ns, derated late"
      if { $tree == "clk_smp" && $corner == "slow" } {
        measure $text $scan_late($corner,$tree) target $scan_route_target
      } else {
        measure $text $scan_late($corner,$tree)
      }
    }
  }
}

# per tap and port branch
foreach corner $corners {
  set spread [dict create]
  foreach tree $trees {
    lassign $tree label clock indices
    foreach {kind found} [list tap $tapped "port branch" $branched] {
      if { ![dict exists $found $label] } {
        continue
      }
      set on_pin [dict create]
      foreach {pin index} [dict get $found $label] {
        dict lappend on_pin $pin $index
      }
      foreach entry [lsort -index 0 [lmap pin [dict keys $on_pin] { list [lindex $tap_at($pin) 0] $pin }]] {
        lassign $entry cell pin
        set domain [lindex $tap_at($pin) 1]
        set members [dict get $on_pin $pin]
        set arrivals $tap_arrivals($corner,$pin)
        if { ![dict exists $arrivals $clock] } {
          miss "$mode $corner $kind $cell: no arrival of $clock at its input"
          continue
        }
        set input [lindex [dict get $arrivals $clock] 1]
        set nominal [lmap index $members { set nominal_at($corner,$clock,$index) }]
        set early [lmap index $members { set early_at($corner,$clock,$index) }]
        set late [lmap index $members { set late_at($corner,$clock,$index) }]
        lassign [span $nominal] earliest latest
        puts [format "%s %s %s %s (%s): input at %.3f ns, %d registers, nominal %.3f to %.3f ns, mean %.3f ns, derated %.3f to %.3f ns, late mean %.3f ns" \
          $mode $corner $kind $cell $clock $input [llength $members] $earliest $latest [mean $nominal] \
          [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [mean $late]]
        if { $kind == "tap" } {
          dict lappend spread [list $domain $label] $input
        }
      }
    }
  }
  dict for {key inputs} $spread {
    lassign $key domain label
    lassign [span $inputs] first last
    set text [format "%s %s %s taps (%s): %d taps, inputs at %.3f to %.3f ns, spread" $mode $corner $domain \
      $label [llength $inputs] $first $last]
    if { $mode == "func" } {
      measure $text [expr { $last - $first }] target $tap_spread_target
    } else {
      measure $text [expr { $last - $first }]
    }
  }
}

if { $unparsed > 0 } {
  miss "$mode: $unparsed arrival lines not understood"
}
if { $inverted > 0 } {
  miss "$mode: $inverted clock pins see the rising clock edge inverted"
}

puts "$mode done: [plural $misses miss], $targets_missed of $targets targets missed"
