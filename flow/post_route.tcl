# mend the last setup misses on the routed design, then hold the route to its checks
source [file join [file dirname [info script]] eco.tcl]
source [file join [file dirname [info script]] route_checks.tcl]
