# macros inside the core, on the grid, unrotated, fixed and clear of each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [$inst isBlock] } {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    puts "macro_checks: $name lies outside the core"
    incr illegal
  }
  if { $x % 5 != 0 || $y % 5 != 0 } {
    puts "macro_checks: $name is off the manufacturing grid"
    incr illegal
  }
  if { [$inst getOrient] ni {R0 MX} } {
    puts "macro_checks: $name is [$inst getOrient]; the supply bars must stay upright"
    incr illegal
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    puts "macro_checks: $name is not fixed ([$inst getPlacementStatus])"
    incr illegal
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$other getId] > [$inst getId] && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      puts "macro_checks: $name overlaps [$other getName]"
      incr illegal
    }
  }
}
if { $illegal > 0 } {
  error "macro_checks: $illegal illegal macro placement(s)"
}
puts "macro_checks: [llength $macros] macros legal"
