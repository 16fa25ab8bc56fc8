# Scan chains stitched again by clock group, once the trees are built. Each chain keeps its domain
# and each domain its number of chains. A domain's flip-flops are ordered group by group: through
# one local tree before the next, and inside a tree by arrival, in bands of band_width at the slow
# corner walked one way, each band in serpentine order by location. Each step along a chain then
# meets at most the skew of two neighbouring bands. Each tree is walked from its late end down or
# from its early end up, whichever lets the register that leaves the previous tree be clocked no
# earlier than the one that enters this tree, at both corners. The chains are then cut to equal
# lengths. Sourced after the trees are balanced, with the procedures of clock_loads.tcl.
set band_width 0.04
set ::strip_height 100.0
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# A later run of this stage starts again from the placed chains, whose order the netlist still has.
set chains_file $::env(RESULTS_DIR)/scan_chains.tsv
set handle [open $::env(RESULTS_DIR)/scan_chains_placed.tsv r]
gets $handle header
set chain_domain [dict create]
set chain_input [dict create]
set flops_of [dict create]
while { [gets $handle line] >= 0 } {
  lassign [split $line \t] chain domain position name
  dict set chain_domain $chain $domain
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "scan_restitch: no flip-flop $name of chain $chain"
  }
  dict lappend flops_of $domain $inst
  # the net from scan_in, through the port's buffer, that feeds each chain
  if { $position == 0 } {
    dict set chain_input $chain [[$inst findITerm SCD] getNet]
  }
}
close $handle

# each chain's input must still come from its scan_in port, else the map and the netlist disagree
dict for {chain net} $chain_input {
  set source $net
  for { set depth 0 } { $depth < 8 && [llength [$source getBTerms]] == 0 } { incr depth } {
    set driver ""
    foreach iterm [$source getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]] } {
      break
    }
    set source [[$driver findITerm A] getNet]
  }
  set ports [lmap bterm [$source getBTerms] { $bterm getName }]
  if { "scan_in\[$chain\]" ni $ports } {
    error "scan_restitch: chain $chain's first flip-flop is not fed from scan_in\[$chain\]"
  }
}

proc centre_um { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::units }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::units }]]
}

proc serpentine { items } {
  # items: {x y payload}, in horizontal strips, alternate strips walked back
  set keyed {}
  foreach item $items {
    lassign $item x y payload
    set row [expr { int($y / $::strip_height) }]
    lappend keyed [list $row [expr { $row % 2 == 0 ? $x : -$x }] $payload]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]
}

# A synchronizer stage may feed only its next stage: the later stages follow the earliest scanned
# stage, wherever their own clock leaves lie.
proc synchronizer_units { flops } {
  set stages [dict create]
  foreach inst $flops {
    if { [regexp {^(.*)\.stage\[([0-9]+)\](\[[0-9]+\])?\$} [string map {\\ {}} [$inst getName]] -> prefix stage bit] } {
      dict lappend stages "$prefix$bit" [list $stage $inst]
    }
  }
  set follow [dict create]
  set later [dict create]
  dict for {key entries} $stages {
    set entries [lsort -integer -index 0 $entries]
    dict set follow [[lindex $entries 0 1] getId] [lmap entry [lrange $entries 1 end] { lindex $entry 1 }]
    foreach entry [lrange $entries 1 end] {
      dict set later [[lindex $entry 1] getId] 1
    }
  }
  return [list $follow $later]
}

set tree_clock {clk_smp clk_smp clk_link clk_link hclk hclk}
set order_of [dict create]
set crossings 0
set crossing_misses 0
foreach domain [lsort [dict keys $flops_of]] {
  set clock [dict get $tree_clock $domain]
  set flops [dict get $flops_of $domain]
  lassign [synchronizer_units $flops] follow later

  # leaves of this domain, with their arrivals at both corners and their flip-flops
  set leaf_flops [dict create]
  set leaf_group [dict create]
  foreach inst $flops {
    if { [dict exists $later [$inst getId]] } {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set group [group_of $net]
    if { $group == "" } {
      set group $domain
    }
    dict lappend leaf_flops [$net getName] $inst
    dict set leaf_group [$net getName] $group
  }
  set group_leaves [dict create]
  set leaf_time [dict create]
  dict for {net members} $leaf_flops {
    set pin [get_pins [[lindex $members 0] getName]/CLK]
    set slow [clock_arrival $pin $clock slow]
    set fast [clock_arrival $pin $clock fast]
    if { $slow == "" || $fast == "" } {
      error "scan_restitch: no $clock arrival at [get_full_name $pin]"
    }
    dict set leaf_time $net [list $slow $fast]
    dict lappend group_leaves [dict get $leaf_group $net] $net
  }

  # each group's bands, late end first
  set group_order [dict create]
  set group_span [dict create]
  dict for {group nets} $group_leaves {
    set slows [lmap net $nets { lindex [dict get $leaf_time $net] 0 }]
    set fasts [lmap net $nets { lindex [dict get $leaf_time $net] 1 }]
    set top [tcl::mathfunc::max {*}$slows]
    set bands [dict create]
    foreach net $nets {
      set band [expr { int(($top - [lindex [dict get $leaf_time $net] 0]) / $band_width) }]
      dict lappend bands $band $net
    }
    set walk {}
    foreach band [lsort -integer [dict keys $bands]] {
      set items {}
      foreach net [dict get $bands $band] {
        foreach inst [dict get $leaf_flops $net] {
          lappend items [list {*}[centre_um $inst] $inst]
        }
      }
      lappend walk {*}[serpentine $items]
    }
    dict set group_order $group $walk
    # the earliest and latest register at each corner, and where the walk's two ends lie
    dict set group_span $group [list [tcl::mathfunc::min {*}$slows] [tcl::mathfunc::max {*}$slows] \
      [tcl::mathfunc::min {*}$fasts] [tcl::mathfunc::max {*}$fasts]]
  }

  # Trees in sequence. The exit of a tree walked down is its earliest register, of one walked up its
  # latest. The next tree is the nearest one that can be entered at or before the exit at both
  # corners; failing that, the one that misses by least.
  set remaining [dict keys $group_order]
  set exit_slow 1e9
  set exit_fast 1e9
  set exit_xy {}
  set ordered {}
  while { [llength $remaining] > 0 } {
    set best ""
    foreach group $remaining {
      lassign [dict get $group_span $group] slow_min slow_max fast_min fast_max
      set walk [dict get $group_order $group]
      foreach {direction entry_slow entry_fast first} [list down $slow_max $fast_max [lindex $walk 0] \
          up $slow_min $fast_min [lindex $walk end]] {
        set miss [expr { max(0.0, $entry_slow - $exit_slow, $entry_fast - $exit_fast) }]
        if { $exit_xy == "" } {
          set distance 0
        } else {
          lassign [centre_um $first] x y
          set distance [expr { abs($x - [lindex $exit_xy 0]) + abs($y - [lindex $exit_xy 1]) }]
        }
        set key [list [expr { $miss > 0.0 ? 1 : 0 }] [expr { $miss > 0.0 ? $miss : $distance }]]
        if { $best == "" || [lindex $key 0] < [lindex $best 0 0] ||
             ([lindex $key 0] == [lindex $best 0 0] && [lindex $key 1] < [lindex $best 0 1]) } {
          set best [list $key $group $direction $miss]
        }
      }
    }
    lassign $best key group direction miss
    set walk [dict get $group_order $group]
    if { $direction == "up" } {
      set walk [lreverse $walk]
    }
    if { [llength $ordered] > 0 } {
      incr crossings
      if { $miss > 0.0 } {
        incr crossing_misses
        puts [format "scan_restitch: %s enters %s %.3f ns after the previous tree's exit" $domain $group $miss]
      }
    }
    lappend ordered {*}$walk
    lassign [dict get $group_span $group] slow_min slow_max fast_min fast_max
    if { $direction == "down" } {
      set exit_slow $slow_min
      set exit_fast $fast_min
    } else {
      set exit_slow $slow_max
      set exit_fast $fast_max
    }
    set exit_xy [centre_um [lindex $walk end]]
    set remaining [lsearch -all -inline -not -exact $remaining $group]
    puts "scan_restitch: $domain tree $group walked $direction, [llength $walk] entries"
  }

  # synchronizer stages after their first stage
  set chained {}
  set linked [dict create]
  foreach inst $ordered {
    lappend chained $inst
    if { [dict exists $follow [$inst getId]] } {
      set group [concat [list $inst] [dict get $follow [$inst getId]]]
      lappend chained {*}[lrange $group 1 end]
      foreach member [lrange $group 0 end-1] {
        dict set linked [$member getId] 1
      }
    }
  }
  if { [llength $chained] != [llength $flops] } {
    error "scan_restitch: $domain ordered [llength $chained] of [llength $flops] flip-flops"
  }
  dict set order_of $domain [list $chained $linked]
}
puts "scan_restitch: $crossings crossings between trees, $crossing_misses entered after the exit"

# the old scan connections come off: scan inputs, and the scan-out gates' inputs
dict for {domain flops} $flops_of {
  foreach inst $flops {
    [$inst findITerm SCD] disconnect
  }
}
foreach inst [$block getInsts] {
  if { [regexp {^scan_out_gate_[0-9]+$} [$inst getName]] } {
    [$inst findITerm B] disconnect
  }
}

proc net_of { iterm name } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# chains cut to equal lengths in each domain, none ending inside a synchronizer
set map_file [open $chains_file w]
puts $map_file "chain\tdomain\tposition\tinstance"
set chains_by_domain [dict create]
dict for {chain domain} $chain_domain {
  dict lappend chains_by_domain $domain $chain
}
dict for {domain chains} $chains_by_domain {
  lassign [dict get $order_of $domain] ordered linked
  set chains [lsort -integer $chains]
  set count [llength $chains]
  set length [llength $ordered]
  set first 0
  for { set part 0 } { $part < $count } { incr part } {
    set chain [lindex $chains $part]
    set last [expr { ($part + 1) * $length / $count - 1 }]
    while { $last < $length - 1 && [dict exists $linked [[lindex $ordered $last] getId]] } {
      incr last
    }
    set members [lrange $ordered $first $last]
    set first [expr { $last + 1 }]
    set in_net [dict get $chain_input $chain]
    if { $in_net == "NULL" } {
      error "scan_restitch: chain $chain has no scan input net"
    }
    [[lindex $members 0] findITerm SCD] connect $in_net
    set previous NULL
    set position 0
    foreach inst $members {
      if { $previous != "NULL" } {
        [$inst findITerm SCD] connect [net_of [$previous findITerm Q] scan_q_[$previous getId]]
      }
      puts $map_file "$chain\t$domain\t$position\t[string map {\\ {}} [$inst getName]]"
      set previous $inst
      incr position
    }
    set gate [$block findInst scan_out_gate_$chain]
    if { $gate == "NULL" } {
      error "scan_restitch: no scan_out_gate_$chain"
    }
    [$gate findITerm B] connect [net_of [$previous findITerm Q] scan_q_[$previous getId]]
    puts "scan_restitch: chain $chain $domain [llength $members] flip-flops"
  }
}
close $map_file

# Buffers that the placement repair put on the old scan paths, and Q nets that served the scan
# path alone, are left without loads: they come out, a level at a time.
set removed 0
for { set pass 0 } { $pass < 8 } { incr pass } {
  set idle {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "SIGNAL" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set iterms [$net getITerms]
    if { [llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal] } {
      continue
    }
    lappend idle $net
  }
  if { [llength $idle] == 0 } {
    break
  }
  foreach net $idle {
    set driver [[lindex [$net getITerms] 0] getInst]
    if { [regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]] && ![string match clock* [$driver getName]] } {
      odb::dbInst_destroy $driver
      incr removed
    } else {
      [lindex [$net getITerms] 0] disconnect
    }
    odb::dbNet_destroy $net
  }
}
puts "scan_restitch: $removed buffers of the old scan paths removed"
