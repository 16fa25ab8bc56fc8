# stitch the scan flip-flops into sixteen chains by location, one clock domain each

set block [ord::get_db_block]
set chain_count 16
set strip_height 100.0

proc clock_root { iterm } {
  # walk back through buffers, inverters and clock gates to the cell that starts the tree
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net == "NULL" } {
      return unconnected
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
        break
      }
    }
    if { $driver == "NULL" } {
      foreach bterm [$net getBTerms] {
        return port:[$bterm getName]
      }
      return undriven
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [regexp {^sg13g2_s?lgcp_} $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^sg13g2_mux2_} $master] } {
      return mux:[string map {\\ {}} [$inst getName]]
    } else {
      return [string map {\\ {}} [$inst getName]]
    }
  }
  return loop
}

proc clock_domain { root } {
  if { [string match u_clock_smp.* $root] } {
    return clk_smp
  }
  if { [string match u_clock_link.* $root] } {
    return clk_link
  }
  if { [string match mux:* $root] } {
    return hclk
  }
  return $root
}

# scan flip-flops by domain
set domains [dict create]
set domain_of_net [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "sg13g2_sdfrbp_1" } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set key [expr { $clock_net == "NULL" ? "none" : [$clock_net getId] }]
  if { ![dict exists $domain_of_net $key] } {
    dict set domain_of_net $key [clock_domain [clock_root [$inst findITerm CLK]]]
  }
  set domain [dict get $domain_of_net $key]
  dict lappend domains $domain $inst
}
dict for {domain flops} $domains {
  puts "scan_stitch: $domain [llength $flops] flip-flops"
}
foreach domain [dict keys $domains] {
  if { $domain ni {clk_smp clk_link hclk} } {
    error "scan_stitch: flip-flops on an unknown clock root $domain"
  }
}

# chains per domain in proportion to its flip-flops, largest remainders first
set total 0
dict for {domain flops} $domains {
  incr total [llength $flops]
}
set shares {}
set given 0
dict for {domain flops} $domains {
  set exact [expr { double($chain_count) * [llength $flops] / $total }]
  set whole [expr { max(1, int($exact)) }]
  dict set chains_of $domain $whole
  incr given $whole
  lappend shares [list $domain [expr { $exact - $whole }]]
}
foreach entry [lsort -real -decreasing -index 1 $shares] {
  if { $given >= $chain_count } {
    break
  }
  dict incr chains_of [lindex $entry 0]
  incr given
}
if { $given != $chain_count } {
  error "scan_stitch: $given chains for $chain_count scan ports"
}

proc net_of { iterm name } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# serpentine order over horizontal strips, cut into equal chains
set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set test_mode_net [port_net test_mode]
set strip [expr { round($strip_height * [$block getDbUnitsPerMicron]) }]
set map_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $map_file "chain\tdomain\tposition\tinstance"
set chain 0
foreach domain [lsort [dict keys $domains]] {
  set placed {}
  foreach inst [dict get $domains $domain] {
    lassign [$inst getLocation] x y
    set row [expr { $y / $strip }]
    set key [expr { $row % 2 == 0 ? $x : -$x }]
    lappend placed [list $row $key $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $placed]] { lindex $entry 2 }]

  # A synchronizer stage may feed only its next stage, so the later stages of each synchronizer
  # follow its earliest scanned stage in pipeline order, and its scan path joins the same flip-flops.
  set stages [dict create]
  foreach inst $ordered {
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
  set chained {}
  set linked [dict create]
  foreach inst $ordered {
    if { [dict exists $later [$inst getId]] } {
      continue
    }
    lappend chained $inst
    if { [dict exists $follow [$inst getId]] } {
      set group [concat [list $inst] [dict get $follow [$inst getId]]]
      lappend chained {*}[lrange $group 1 end]
      foreach member [lrange $group 0 end-1] {
        dict set linked [$member getId] 1
      }
    }
  }
  set ordered $chained
  set count [dict get $chains_of $domain]
  set length [llength $ordered]
  # no chain ends inside a synchronizer, so a cut moves past its last stage
  set first 0
  for { set part 0 } { $part < $count } { incr part } {
    set last [expr { ($part + 1) * $length / $count - 1 }]
    while { $last < $length - 1 && [dict exists $linked [[lindex $ordered $last] getId]] } {
      incr last
    }
    set members [lrange $ordered $first $last]
    set first [expr { $last + 1 }]

    [[lindex $members 0] findITerm SCD] connect [port_net scan_in\[$chain\]]
    set position 0
    set previous NULL
    foreach inst $members {
      if { $previous != "NULL" } {
        [$inst findITerm SCD] connect [net_of [$previous findITerm Q] scan_q_[$previous getId]]
      }
      puts $map_file "$chain\t$domain\t$position\t[string map {\\ {}} [$inst getName]]"
      set previous $inst
      incr position
    }

    # scan_out is held low outside test mode
    set out_bterm [$block findBTerm scan_out\[$chain\]]
    set old_net [$out_bterm getNet]
    if { $old_net != "NULL" } {
      $out_bterm disconnect
      if { [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1 } {
        set tie [[lindex [$old_net getITerms] 0] getInst]
        if { [string match sg13g2_tie* [[$tie getMaster] getName]] } {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old_net
      }
    }
    set out_net [odb::dbNet_create $block scan_out_$chain]
    $out_bterm connect $out_net
    set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain]
    [$gate findITerm A] connect $test_mode_net
    [$gate findITerm B] connect [net_of [$previous findITerm Q] scan_q_[$previous getId]]
    set gated_net [odb::dbNet_create $block scan_out_gated_$chain]
    [$gate findITerm X] connect $gated_net
    lassign [$previous getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    # the port gets a buffer of its own, as every switching port does
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm X] connect $out_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    puts "scan_stitch: chain $chain $domain [llength $members] flip-flops"
    incr chain
  }
}
close $map_file
# the trees sized by load stitch the chains again after the tree, from this placed order
file copy -force $::env(RESULTS_DIR)/scan_chains.tsv $::env(RESULTS_DIR)/scan_chains_placed.tsv

# drop nets left without a driver or loads after moving the scan outputs
foreach net [$block getNets] {
  if { [$net getSigType] == "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}
global_connect
