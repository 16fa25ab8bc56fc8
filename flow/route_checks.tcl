# the router must leave no violation and no open net
set violations [detailed_route_num_drvs]
puts "route_checks: $violations violations after detailed routing"
if { $violations > 0 } {
  error "route_checks: detailed routing left $violations violations, see 5_route_drc.rpt"
}

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] == "NULL" } {
    if { $unrouted < 20 } {
      puts "route_checks: [$net getName] has no wire"
    }
    incr unrouted
  }
}
if { $unrouted > 0 } {
  error "route_checks: $unrouted nets unrouted"
}
