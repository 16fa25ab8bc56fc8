proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

set handoff_dir [setting HANDOFF_DIR build/handoff]
set def_file [setting DEF build/flow/final.def]
# each corner is timed with the parasitics of its own hand-off view, as its model was written
proc spef_file { corner } {
  return [setting SPEF_[string toupper $corner] $::handoff_dir/event_builder_$corner.spef]
}
set slew [setting ARC_SLEW 0.15]
set threads [setting THREADS 4]
set residual_limit 0.020

set script [file normalize [info script]]
set constraints [file join [file dirname [file dirname $script]] constraints]
set corners {slow fast}

# arc, kind, clock, port or bus
set arcs {
  {{clk_link to link_data[0]} output clk_link {link_data[0]}}
  {{clk_link to link_data, worst bit} output clk_link link_data}
  {{adc_sample[0] setup to clk_smp} setup clk_smp {adc_sample[0]}}
  {{adc_sample setup to clk_smp, worst bit} setup clk_smp adc_sample}
  {{hclk to ahb_hrdata, worst bit} output hclk ahb_hrdata}
}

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

proc inputs { corners } {
  set files [concat [list $::def_file [file join $::constraints func.sdc] \
    [file join $::constraints ports.sdc]] $::lef_files]
  foreach corner $corners {
    lappend files [spef_file $corner] $::handoff_dir/event_builder_$corner.lib
    set files [concat $files [dict get $::liberty_files $corner]]
  }
  return $files
}

proc unreadable { files } {
  set missing 0
  foreach file $files {
    if { ![file readable $file] } {
      puts "cannot read $file"
      incr missing
    }
  }
  return $missing
}

# load on each output from the port constraints
proc sdc_load { port } {
  set load ""
  set file [open [file join $::constraints ports.sdc]]
  foreach line [split [read $file] "\n"] {
    if { ![regexp {^\s*set_load\s+(\S+)\s+\[(.*)\]\s*$} $line -> value objects] } {
      continue
    }
    if { $objects == "all_outputs" } {
      set load $value
    } elseif { [regexp {^get_ports\s+\{?([^\}]*)\}?$} $objects -> patterns] } {
      foreach pattern $patterns {
        if { [string match $pattern $port] } {
          set load $value
        }
      }
    }
  }
  close $file
  return $load
}

# The corners run in processes of their own, because the hand-off models were written with one
# corner's Liberty loaded at a time and the block is timed the same way.
if { ![info exists ::env(MODEL_ARCS_CORNER)] } {
  set started [clock seconds]
  set missing [unreadable [inputs $corners]]
  if { $missing > 0 } {
    puts "model_arcs: FAIL ($missing unreadable inputs)"
    exit 2
  }

  proc collect { corner pipe } {
    if { [gets $pipe line] >= 0 } {
      lappend ::output($corner) $line
      return
    }
    if { ![eof $pipe] } {
      return
    }
    fconfigure $pipe -blocking 1
    set ::status($corner) [catch { close $pipe }]
    incr ::running -1
  }

  set child_threads [expr { max(1, $threads / [llength $corners]) }]
  set running 0
  foreach corner $corners {
    set ::env(MODEL_ARCS_CORNER) $corner
    set output($corner) {}
    set pipe [open |[list [info nameofexecutable] -exit -no_init -threads $child_threads $script 2>@1] r]
    fconfigure $pipe -blocking 0
    fileevent $pipe readable [list collect $corner $pipe]
    incr running
  }
  unset ::env(MODEL_ARCS_CORNER)
  while { $running > 0 } {
    vwait running
  }

  # rows of each corner, by arc
  set failed 0
  array set rows {}
  foreach corner $corners {
    set found 0
    foreach line $output($corner) {
      set fields [split $line "\t"]
      if { [lindex $fields 0] == "row" } {
        set rows([lindex $fields 1],$corner) [lrange $fields 2 end]
        incr found
      } elseif { [regexp {^model_arcs |^\[ERROR|^Error} $line] } {
        puts $line
      }
    }
    if { $status($corner) || $found != [llength $arcs] } {
      puts "$corner: the comparison did not finish, its last lines follow"
      foreach line [lrange $output($corner) end-15 end] {
        puts "  $line"
      }
      incr failed
    }
  }
  if { $failed > 0 } {
    puts "model_arcs: FAIL ($failed of [llength $corners] corners did not finish)"
    exit 1
  }

  proc list_table { title rows } {
    puts ""
    puts $title
    puts ""
    puts ".. list-table::"
    puts "   :header-rows: 1"
    puts ""
    puts "   * - arc"
    foreach heading {corner {model (ns)} {block (ns)} {difference (ns)}} {
      puts "     - $heading"
    }
    foreach row $rows {
      lassign $row label corner model block
      puts "   * - $label"
      puts "     - $corner"
      puts [format "     - %.3f" $model]
      puts [format "     - %.3f" $block]
      set difference [format %+.3f [expr { $model - $block }]]
      if { $difference in {+0.000 -0.000} } {
        set difference 0.000
      }
      puts "     - $difference"
    }
  }

  set timed_rows {}
  set nominal_rows {}
  set residuals 0
  foreach arc $arcs {
    set label [lindex $arc 0]
    foreach corner $corners {
      lassign $rows($label,$corner) model block nominal bit
      lappend timed_rows [list $label$bit $corner $model $block]
      lappend nominal_rows [list $label$bit $corner $model $nominal]
      if { abs($model - $nominal) > $residual_limit } {
        incr residuals
      }
    }
  }
  set loads [lsort -unique [lmap arc $arcs {
    lassign $arc label kind clock bus
    if { $kind != "output" } continue
    sdc_load [expr { [string match {*\]} $bus] ? $bus : "$bus\[0\]" }]
  }]]
  list_table [format "Input slew %.3f ns at every port, output load %s pF from set_load in ports.sdc\
    and the model pin's own capacitance." $slew [join $loads ", "]] $timed_rows

  list_table "Block without clock uncertainty, and without derates on the clock-to-output arcs:" $nominal_rows
  puts ""
  puts "run time [expr { [clock seconds] - $started }] s"
  if { $residuals > 0 } {
    puts [format "model_arcs: FAIL (%d arcs differ by more than %.3f ns as the parent times them)" \
      $residuals $residual_limit]
    exit 1
  }
  puts "model_arcs: PASS"
  exit 0
}

set corner $::env(MODEL_ARCS_CORNER)
set problems 0

proc problem { message } {
  incr ::problems
  puts "model_arcs $::corner: $message"
}

if { [unreadable [inputs [list $corner]]] > 0 } {
  puts "model_arcs $corner: inputs missing"
  exit 2
}

# model tables

set model_file $handoff_dir/event_builder_$corner.lib
set file [open $model_file]
set liberty [read $file]
close $file

proc group_body { text start } {
  set open [string first "\{" $text $start]
  set depth 0
  set position $open
  while { [regexp -start $position -indices {[{}]} $text match] } {
    set position [lindex $match 0]
    if { [string index $text $position] == "\{" } {
      incr depth
    } else {
      incr depth -1
      if { $depth == 0 } {
        return [string range $text [expr { $open + 1 }] [expr { $position - 1 }]]
      }
    }
    incr position
  }
  error "unbalanced group at character $start of $::model_file"
}

proc numbers { text } {
  return [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $text]
}

set templates [dict create]
foreach {match name body} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{([^\}]*)\}} $liberty] {
  set template [dict create]
  foreach key {variable_1 variable_2} {
    if { [regexp "$key\\s*:\\s*(\\w+)" $body -> value] } {
      dict set template $key $value
    }
  }
  foreach key {index_1 index_2} {
    if { [regexp "$key\\s*\\(\\s*\"(\[^\"\]*)\"" $body -> value] } {
      dict set template $key [numbers $value]
    }
  }
  dict set templates $name $template
}

proc segment { axis value } {
  set last [expr { [llength $axis] - 1 }]
  if { $last == 0 } {
    return {0 0 0.0}
  }
  set low 0
  while { $low < $last - 1 && $value > [lindex $axis [expr { $low + 1 }]] } {
    incr low
  }
  set x0 [lindex $axis $low]
  set x1 [lindex $axis [expr { $low + 1 }]]
  return [list $low [expr { $low + 1 }] [expr { ($value - $x0) / double($x1 - $x0) }]]
}

# Bilinear between the nearest entries, and linear past the edges of the table, as the timer does.
proc lookup { table point } {
  lassign $table template index_1 index_2 values
  set names [dict create]
  foreach key {variable_1 variable_2} {
    if { [dict exists $template $key] } {
      set variable [dict get $template $key]
      if { ![dict exists $point $variable] } {
        error "no value for the table axis $variable"
      }
      dict set names $key [dict get $point $variable]
    }
  }
  if { ![dict exists $names variable_1] } {
    return [lindex $values 0]
  }
  lassign [segment $index_1 [dict get $names variable_1]] row0 row1 u
  if { ![dict exists $names variable_2] } {
    set y0 [lindex $values $row0]
    set y1 [lindex $values $row1]
    return [expr { $y0 + $u * ($y1 - $y0) }]
  }
  lassign [segment $index_2 [dict get $names variable_2]] column0 column1 v
  set columns [llength $index_2]
  set y00 [lindex $values [expr { $row0 * $columns + $column0 }]]
  set y01 [lindex $values [expr { $row0 * $columns + $column1 }]]
  set y10 [lindex $values [expr { $row1 * $columns + $column0 }]]
  set y11 [lindex $values [expr { $row1 * $columns + $column1 }]]
  return [expr { (1 - $u) * (1 - $v) * $y00 + (1 - $u) * $v * $y01 + $u * (1 - $v) * $y10 + $u * $v * $y11 }]
}

proc table { body kind } {
  if { ![regexp -indices "(?:^|\\s)$kind\\s*\\((\\w+)\\)\\s*\\\{" $body match name_range] } {
    return ""
  }
  set name [string range $body {*}$name_range]
  set content [group_body $body [lindex $match 0]]
  set template [expr { [dict exists $::templates $name] ? [dict get $::templates $name] : [dict create] }]
  if { $name != "scalar" && [dict size $template] == 0 } {
    error "$kind uses the template $name, which $::model_file does not define"
  }
  foreach key {index_1 index_2} {
    set $key [expr { [dict exists $template $key] ? [dict get $template $key] : {} }]
    if { [regexp "$key\\s*\\(\\s*\"(\[^\"\]*)\"" $content -> value] } {
      set $key [numbers $value]
    }
  }
  if { ![regexp {values\s*\((.*)\)} $content -> values] } {
    error "$kind has no values"
  }
  return [list $template $index_1 $index_2 [numbers $values]]
}

# Early times stand in the groups with an sdf_cond, so the late figure is read from the others.
proc model_figure { pin clock timing_type point } {
  set start [string first "pin(\"$pin\")" $::liberty]
  if { $start < 0 } {
    error "the model has no pin $pin"
  }
  set body [group_body $::liberty $start]
  set figures {}
  set position 0
  while { [regexp -start $position -indices {timing\s*\(\s*\)\s*\{} $body match] } {
    set group [group_body $body [lindex $match 0]]
    set position [expr { [lindex $match 1] + [string length $group] }]
    if { ![regexp {related_pin\s*:\s*"?([^";]+)"?\s*;} $group -> related]
         || ![regexp {timing_type\s*:\s*(\w+)} $group -> type]
         || $related != $clock || $type != $timing_type || [regexp {sdf_cond} $group] } {
      continue
    }
    foreach kind [expr { $timing_type == "rising_edge" ? {cell_rise cell_fall} : {rise_constraint fall_constraint} }] {
      set values [table $group $kind]
      if { $values == "" } {
        continue
      }
      # the parent counts the pin's own capacitance into the net
      if { $timing_type == "rising_edge" } {
        set edge [string range $kind 5 end]
        if { ![regexp "${edge}_capacitance\\s*:\\s*(\[0-9.eE+-\]+)" $body -> capacitance] } {
          set capacitance 0.0
          regexp {(?:^|\s)capacitance\s*:\s*([0-9.eE+-]+)} $body -> capacitance
        }
        dict set point total_output_net_capacitance [expr { [dict get $point load] + $capacitance }]
      }
      lappend figures [lookup $values $point]
    }
  }
  if { [llength $figures] == 0 } {
    error "the model has no late $timing_type arc from $clock at $pin"
  }
  return [tcl::mathfunc::max {*}$figures]
}

# block

foreach file $lef_files {
  read_lef $file
}
foreach file [dict get $liberty_files $corner] {
  read_liberty $file
}
read_def $def_file

# constraints as the hand-off views read them, with the stated slew at every port
set ::timing_view 1
set ::clock_tree_built 1
read_sdc [file join $constraints func.sdc]
set_input_transition $slew [all_inputs]
read_spef [spef_file $corner]

# A SPEF of another layout still loads, with warnings, but leaves nets partly annotated.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [string trim [sta::redirect_string_end]]
if { ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial] || $partial > 0 } {
  puts "model_arcs $corner: [spef_file $corner] is not the extraction of $def_file ([lindex [split $annotation "\n"] end])"
  exit 1
}

proc block_figure { kind clock port } {
  if { $kind == "output" } {
    set paths [find_timing_paths -path_delay max -from [get_clocks $clock] -to [get_ports $port]]
  } else {
    set paths [find_timing_paths -path_delay max -from [get_ports $port] -to [get_clocks $clock]]
  }
  set path [lindex $paths 0]
  if { $path == "" } {
    error "the block has no path from $clock to $port"
  }
  foreach end {startpoint_clock endpoint_clock} {
    set name [get_full_name [get_property $path $end]]
    if { $name != $clock } {
      error "the worst path at $port has the $end $name, not $clock"
    }
  }
  if { $kind == "output" } {
    return [get_property $path arrival]
  }

  # time by which the data must be at the port ahead of the capture edge at the clock port
  set input_delay [get_property [lindex [get_property $path points] 0] arrival]
  set period [get_property [get_clocks $clock] period]
  return [expr { $period - $input_delay - [get_property $path slack] }]
}

proc bits { bus } {
  set pattern [expr { [string match {*\]} $bus] ? $bus : "$bus\[*\]" }]
  return [lsort -dictionary [lmap port [get_ports -quiet $pattern] { get_full_name $port }]]
}

set point [dict create input_net_transition $slew related_pin_transition $slew \
  constrained_pin_transition $slew]
set results [dict create]
foreach arc $arcs {
  lassign $arc label kind clock bus
  set timing_type [expr { $kind == "output" ? "rising_edge" : "setup_rising" }]
  if { [catch {
    set names [bits $bus]
    if { [llength $names] == 0 } {
      error "the block has no port $bus"
    }
    set model_values {}
    set block_values {}
    foreach name $names {
      if { $kind == "output" } {
        set load [sdc_load $name]
        if { $load == "" } {
          error "ports.sdc sets no load on $name"
        }
        dict set point load $load
      }
      lappend model_values [model_figure $name $clock $timing_type $point]
      lappend block_values [block_figure $kind $clock $name]
    }
    dict set results $label [list $names $model_values $block_values]
  } message] } {
    problem "$label: $message"
  }
}
if { $problems > 0 } {
  exit 1
}

# The parent times the model with its own clock uncertainty on every check and its own derates on
# the model's delay arcs, while the setup values already hold the block's derates. The block is
# timed again the same way, so that what is left over is the model's own error.
proc time_again { kind } {
  foreach arc $::arcs {
    lassign $arc label arc_kind clock bus
    if { $arc_kind == $kind } {
      set names [lindex [dict get $::results $label] 0]
      dict set ::comparable $label [lmap name $names { block_figure $kind $clock $name }]
    }
  }
}

set comparable [dict create]
set_clock_uncertainty -setup 0.0 [all_clocks]
time_again setup
unset_timing_derate
time_again output

foreach arc $arcs {
  set label [lindex $arc 0]
  lassign [dict get $results $label] names model_values block_values
  set worst_model [lsearch -real -exact $model_values [tcl::mathfunc::max {*}$model_values]]
  set worst_block [lsearch -real -exact $block_values [tcl::mathfunc::max {*}$block_values]]
  set bit ""
  if { [llength $names] > 1 } {
    set model_bit [regsub {.*(\[[0-9]+\])$} [lindex $names $worst_model] {\1}]
    set block_bit [regsub {.*(\[[0-9]+\])$} [lindex $names $worst_block] {\1}]
    set bit [expr { $model_bit == $block_bit ? " $model_bit" : " (model $model_bit, block $block_bit)" }]
  }
  puts [join [list row $label [lindex $model_values $worst_model] [lindex $block_values $worst_block] \
    [tcl::mathfunc::max {*}[dict get $comparable $label]] $bit] "\t"]
}
