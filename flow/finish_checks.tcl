# every cell on both supplies, the grid joined, macros legal
global_connect

set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      if { $unconnected < 20 } {
        puts "finish_checks: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      }
      incr unconnected
    }
  }
}
if { $unconnected > 0 } {
  error "finish_checks: $unconnected supply pins unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

source [file join [file dirname [info script]] macro_checks.tcl]
