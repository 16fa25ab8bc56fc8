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
