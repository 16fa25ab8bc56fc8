# cells added since the fences were drawn join the fence they stand in, so legalization keeps them there
set block [ord::get_db_block]
set fences {}
foreach region [$block getRegions] {
  foreach boundary [$region getBoundaries] {
    lappend fences [list $region [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]]
  }
}
set adopted 0
foreach inst [$block getInsts] {
  if { [$inst isBlock] || [$inst getRegion] != "NULL" } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  foreach fence $fences {
    lassign $fence region x0 y0 x1 y1
    if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
      $region addInst $inst
      incr adopted
      break
    }
  }
}
puts "detail_place: $adopted cells joined the fence they stand in"

# each clock controller stands at its clock pin, so that its tree starts there
foreach {prefix port} {u_clock_smp clk_smp u_clock_link clk_link u_clock_hclk hclk} {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" } {
    error "detail_place: no port $port"
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set inset [expr { 15 * [$block getDbUnitsPerMicron] }]
  set x [expr { min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset) }]
  set y [expr { min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset) }]
  # A controller whose pin lies inside a fence joins that fence, since the legalizer would otherwise
  # push it out of every fence, to the middle of the core, and root the tree there.
  set home NULL
  foreach fence $fences {
    lassign $fence region x0 y0 x1 y1
    if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
      set home $region
      break
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if { [string match "$prefix.*" [$inst getName]] } {
      $inst setLocation $x $y
      if { $home != "NULL" && [$inst getRegion] == "NULL" } {
        $home addInst $inst
      }
      incr moved
    }
  }
  puts "detail_place: $moved cells of $prefix moved to its clock pin"
  if { $moved == 0 } {
    error "detail_place: no cells found for $prefix"
  }
}

# Each adc output's register and port buffer stand under its pin. The placer drew channel 0's
# trigger register 147 um west of its pin toward its other loads, the longest adc output path.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  if { ![string match adc_* [$bterm getName]] || [$bterm getIoType] != "OUTPUT" } {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set y [$core yMin]
  set driver [[$bterm getNet] getFirstOutput]
  while { $driver != "NULL" } {
    set inst [$driver getInst]
    $inst setLocation $x $y
    incr moved
    if { [[$inst getMaster] isSequential] } {
      break
    }
    set input [$inst findITerm A]
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      error "detail_place: [$bterm getName] is driven through [$inst getName], which has no input A"
    }
    set driver [[$input getNet] getFirstOutput]
  }
  if { $driver == "NULL" } {
    error "detail_place: no register drives [$bterm getName]"
  }
}
puts "detail_place: $moved cells of the adc outputs moved under their pins"
