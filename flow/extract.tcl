# Routed parasitics as the sign-off extracts them: the kit's rules, their first corner, and the
# technology LEF's via resistance. The router's own extraction reads capacitance about 3% higher
# (8% on clock nets) and the clock trunks' double-width wires at half the resistance that the
# sign-off gives them (run parasitics-p0), so the flow runs this in OpenROAD on the routed DEF.
foreach name {EXTRACT_DEF EXTRACT_SPEF EXTRACT_LEFS RCX_RULES} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "extract: $name is not set"
    exit 1
  }
}

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
