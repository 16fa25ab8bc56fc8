# hand-off views from the final database: abstract, timing model per corner, netlist and parasitics
lassign $argv database out corner
read_db $database
file mkdir $out
write_abstract_lef $out/event_builder.lef
write_verilog $out/event_builder.v
read_sdc constraints/func.sdc
extract_parasitics
write_spef $out/event_builder_$corner.spef
write_timing_model -corner $corner $out/event_builder_$corner.lib
