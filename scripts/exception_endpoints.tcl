proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

set def_file [setting DEF build/flow/final.def]
set spef_file [setting SPEF ""]
set chain_file [setting SCAN_CHAINS [file join [file dirname $def_file] scan_chains.tsv]]
set modes [setting MODES {func shift capture}]
set threads [setting THREADS 4]
set report_file [setting REPORT ""]
set list_file [setting ENDPOINT_LIST ""]

set script [file normalize [info script]]
set constraints [file join [file dirname [file dirname $script]] constraints]
set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path}
set group_limit 12

# kit views, slow corner
set platform [setting FLOW_HOME ""]/platforms/ihp-sg13g2
set sram [setting PDK_ROOT ""]/ihp-sg13g2/libs.ref/sg13g2_sram
set lef_files [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
  $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef]
set liberty_files [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]

# One process a mode, as in the clock window measurement. Each writes its table and endpoint list
# into a fragment, which this process joins in mode order.
if { ![info exists ::env(EXCEPTION_MODE)] } {
  set started [clock seconds]
  set inputs [concat [list $def_file $chain_file] $lef_files $liberty_files \
    [lmap mode $modes { file join $constraints $mode.sdc }]]
  if { $spef_file != "" } {
    lappend inputs $spef_file
  }
  set missing 0
  foreach file $inputs {
    if { ![file readable $file] } {
      puts "cannot read $file"
      incr missing
    }
  }
  if { $missing > 0 } {
    puts "exception_endpoints: FAIL ($missing inputs missing)"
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

  set fragments [file join [setting TMPDIR /tmp] exception_endpoints.[pid]]
  file mkdir $fragments
  set child_threads [expr { max(1, $threads / [llength $modes]) }]
  set running 0
  foreach mode $modes {
    set ::env(EXCEPTION_MODE) $mode
    set ::env(EXCEPTION_FRAGMENTS) $fragments
    set output($mode) {}
    set pipe [open |[list [info nameofexecutable] -exit -no_init -threads $child_threads $script 2>@1] r]
    fconfigure $pipe -blocking 0
    fileevent $pipe readable [list collect $mode $pipe]
    incr running
  }
  unset ::env(EXCEPTION_MODE)
  while { $running > 0 } {
    vwait running
  }

  set failed 0
  set flagged 0
  foreach mode $modes {
    set summary [lsearch -inline -regexp $output($mode) "^$mode done: "]
    if { $status($mode) || ![regexp {done: .* ([0-9]+) failures?, ([0-9]+) flags?} $summary -> failures flags] } {
      puts "$mode: the count did not finish, its last lines follow"
      foreach line [lrange $output($mode) end-15 end] {
        puts "  $line"
      }
      incr failed
      continue
    }
    foreach line $output($mode) {
      if { [regexp "^$mode |^  |^\\\[ERROR|^Error" $line] } {
        puts $line
      }
    }
    incr failed $failures
    incr flagged $flags
  }

  proc join_fragments { file extension header } {
    if { $file == "" } {
      return
    }
    set out [open $file w]
    puts -nonewline $out $header
    foreach mode $::modes {
      set part [file join $::fragments $mode.$extension]
      if { [file readable $part] } {
        set in [open $part]
        puts -nonewline $out [read $in]
        close $in
      }
    }
    close $out
  }
  join_fragments $report_file rst ""
  join_fragments $list_file tsv "mode\texception\tkind\tendpoint\tstart_clocks\tend_clocks\n"
  file delete -force $fragments

  puts "run time [expr { [clock seconds] - $started }] s"
  if { $failed > 0 } {
    puts "exception_endpoints: FAIL ($failed failures)"
    exit 1
  }
  puts "exception_endpoints: PASS ($flagged flags)"
  exit 0
}

set mode $::env(EXCEPTION_MODE)
set fragments $::env(EXCEPTION_FRAGMENTS)
set failures 0
set flags 0

proc fail { message } {
  incr ::failures
  puts "$::mode FAIL: $message"
}

# Bit indices are collapsed, so that each register of a bus is one group. The instance suffix that
# synthesis adds to a flip-flop name is dropped.
proc group_key { name } {
  regsub {\$[^/]*} $name {} name
  set values [lmap {whole value} [regexp -all -inline {\[([0-9]+)\]} $name] { set value }]
  regsub -all {\[[0-9]+\]} $name {[#]} key
  return [list $key $values]
}

proc ranges { values } {
  set values [lsort -integer -unique $values]
  set parts {}
  set first [lindex $values 0]
  set last $first
  foreach value [lrange $values 1 end] {
    if { $value == $last + 1 } {
      set last $value
      continue
    }
    lappend parts [expr { $first == $last ? $first : "$first-$last" }]
    set first $value
    set last $value
  }
  lappend parts [expr { $first == $last ? $first : "$first-$last" }]
  return [join $parts ,]
}

proc describe_groups { names } {
  set groups [dict create]
  foreach name $names {
    lassign [group_key $name] key values
    dict lappend groups $key $values
  }
  set lines {}
  foreach key [lsort [dict keys $groups]] {
    set members [dict get $groups $key]
    set text $key
    set sizes {}
    for { set position 0 } { $position < [llength [lindex $members 0]] } { incr position } {
      set column [lmap member $members { lindex $member $position }]
      set size [llength [lsort -unique $column]]
      if { $size > 1 } {
        lappend sizes $size
      }
      regsub {\[#\]} $text "\[[ranges $column]\]" text
    }
    set count [llength $members]
    if { [llength $sizes] > 1 && [expr [join $sizes *]] == $count } {
      lappend lines "$text: [join $sizes { x }] = $count"
    } else {
      lappend lines "$text: $count"
    }
  }
  return $lines
}

# large fanouts are listed by their top level of hierarchy
proc coarse_names { names } {
  lmap name $names {
    lassign [split $name /] instance pin
    set parts [split $instance .]
    if { [llength $parts] > 1 } {
      set name "[lindex $parts 0]...[expr { $pin == "" ? "" : "/$pin" }]"
    }
    set name
  }
}

proc summary_groups { names } {
  set lines [describe_groups $names]
  if { [llength $lines] > $::group_limit } {
    set lines [describe_groups [coarse_names $names]]
  }
  set limit [expr { 2 * $::group_limit }]
  if { [llength $lines] > $limit } {
    set rest 0
    foreach line [lrange $lines $limit end] {
      regexp {([0-9]+)$} $line -> count
      incr rest $count
    }
    set lines [concat [lrange $lines 0 [expr { $limit - 1 }]] \
      [list "[expr { [llength $lines] - $limit }] more groups: $rest"]]
  }
  return $lines
}

proc clock_names { instance } {
  set names {}
  foreach pin [get_pins -quiet -of_objects $instance -filter "is_clock"] {
    foreach clock [get_property $pin clocks] {
      lappend names [get_name $clock]
    }
  }
  return [lsort -unique $names]
}

proc is_port { object } {
  set type [sta::object_type $object]
  return [expr { $type == "Port" || ($type == "Pin" && [sta::Pin_is_top_level_port $object]) }]
}

proc pin_kind { object } {
  if { [is_port $object] } {
    return port
  }
  return [get_property $object lib_pin_name]
}

proc is_flip_flop { instance } {
  set cell [get_property $instance ref_name]
  return [regexp {^sg13g2_s?dfr} $cell]
}

# The written reason is the comment right above the exception or, where code stands between them,
# the first comment of its paragraph. The keywords are looked up in the whole paragraph.
proc reason_of { file line } {
  if { ![info exists ::source_lines($file)] } {
    set in [open $file]
    set ::source_lines($file) [split [read $in] "\n"]
    close $in
  }
  set lines $::source_lines($file)
  set blocks {}
  set block {}
  set adjacent 1
  set paragraph {}
  for { set index [expr { $line - 2 }] } { $index >= 0 } { incr index -1 } {
    set text [string trim [lindex $lines $index]]
    if { $text == "" } {
      break
    }
    if { [string index $text 0] == "#" } {
      set text [string trim [string range $text 1 end]]
      set block [linsert $block 0 $text]
      set paragraph [linsert $paragraph 0 $text]
      continue
    }
    if { $block != {} } {
      lappend blocks [list $adjacent [join $block " "]]
      set block {}
    }
    set adjacent 0
  }
  if { $block != {} } {
    lappend blocks [list $adjacent [join $block " "]]
  }
  set reason ""
  if { [llength $blocks] > 0 } {
    lassign [lindex $blocks 0] adjacent text
    set reason [expr { $adjacent ? $text : [lindex $blocks end 1] }]
  }
  return [list $reason [string tolower [join $paragraph " "]]]
}

proc short_reason { text } {
  if { $text == "" } {
    return "(none)"
  }
  if { [regexp -indices {.{20,}?([,.;]) } $text match] } {
    set text [string range $text 0 [expr { [lindex $match 1] - 2 }]]
  }
  return [string trimright $text .]
}

# design and libraries
foreach file $lef_files {
  read_lef $file
}
read_def $def_file
foreach file $liberty_files {
  read_liberty $file
}
if { $spef_file != "" } {
  read_spef $spef_file
}

set first_flops {}
set last_flops {}
set last_position {}
set last_instance {}
set chains [open $chain_file]
gets $chains
while { [gets $chains line] >= 0 } {
  lassign [split $line \t] chain domain position instance
  if { ![string is integer -strict $position] } {
    fail "$chain_file: line not understood: $line"
    continue
  }
  if { $position == 0 } {
    dict set first_flops $instance 1
  }
  if { ![dict exists $last_position $chain] || $position > [dict get $last_position $chain] } {
    dict set last_position $chain $position
    dict set last_instance $chain $instance
  }
}
close $chains
foreach instance [dict values $last_instance] {
  dict set last_flops $instance 1
}

# Every exception command is logged with its file and line before it is applied. read_sdc reads
# the mode's own file without a line number, so the mode file is sourced instead. The applied
# command parses the text of its caller's frame as a list, so the call is built without {*}.
set exceptions {}
foreach command $exception_commands {
  rename ::$command ::applied_$command
  proc ::$command args [format {
    set frame [info frame -1]
    set file [expr { [dict exists $frame file] ? [dict get $frame file] : "" }]
    set line [expr { [dict exists $frame line] ? [dict get $frame line] : 0 }]
    lappend ::exceptions [list %1$s $file $line $args]
    uplevel 1 [linsert $args 0 applied_%1$s]
  } $command]
}
set clock_tree_built 1
if { [catch { uplevel #0 [list source [file join $constraints $mode.sdc]] } message] } {
  fail "[file join $constraints $mode.sdc] did not load: $message"
}
set timing_endpoints [dict create]
foreach endpoint [sta::endpoints] {
  dict set timing_endpoints [get_full_name $endpoint] 1
}
set timed [dict size $timing_endpoints]

set rows {}
set listed {}
set excepted [dict create]
foreach exception $exceptions {
  lassign $exception command file line arguments
  set where "[file tail $file]:$line"
  if { $file == "" } {
    fail "$command $arguments has no file and line"
    continue
  }
  lassign [reason_of $file $line] reason paragraph
  set kind [string map {set_ {} _ { }} $command]

  # arguments
  set from {}
  set to {}
  set unparsed {}
  set has_from 0
  set has_to 0
  for { set index 0 } { $index < [llength $arguments] } { incr index } {
    set argument [lindex $arguments $index]
    switch -- $argument {
      -from {
        set from [lindex $arguments [incr index]]
        set has_from 1
      }
      -to {
        set to [lindex $arguments [incr index]]
        set has_to 1
      }
      -setup - -hold - -rise - -fall - -start - -end - -ignore_clock_latency {
        append kind " $argument"
      }
      default {
        if { [string is double -strict $argument] && $command != "set_false_path" } {
          append kind " $argument"
        } elseif { [string index $argument 0] == "-" } {
          lappend unparsed $argument
          incr index
        } else {
          lappend unparsed "a value of [llength $argument] words"
        }
      }
    }
  }
  if { [llength $unparsed] > 0 } {
    fail "$where: cannot read [join $unparsed {, }]"
    continue
  }
  set types {}
  foreach side {from to} present [list $has_from $has_to] objects [list $from $to] {
    if { !$present } {
      dict set types $side none
      continue
    }
    if { [llength $objects] == 0 } {
      fail "$where: the -$side list matches nothing"
      continue
    }
    set type [lsort -unique [lmap object $objects {
      expr { [sta::is_object $object] ? [sta::object_type $object] : "name" }
    }]]
    if { [llength $type] != 1 || $type ni {Port Pin Instance Clock} } {
      fail "$where: -$side holds [join $type { and }] objects, which this count does not take"
      continue
    }
    dict set types $side $type
  }
  if { [dict size $types] != 2 } {
    continue
  }
  set from_type [dict get $types from]
  set to_type [dict get $types to]
  if { $from_type == "none" || ($from_type == "Clock" && $to_type == "none") } {
    fail "$where: only -from with an object list, or -from clocks with -to, is counted"
    continue
  }

  # endpoints that the -to list admits
  set to_names [dict create]
  if { $to_type in {Pin Port Instance} } {
    foreach object $to {
      dict set to_names [get_full_name $object] 1
    }
  } elseif { $to_type == "Clock" } {
    foreach object $to {
      dict set to_names [get_name $object] 1
    }
  }
  set admit {{endpoint} {
    upvar to_type to_type to_names to_names
    set name [get_full_name $endpoint]
    if { ![dict exists $::timing_endpoints $name] } {
      return 0
    }
    switch -- $to_type {
      none { return 1 }
      Pin - Port { return [dict exists $to_names $name] }
      Instance { return [dict exists $to_names [get_full_name [get_cells -of_objects $endpoint]]] }
      Clock {
        if { [is_port $endpoint] } {
          return -code error "$name is a port under -to clocks"
        }
        foreach clock [clock_names [get_cells -of_objects $endpoint]] {
          if { [dict exists $to_names $clock] } {
            return 1
          }
        }
        return 0
      }
    }
  }}

  # each start object with the endpoints it reaches
  set reached [dict create]
  if { $from_type == "Clock" && $to_type ni {Port Pin} } {
    fail "$where: -from clocks is counted only with -to ports or pins"
    continue
  }
  if { $from_type == "Clock" } {
    set from_clocks [lmap clock $from { get_name $clock }]
    foreach endpoint $to {
      foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
        if { [is_port $start] } {
          continue
        }
        set instance [get_cells -of_objects $start]
        foreach clock [clock_names $instance] {
          if { $clock in $from_clocks } {
            dict lappend reached [get_full_name $instance] $endpoint
            break
          }
        }
      }
    }
  } else {
    foreach object $from {
      set name [get_full_name $object]
      if { $from_type == "Instance" } {
        set pins [get_pins -of_objects $object -filter "direction == output"]
      } else {
        set pins $object
      }
      dict set reached $name {}
      if { [llength $pins] == 0 } {
        continue
      }
      if { [catch {
        foreach endpoint [get_fanout -from $pins -endpoints_only -flat] {
          if { [apply $admit $endpoint] } {
            dict lappend reached $name $endpoint
          }
        }
      } message] } {
        fail "$where: $message"
      }
    }
  }

  set covered [dict create]
  dict for {start endpoints} $reached {
    foreach endpoint $endpoints {
      dict set covered [get_full_name $endpoint] $endpoint
    }
  }
  if { [dict size $covered] == 0 } {
    fail "$where: $kind covers no endpoint"
    continue
  }
  set starts {}
  dict for {start endpoints} $reached {
    if { [llength $endpoints] > 0 } {
      lappend starts $start
    }
  }

  # what reaches wider than the written reason
  set notes {}
  set internal {}
  set clock_of [dict create]
  foreach name [dict keys $covered] {
    set endpoint [dict get $covered $name]
    if { [is_port $endpoint] } {
      set instance ""
      set end_clocks {}
    } else {
      set instance [get_cells -of_objects $endpoint]
      set end_clocks [clock_names $instance]
    }
    dict set clock_of $name $end_clocks
    # A path that case analysis blocks at a gate ends there, on an internal endpoint of the
    # exception. Such ends reach no register and are counted apart.
    if { $instance != "" && [llength [get_pins -quiet -of_objects $instance -filter "is_clock"]] == 0 } {
      lappend internal $name
    } elseif { [string match "*first register*" $paragraph] && ($instance == "" || ![is_flip_flop $instance]) } {
      dict lappend notes "not a register" $name
    }
    if { [string match "*first flip-flop*" $paragraph] && $from_type == "Port"
         && !($instance != "" && [dict exists $first_flops [get_full_name $instance]] && [pin_kind $endpoint] == "SCD") } {
      dict lappend notes "not a chain's first scan input" $name
    }
  }
  set start_clocks [dict create]
  foreach start $starts {
    if { $from_type in {Instance Clock} } {
      set instance [get_cells $start]
      dict set start_clocks $start [clock_names $instance]
      if { ![is_flip_flop $instance] } {
        dict lappend notes "start is not a register" $start
      }
      if { [string match "*last flip-flop*" $paragraph] && $to_type == "Port" && ![dict exists $last_flops $start] } {
        dict lappend notes "start is not a chain's last flip-flop" $start
      }
    } else {
      dict set start_clocks $start {}
    }
  }
  set pairs_in_one_clock {}
  dict for {start endpoints} $reached {
    foreach endpoint $endpoints {
      set name [get_full_name $endpoint]
      set shared {}
      foreach clock [dict get $start_clocks $start] {
        if { $clock in [dict get $clock_of $name] } {
          lappend shared $clock
        }
      }
      if { [llength $shared] > 0 } {
        lappend pairs_in_one_clock $name
      }
      lappend listed [join [list $mode $where $kind $name [join [dict get $start_clocks $start] ,] \
        [join [dict get $clock_of $name] ,]] \t]
    }
  }
  set pairs_in_one_clock [lsort -unique $pairs_in_one_clock]
  set inside {}
  if { [llength $internal] > 0 } {
    lappend inside "[llength $internal] internal ends blocked by case analysis"
  }
  set idle [expr { [dict size $reached] - [llength $starts] }]
  if { $idle > 0 } {
    lappend inside "$idle matched starts reach no endpoint"
  }
  if { [llength $pairs_in_one_clock] > 0 } {
    set clocks [lsort -unique [concat {*}[lmap name $pairs_in_one_clock { dict get $clock_of $name }]]]
    lappend inside "[llength $pairs_in_one_clock] inside one clock ([join $clocks {, }])"
    # Shift clocks every register on scan_clk. shift.sdc keeps the crossings there because their
    # functional data pins are deselected, which the shift proof checks on the netlist.
    if { $mode != "shift" } {
      dict set notes "start and end in one clock" $pairs_in_one_clock
    }
  }
  if { $reason == "" } {
    dict set notes "no written reason" {}
  }

  # start ports one by one, bus bits together
  if { $from_type == "Port" } {
    set by_port [dict create]
    dict for {start endpoints} $reached {
      regsub {\[[0-9]+\]$} $start {*} port
      dict lappend by_port $port {*}$endpoints
    }
    set lines {}
    dict for {start endpoints} $by_port {
      set kinds [dict create]
      foreach endpoint $endpoints {
        dict incr kinds [pin_kind $endpoint]
      }
      set kinds [lmap {pin count} $kinds { expr { "$count $pin" } }]
      lappend lines "$start: [llength $endpoints] ([join [lrange [lsort -decreasing -integer -index 0 $kinds] 0 3] {, }][expr { [llength $kinds] > 4 ? ", [expr { [llength $kinds] - 4 }] more pins" : "" }])"
    }
    set start_text $lines
  } else {
    set start_text [summary_groups $starts]
  }
  set named_ends [lmap name [dict keys $covered] { expr { $name in $internal ? [continue] : $name } }]
  set end_text [summary_groups $named_ends]
  if { [llength $internal] > 0 } {
    lappend end_text "gates that case analysis blocks: [llength $internal]"
  }
  foreach name [dict keys $covered] {
    dict set excepted $name 1
  }

  puts "$mode $where $kind, [dict size $covered] endpoints[expr { $inside == {} ? "" : ", [join $inside {, }]" }]"
  puts "  reason: [short_reason $reason]"
  foreach text $start_text {
    puts "  from $text"
  }
  foreach text $end_text {
    puts "  to $text"
  }
  dict for {note names} $notes {
    incr flags
    puts "  FLAG $note: [llength $names][expr { [llength $names] > 0 ? ", [join [lrange [summary_groups $names] 0 3] {; }]" : "" }]"
  }
  lappend rows [list $where $kind [short_reason $reason] [dict size $covered] $start_text $end_text $inside \
    [lmap {note names} $notes { expr { [llength $names] > 0 ? "FLAG $note ([llength $names])" : "FLAG $note" } }]]
}

# table for the run record
proc cell { text } {
  regsub -all {_(?=\W|$)} [string map {* \\* | \\| ` \\`} $text] {\\_} text
  return $text
}

proc literal_line { text } {
  if { [regexp {^(\S+): (.*)$} $text -> name rest] } {
    return "``$name`` $rest"
  }
  return [cell $text]
}
set out [open [file join $fragments $mode.rst] w]
puts $out "[string totitle $mode] mode: [llength $rows] exceptions, [dict size $excepted] of $timed timed endpoints excepted."
puts $out ""
puts $out ".. list-table::"
puts $out "   :header-rows: 1"
puts $out ""
puts $out "   * - exception\n     - kind\n     - reason\n     - endpoints\n     - from, to\n     - remarks"
foreach row $rows {
  lassign $row where kind reason count start_text end_text inside notes
  puts $out "   * - $where\n     - ``[string map {{max delay} set_max_delay {min delay} set_min_delay {false path} set_false_path {multicycle path} set_multicycle_path} $kind]``\n     - [cell $reason]\n     - $count"
  set first 1
  foreach text [concat [lmap text $start_text { expr { "from [literal_line $text]" } }] \
      [lmap text $end_text { expr { "to [literal_line $text]" } }]] {
    puts $out [expr { $first ? "     - | $text" : "       | $text" }]
    set first 0
  }
  set remarks [concat $inside $notes]
  puts $out "     - [expr { [llength $remarks] == 0 ? "none" : [cell [join $remarks {; }]] }]"
}
puts $out ""
close $out
set out [open [file join $fragments $mode.tsv] w]
foreach line $listed {
  puts $out $line
}
close $out

puts "$mode done: [llength $rows] exceptions, [dict size $excepted] of $timed timed endpoints excepted, $failures failures, $flags flags"
