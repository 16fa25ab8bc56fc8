set output [expr { [info exists ::env(GEOMETRY_TSV)] ? $::env(GEOMETRY_TSV) : "build/parasitics/geometry.tsv" }]
if { [info exists ::env(GEOMETRY_ODB)] && $::env(GEOMETRY_ODB) ne "" } {
  set layout $::env(GEOMETRY_ODB)
} elseif { [info exists ::env(GEOMETRY_DEF)] && $::env(GEOMETRY_DEF) ne "" } {
  set layout $::env(GEOMETRY_DEF)
} else {
  set layout build/flow/final.def
}
if { ![file readable $layout] } {
  puts "net_geometry: FAIL, cannot read $layout"
  exit 2
}

# layout
if { [file extension $layout] eq ".odb" } {
  read_db $layout
} else {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram_lefs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $sram_lefs/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
  read_lef $sram_lefs/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
  read_def $layout
}
set block [ord::get_db_block]
if { $block eq "NULL" } {
  puts "net_geometry: FAIL, $layout holds no block"
  exit 2
}
set units [$block getDbUnitsPerMicron]
set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set cut_layers {Cont Via1 Via2 Via3 Via4 TopVia1 TopVia2}

proc plain { name } {
  return [string map {\\ {}} $name]
}

# cut layer of each via, looked up once
set via_cut [dict create]
proc cut_of { via } {
  set name [$via getName]
  if { ![dict exists $::via_cut $name] } {
    set cut [[$via getBottomLayer] getUpperLayer]
    dict set ::via_cut $name [$cut getName]
  }
  return [dict get $::via_cut $name]
}

# register and latch clock pins, and the inputs through which a clock reaches a net
proc clock_pin { iterm } {
  set pin [[$iterm getMTerm] getName]
  set master [[$iterm getInst] getMaster]
  if { [$master isBlock] } {
    return [string match *CLK $pin]
  }
  if { $pin eq "CLK" } {
    return 1
  }
  return [expr { [string match sg13g2_dl* [$master getName]] && $pin in {GATE GATE_N} }]
}

proc clock_inputs { inst } {
  set master [$inst getMaster]
  set name [$master getName]
  if { [string match *lgcp* $name] } {
    return [list [$inst findITerm CLK]]
  }
  if { [$master isBlock] || [$inst findITerm CLK] ne "NULL" || [string match sg13g2_dl* $name] } {
    return {}
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "S" } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc tied { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

set nets {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  lappend nets $net
}

# clock nets: back from the clock pins through buffers, gates and muxes, leaving out tied pins
set clock [dict create]
set pending {}
foreach net $nets {
  if { [tied $net] } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [clock_pin $iterm] } {
      dict set clock [$net getName] 1
      lappend pending $net
      break
    }
  }
}
while { [llength $pending] > 0 } {
  set net [lindex $pending end]
  set pending [lreplace $pending end end]
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    foreach input [clock_inputs [$iterm getInst]] {
      set source [$input getNet]
      if { $source ne "NULL" && ![dict exists $clock [$source getName]] } {
        dict set clock [$source getName] 1
        lappend pending $source
      }
    }
  }
}

# wire length per layer and vias per cut layer
set rows {}
set decoder [odb::dbWireDecoder]
set routed 0
foreach net $nets {
  set name [$net getName]
  set length [dict create]
  set vias [dict create]
  foreach layer $routing_layers {
    dict set length $layer 0
  }
  foreach layer $cut_layers {
    dict set vias $layer 0
  }
  set wide 0
  set rule [$net getNonDefaultRule]
  if { $rule ne "NULL" } {
    set wide 1
    set rule [$rule getName]
  } else {
    set rule -
  }

  set wire [$net getWire]
  if { $wire ne "NULL" } {
    incr routed
    $decoder begin $wire
    set previous {}
    while { 1 } {
      set op [$decoder next]
      if { $op == $odb::dbWireDecoder_END_DECODE } {
        break
      }
      if { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
        set point [$decoder getPoint]
        if { $previous ne {} } {
          set layer [[$decoder getLayer] getName]
          set step [expr { abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1]) }]
          dict incr length $layer $step
        }
        set previous $point
      } elseif { $op == $odb::dbWireDecoder_TECH_VIA } {
        dict incr vias [cut_of [$decoder getTechVia]]
      } elseif { $op == $odb::dbWireDecoder_VIA } {
        dict incr vias [cut_of [$decoder getVia]]
      } elseif { $op == $odb::dbWireDecoder_RULE } {
        set wide 1
      } elseif { $op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                            $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE] } {
        set previous {}
      }
    }
  }

  set hold 0
  foreach iterm [$net getITerms] {
    if { [string match hold* [[$iterm getInst] getName]] } {
      set hold 1
      break
    }
  }
  if { [dict size $length] != [llength $routing_layers] || [dict size $vias] != [llength $cut_layers] } {
    puts "net_geometry: FAIL, $name has a wire or via outside the layers [concat $routing_layers $cut_layers]"
    exit 1
  }
  set total 0
  set row {}
  foreach layer $routing_layers {
    set microns [expr { double([dict get $length $layer]) / $units }]
    set total [expr { $total + $microns }]
    lappend row [format %.3f $microns]
  }
  foreach layer $cut_layers {
    lappend row [dict get $vias $layer]
  }
  lappend rows [join [concat [list [plain $name] [dict exists $clock $name] $hold $rule $wide [format %.3f $total]] $row] "\t"]
}

if { $routed == 0 } {
  puts "net_geometry: FAIL, no routed net in $layout"
  exit 1
}
file mkdir [file dirname $output]
set file [open $output.part w]
puts $file [join [concat net clock hold rule wide length $routing_layers $cut_layers] "\t"]
puts $file [join [lsort $rows] "\n"]
close $file
file rename -force $output.part $output
puts [format "net_geometry: %d nets, %d routed, %d clock nets, written to %s" \
  [llength $nets] $routed [dict size $clock] $output]
