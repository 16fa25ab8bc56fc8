# Estimates and extraction follow the kit's extraction rules. The platform's RC script sets the cut
# layers' resistance to a tenth of the technology LEF's (2 ohm a Via1 to Via4 cut, for 20), and
# extraction takes a via's resistance from the database, so the flow read routed nets 2.1 to 3.3
# times below the sign-off, which extracts with the LEF's values. The cuts are set back to those.
set_extraction_rules_file $::env(RCX_RULES)

foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  set_layer_rc -via $layer -resistance [expr { $ohms / 1000.0 }]
}

