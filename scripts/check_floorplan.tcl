set flow_build [expr { [info exists ::env(CHECK_FLOW_DIR)] ? $::env(CHECK_FLOW_DIR) : "build/flow" }]
set def_file [expr { [info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$flow_build/placed.def" }]
set chain_file [expr { [info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "$flow_build/scan_chains.tsv" }]
set config_file flow/config.mk

set core_target 62.0
set core_tolerance 2.0
# A core below the band fails unless the miss is listed among the open targets, whose row is
# printed with the figure.
set pending_file [expr { [info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "tb/pending" }]
set outline_width 3543.06
set outline_height 1771.53
set site_width 0.48
set row_height 3.78
set region_limit 70.0
set macro_spacing 40.0
# The kit's SRAMs draw NWell up to their outline, so two macros closer than the kit's PWell width
# between NWells of different nets (NW.b1, 1.80 um) break its rules inside their layouts.
set macro_clearance 1.80
set chain_count 16
set chain_spread 0.10
set fanout_limit 8
set failures {}

proc fail { message } {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc pass { message } {
  puts "ok: $message"
}

proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc plain { name } {
  return [string map {\\ {}} $name]
}

# flow settings
foreach file [list $config_file $def_file $chain_file] {
  if { ![file readable $file] } {
    puts "FAIL: cannot read $file"
    exit 2
  }
}
set settings [dict create]
set config [open $config_file]
while { [gets $config line] >= 0 } {
  if { [regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $config

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lefs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_lefs/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $sram_lefs/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $def_file

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set die_width [um [$die dx]]
set centre [expr { $die_width / 2 }]
set core_width [expr { $core_right - $core_left }]
set core_height [expr { $core_top - $core_bottom }]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width [um [$die dy]] $core_width $core_height]

# frozen outline: whole sites and rows, 2:1 within a row, and within a site and a row of its size
set sites [expr { $core_width / $site_width }]
set rows [expr { $core_height / $row_height }]
set outline_misses [llength $failures]
if { abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6 } {
  fail [format "core of %.4f sites by %.4f rows is not whole" $sites $rows]
}
if { abs($core_width / 2 - $core_height) > $row_height } {
  fail [format "core %.2f x %.2f um is not 2:1 within a row height" $core_width $core_height]
}
if { abs($core_width - $outline_width) > $site_width || abs($core_height - $outline_height) > $row_height } {
  fail [format "core %.2f x %.2f um is not the frozen outline of %.2f x %.2f um" \
    $core_width $core_height $outline_width $outline_height]
}
if { [llength $failures] == $outline_misses } {
  pass [format "core of %d sites by %d rows, 2:1 within %.2f um, frozen outline %.2f x %.2f um" \
    [expr { round($sites) }] [expr { round($rows) }] [expr { abs($core_width / 2 - $core_height) }] \
    $outline_width $outline_height]
}

# macros
set channel_srams {}
set event_srams {}
set macros {}
foreach inst [$block getInsts] {
  if { ![$inst isBlock] } {
    continue
  }
  lappend macros $inst
  set master [[$inst getMaster] getName]
  if { $master == "RM_IHPSG13_2P_512x32_c2_bm_bist" } {
    if { ![regexp {g_channel\[([0-9]+)\]} [plain [$inst getName]] -> channel] } {
      fail "no channel index in [plain [$inst getName]]"
      continue
    }
    lappend channel_srams [list $channel $inst]
  } elseif { $master == "RM_IHPSG13_1P_512x64_c2_bm_bist" } {
    lappend event_srams $inst
  } else {
    fail "unexpected macro [plain [$inst getName]] ($master)"
  }
}
set channels [llength $channel_srams]
if { $channels == 0 || [llength $event_srams] != 2 } {
  puts "FAIL: found $channels channel SRAMs and [llength $event_srams] event SRAMs"
  exit 1
}
set channel_srams [lsort -integer -index 0 $channel_srams]
set slice_width [expr { ($core_right - $core_left) / $channels }]

foreach entry $channel_srams {
  lassign $entry channel inst
  set expected [expr { $channel % 2 == 0 ? "R0" : "MX" }]
  if { [$inst getOrient] != $expected } {
    fail "channel $channel SRAM is [$inst getOrient], expected $expected"
  }
}
foreach inst $event_srams {
  if { [$inst getOrient] != "R0" } {
    fail "event SRAM [plain [$inst getName]] is [$inst getOrient], expected R0"
  }
  if { [[$inst getBBox] yMax] != [$core yMax] } {
    fail "event SRAM [plain [$inst getName]] is not flush with the north edge of the core"
  }
  if { [um [[$inst getBBox] xMin]] < $centre } {
    fail "event SRAM [plain [$inst getName]] lies west of the centre"
  }
}
foreach inst $macros {
  lassign [$inst getLocation] x y
  if { $x % 5 != 0 || $y % 5 != 0 } {
    fail "[plain [$inst getName]] is off the manufacturing grid"
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "[plain [$inst getName]] is not fixed ([$inst getPlacementStatus])"
  }
}

# stacks above the pair's slices
foreach entry $channel_srams {
  lassign $entry channel inst
  set pair [expr { $channel / 2 }]
  set box [$inst getBBox]
  set left [expr { $core_left + 2 * $pair * $slice_width }]
  if { [um [$box xMin]] < $left || [um [$box xMax]] > $left + 2 * $slice_width } {
    fail "channel $channel SRAM is not above the slices of channels [expr { 2 * $pair }] and [expr { 2 * $pair + 1 }]"
  }
}

# overlaps, clearance between any two, and spacing where pins face each other
proc pin_side { inst } {
  return [expr { [$inst getOrient] == "MX" ? "north" : "south" }]
}
set facing_pairs 0
set closest {}
foreach lower $macros {
  foreach upper $macros {
    if { $lower == $upper } {
      continue
    }
    set a [$lower getBBox]
    set b [$upper getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      fail "[plain [$lower getName]] overlaps [plain [$upper getName]]"
      continue
    }
    set clearance [um [tcl::mathfunc::max [expr { [$b xMin] - [$a xMax] }] [expr { [$a xMin] - [$b xMax] }] \
      [expr { [$b yMin] - [$a yMax] }] [expr { [$a yMin] - [$b yMax] }]]]
    if { $closest eq {} || $clearance < $closest } {
      set closest $clearance
    }
    if { $clearance < $macro_clearance && [$lower getId] < [$upper getId] } {
      fail [format "%s and %s stand %.2f um apart, under %.2f" \
        [plain [$lower getName]] [plain [$upper getName]] $clearance $macro_clearance]
    }
    if { [pin_side $lower] != "north" || [pin_side $upper] != "south" } {
      continue
    }
    if { [$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin] || [$b yMin] < [$a yMax] } {
      continue
    }
    incr facing_pairs
    set gap [um [expr { [$b yMin] - [$a yMax] }]]
    if { $gap < $macro_spacing } {
      fail [format "%s and %s face each other %.2f um apart, under %.0f" \
        [plain [$lower getName]] [plain [$upper getName]] $gap $macro_spacing]
    }
  }
}
pass [format "%d macros: orientations, grid, clearance (closest pair %.2f um apart) and %d facing pairs checked" \
  [llength $macros] $closest $facing_pairs]

# Soft blockages stand only between macros whose pins face each other, or in the row of the channel
# stacks beside them (the gaps and the corners, within 30 um of a stack), where they hold no macro.
set stack_low {}
set stack_high {}
foreach inst $macros {
  if { [[$inst getMaster] getName] == "RM_IHPSG13_2P_512x32_c2_bm_bist" } {
    set box [$inst getBBox]
    lappend stack_low [$box yMin]
    lappend stack_high [$box yMax]
  }
}
set row_low [expr { [tcl::mathfunc::min {*}$stack_low] - round(30.0 * [$block getDbUnitsPerMicron]) }]
set row_high [expr { [tcl::mathfunc::max {*}$stack_high] + round(30.0 * [$block getDbUnitsPerMicron]) }]
set gap_blockages 0
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    continue
  }
  set box [$blockage getBBox]
  set inside 0
  if { [$box yMin] >= $row_low && [$box yMax] <= $row_high } {
    set inside 1
    foreach inst $macros {
      set m [$inst getBBox]
      if { [$box xMin] < [$m xMax] && [$m xMin] < [$box xMax] && [$box yMin] < [$m yMax] && [$m yMin] < [$box yMax] } {
        set inside 0
      }
    }
    incr gap_blockages $inside
  }
  foreach lower $macros {
    foreach upper $macros {
      if { [pin_side $lower] != "north" || [pin_side $upper] != "south" } {
        continue
      }
      set a [$lower getBBox]
      set b [$upper getBBox]
      if { [$box yMin] >= [$a yMax] && [$box yMax] <= [$b yMin]
           && [$box xMin] >= max([$a xMin], [$b xMin]) && [$box xMax] <= min([$a xMax], [$b xMax]) } {
        set inside 1
      }
    }
  }
  if { !$inside } {
    fail [format "soft blockage at (%.1f %.1f) lies outside a spacing between facing macros and the row of stacks" \
      [um [$box xMin]] [um [$box yMin]]]
  }
}
pass "$gap_blockages soft blockages in the row of stacks, none over a macro"

# utilization: cells by their centre, macros by their overlap
set stack_bottom [um [tcl::mathfunc::min {*}[lmap entry $channel_srams { [[lindex $entry 1] getBBox] yMin }]]]
set stack_top [um [tcl::mathfunc::max {*}[lmap entry $channel_srams { [[lindex $entry 1] getBBox] yMax }]]]
set regions [list [list core $core_left $core_bottom $core_right $core_top] \
  [list "channel band" $core_left $core_bottom $core_right $stack_bottom] \
  [list "north band" $core_left $stack_top $core_right $core_top]]
for { set channel 0 } { $channel < $channels } { incr channel } {
  set left [expr { $core_left + $channel * $slice_width }]
  lappend regions [list "channel $channel slice" $left $core_bottom [expr { $left + $slice_width }] $stack_bottom]
}
set cells {}
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$inst isBlock] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]] } {
    continue
  }
  if { [$inst getPlacementStatus] == "NONE" || [$inst getPlacementStatus] == "UNPLACED" } {
    fail "[plain [$inst getName]] is not placed"
    continue
  }
  set box [$inst getBBox]
  lappend cells [list [um [expr { ([$box xMin] + [$box xMax]) / 2 }]] [um [expr { ([$box yMin] + [$box yMax]) / 2 }]] \
    [expr { [um [$master getWidth]] * [um [$master getHeight]] }]]
  incr cell_count
}
set cell_area 0.0
foreach cell $cells {
  set cell_area [expr { $cell_area + [lindex $cell 2] }]
}
puts [format "placed cells: %d, %.0f um2" $cell_count $cell_area]
foreach region $regions {
  lassign $region name x0 y0 x1 y1
  set area 0.0
  foreach cell $cells {
    lassign $cell x y cell_area
    if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
      set area [expr { $area + $cell_area }]
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set dx [expr { min($x1, [um [$box xMax]]) - max($x0, [um [$box xMin]]) }]
    set dy [expr { min($y1, [um [$box yMax]]) - max($y0, [um [$box yMin]]) }]
    if { $dx > 0 && $dy > 0 } {
      set area [expr { $area + $dx * $dy }]
    }
  }
  set utilization [expr { 100.0 * $area / (($x1 - $x0) * ($y1 - $y0)) }]
  set line [format "%-16s utilization %5.1f%%" $name $utilization]
  if { $name == "core" } {
    set line [format "%s after placement and its repair, against the %.0f%% the outline was sized for" $line $core_target]
    if { $utilization > $core_target + $core_tolerance } {
      fail "$line, above the target of $core_target% +- $core_tolerance"
    } elseif { $utilization < $core_target - $core_tolerance } {
      set listed ""
      if { [file readable $pending_file] } {
        set input [open $pending_file r]
        foreach row [split [read $input] "\n"] {
          if { [lindex [split $row] 0] eq "starting_utilization" } {
            set listed $row
          }
        }
        close $input
      }
      if { $listed eq "" } {
        fail "$line, below the target of $core_target% +- $core_tolerance, and no starting_utilization row in $pending_file"
      } else {
        puts "MISS: $line, below the target of $core_target% +- $core_tolerance, listed as open in $pending_file"
        puts "MISS: $listed"
      }
    } else {
      pass $line
    }
  } elseif { $utilization > $region_limit } {
    fail "$line, above $region_limit%"
  } else {
    pass $line
  }
}

# pin sides by prefix
proc pin_edge { bterm } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set bpins [$bterm getBPins]
  if { [llength $bpins] == 0 } {
    return none
  }
  set box [[lindex $bpins 0] getBBox]
  if { [$box yMin] == [$die yMin] } { return south }
  if { [$box yMax] == [$die yMax] } { return north }
  if { [$box xMin] == [$die xMin] } { return west }
  if { [$box xMax] == [$die xMax] } { return east }
  return inside
}
set edges {
  south {adc_* clk_smp}
  east {link_* clk_link rst_link_n}
  north {ahb_* hclk hresetn ts_* rst_smp_n scan_* test_*}
}
set bus_width [dict create]
foreach bterm [$block getBTerms] {
  if { [regexp {^(adc_[a-z_]+)\[([0-9]+)\]$} [$bterm getName] -> bus bit] } {
    dict incr bus_width $bus
  }
}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getName] != "TopMetal2" } {
          fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  incr pin_count
  set edge [pin_edge $bterm]
  set expected none
  dict for {side patterns} $edges {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set expected $side
      }
    }
  }
  if { $expected == "none" } {
    fail "port $name has no side by prefix"
    continue
  }
  if { $edge != $expected } {
    fail "port $name is on the $edge edge, expected $expected"
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if { $layer ni {Metal2 Metal3 Metal4 Metal5} } {
    fail "port $name is on $layer"
  }
  if { [regexp {^(adc_[a-z_]+)\[([0-9]+)\]$} $name -> bus bit] } {
    set channel [expr { $bit / ([dict get $bus_width $bus] / $channels) }]
    set left [expr { $core_left + $channel * $slice_width }]
    if { $x < $left || $x > $left + $slice_width } {
      fail [format "port %s of channel %d at x %.1f lies outside its slice" $name $channel $x]
    }
  }
  if { $name == "clk_smp" && abs($x - $centre) > 0.01 * $die_width } {
    fail [format "clk_smp at x %.1f is not at the centre of the south edge" $x]
  }
  if { [string match ahb_* $name] && $x >= $centre } {
    fail [format "port %s at x %.1f lies east of the centre" $name $x]
  }
}
pass "$pin_count signal ports checked for their edges"

# routing layers
set min_layer [dict get $settings MIN_ROUTING_LAYER]
set max_layer [dict get $settings MAX_ROUTING_LAYER]
if { $min_layer != "Metal1" || $max_layer != "Metal5" } {
  fail "routing layers are $min_layer to $max_layer, expected Metal1 to Metal5"
} else {
  pass "routing layers $min_layer to $max_layer"
}

# clock domain of a flip-flop, traced back through buffers and clock gates
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc clock_domain { inst } {
  set net [[$inst findITerm CLK] getNet]
  if { $net == "NULL" } {
    return unconnected
  }
  set first [$net getId]
  if { [dict exists $::domain_of_net $first] } {
    return [dict get $::domain_of_net $first]
  }
  set domain [trace_clock $net]
  dict set ::domain_of_net $first $domain
  return $domain
}

proc trace_clock { net } {
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      foreach bterm [$net getBTerms] {
        return port:[$bterm getName]
      }
      return undriven
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if { [regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master] } {
      set net [[$source findITerm A] getNet]
    } elseif { [regexp {^sg13g2_s?lgcp_} $master] } {
      set net [[$source findITerm CLK] getNet]
    } else {
      set root [plain [$source getName]]
      if { [string match u_clock_smp.* $root] } { return clk_smp }
      if { [string match u_clock_link.* $root] } { return clk_link }
      if { [regexp {^sg13g2_mux2_} $master] } { return hclk }
      return $root
    }
  }
  return unknown
}

set domain_of_net [dict create]

# the output that reaches a net through buffers and inverters, with the number of inversions
proc trace_back { net } {
  set inversions 0
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      foreach bterm [$net getBTerms] {
        return [list port:[$bterm getName] $inversions]
      }
      return [list undriven $inversions]
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if { [regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} $master kind] } {
      if { [string match *inv* $kind] } {
        incr inversions
      }
      set net [[$source findITerm A] getNet]
      continue
    }
    return [list [plain [$source getName]]/[[$driver getMTerm] getName] $inversions $source]
  }
  return [list unknown $inversions]
}

proc source_q { net } {
  lassign [trace_back $net] pin inversions
  if { $inversions % 2 == 1 } {
    return "$pin inverted"
  }
  return $pin
}

# scan: every flip-flop swapped but the sequencers and first synchronizer stages
set keep_pattern {^(u_clock_smp|u_clock_link)\.|\.stage\[0\](\[[0-9]+\])?(\$.*)?$}
set scan_flops [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [plain [$inst getName]]
  if { [string match sg13g2_sdfrbp_* $master] } {
    dict set scan_flops $name $inst
  } elseif { [string match sg13g2_df* $master] || [string match sg13g2_sdf* $master] } {
    if { ![regexp $keep_pattern $name] } {
      fail "flip-flop $name ($master) is not scanned"
    }
  }
}

# chains from the map, checked against the netlist
set chains [dict create]
set map [open $chain_file]
gets $map header
while { [gets $map line] >= 0 } {
  lassign [split $line \t] chain domain position name
  dict lappend chains $chain [list $position $domain $name]
}
close $map
if { [dict size $chains] != $chain_count } {
  fail "[dict size $chains] chains in the map, expected $chain_count"
}
set chained [dict create]
set lengths [dict create]
dict for {chain members} $chains {
  set members [lsort -integer -index 0 $members]
  set domains {}
  set previous NULL
  foreach member $members {
    lassign $member position mapped_domain name
    if { ![dict exists $scan_flops $name] } {
      fail "chain $chain: $name is not a scan flip-flop of the layout"
      continue
    }
    if { [dict exists $chained $name] } {
      fail "chain $chain: $name is already in chain [dict get $chained $name]"
    }
    dict set chained $name $chain
    set inst [dict get $scan_flops $name]
    set domain [clock_domain $inst]
    if { $domain ni $domains } {
      lappend domains $domain
    }
    set scan_in [source_q [[$inst findITerm SCD] getNet]]
    set expected [expr { $previous == "NULL" ? "port:scan_in\[$chain\]" : "$previous/Q" }]
    if { $scan_in != $expected } {
      fail "chain $chain: $name takes its scan input from $scan_in, expected $expected"
    }
    set previous $name
  }
  if { [llength $domains] != 1 } {
    fail "chain $chain spans the clock domains $domains"
  }
  if { [regexp {\.stage\[0\]} $previous] } {
    fail "chain $chain ends on the synchronizer stage $previous"
  }
  # scan_out is an and of test_mode and the last flip-flop, possibly rebuilt as a nand and an inverter
  set out_net [[$block findBTerm scan_out\[$chain\]] getNet]
  set gate NULL
  if { $out_net != "NULL" } {
    lassign [trace_back $out_net] pin inversions gate
  }
  if { $gate == "NULL" || $gate == "" } {
    fail "chain $chain: scan_out\[$chain\] has no driving gate"
  } else {
    set master [[$gate getMaster] getName]
    set and_like [expr { ([string match sg13g2_and2_* $master] && $inversions % 2 == 0)
                         || ([string match sg13g2_nand2_* $master] && $inversions % 2 == 1) }]
    set inputs [lsort [list [source_q [[$gate findITerm A] getNet]] [source_q [[$gate findITerm B] getNet]]]]
    if { !$and_like || $inputs != [lsort [list port:test_mode $previous/Q]] } {
      fail "chain $chain: scan_out\[$chain\] comes from $master on $inputs"
    }
  }
  dict lappend lengths [lindex $domains 0] [llength $members]
  puts "chain $chain: [lindex $domains 0], [llength $members] flip-flops"
}
if { [dict size $chained] != [dict size $scan_flops] } {
  fail "[dict size $chained] of [dict size $scan_flops] scan flip-flops are in a chain"
}
dict for {domain counts} $lengths {
  set longest [tcl::mathfunc::max {*}$counts]
  set shortest [tcl::mathfunc::min {*}$counts]
  if { $longest - $shortest > $chain_spread * $longest } {
    fail "chains of $domain run from $shortest to $longest flip-flops, over [expr { 100 * $chain_spread }]% apart"
  } else {
    pass "[llength $counts] chains of $domain, $shortest to $longest flip-flops"
  }
}

# scan enable tree, through buffers and inverters
set tree_nets [list [list [[$block findBTerm scan_en] getNet] 0]]
set enable_pins 0
set inverted_pins 0
set gate_pins 0
set widest 0
while { [llength $tree_nets] > 0 } {
  lassign [lindex $tree_nets end] net inversions
  set tree_nets [lrange $tree_nets 0 end-1]
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(buf_|dlygate4sd)} $master] } {
      lappend tree_nets [list [[$inst findITerm X] getNet] $inversions]
    } elseif { [regexp {^sg13g2_inv_} $master] } {
      lappend tree_nets [list [[$inst findITerm Y] getNet] [expr { $inversions + 1 }]]
    } elseif { [[$iterm getMTerm] getName] == "SCE" && [string match sg13g2_sdfrbp_* $master] } {
      if { $inversions % 2 == 0 } {
        incr enable_pins
      } else {
        incr inverted_pins
      }
    } elseif { [string match sg13g2_slgcp_* $master] } {
      incr gate_pins
    }
  }
  set widest [expr { max($widest, $loads) }]
}
if { $enable_pins != [dict size $scan_flops] } {
  fail "scan_en reaches $enable_pins of [dict size $scan_flops] scan enables through its buffers ($inverted_pins inverted)"
} elseif { $widest > $fanout_limit } {
  fail "the scan_en tree has a net with $widest loads, over $fanout_limit"
} else {
  pass "scan_en reaches $enable_pins scan enables and $gate_pins clock gates, at most $widest loads a net"
}

if { [llength $failures] > 0 } {
  puts "check_floorplan: [llength $failures] failure(s) in $def_file"
  exit 1
}
puts "check_floorplan: all checks passed on $def_file"
