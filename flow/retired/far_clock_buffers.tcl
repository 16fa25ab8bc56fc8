# Part of the routed-design ECO of release 1.6 (flow/eco.tcl at commit ed27b93), where it ran after
# the port branches were sized. Since gate parts are split by spread at any size, no register of
# the current layout lies more than 500 um from its leaf (run c17-5), so it no longer runs.
# The gate trees split their registers by place, and a part can hold one register far from the
# rest: a shadow register 1,009 um from its leaf buffer had a clock slew of 184 ps at the typical
# corner against 150 ps (run signoff-r21), where the next farthest, at 441 um, met it. A register
# over 500 um from its leaf takes a buffer of its own beside it.
set far_distance [expr { 500 * [$block getDbUnitsPerMicron] }]
set far_pins {}
set ::eco_far_count 0
foreach inst [$block getInsts] {
  if { ![regexp {^clkbuf_} [$inst getName]] } {
    continue
  }
  lassign [$inst getLocation] driver_x driver_y
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    set load [$iterm getInst]
    if { [$iterm isOutputSignal] || ![[$load getMaster] isSequential] } {
      continue
    }
    lassign [$load getLocation] x y
    if { abs($x - $driver_x) + abs($y - $driver_y) > $far_distance } {
      lappend far_pins [list [$load getName]/[[$iterm getMTerm] getName] $x $y]
    }
  }
}
foreach entry $far_pins {
  lassign $entry pin x y
  set net [get_nets -of_objects [get_pins $pin]]
  unset_dont_touch $net
  set name clkbuf_far_[incr ::eco_far_count]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pin] -buffer_name $name -net_name ${name}_net \
    -location [list [expr { $x / double([$block getDbUnitsPerMicron]) }] [expr { $y / double([$block getDbUnitsPerMicron]) }]]
  set_dont_touch $net
  lappend ::eco_resized $name
  puts "eco: $pin has a clock buffer of its own, $name"
}
