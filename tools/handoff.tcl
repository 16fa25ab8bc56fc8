# hand-off views from the final database, one corner a session: with both corners loaded, the fast
# model would take the slow corner's clock-to-output delays
set database $::env(HANDOFF_DATABASE)
set spef $::env(HANDOFF_SPEF)
set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)

set libraries [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C _slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C _fast_1p32V_m55C}]
lassign [dict get $libraries $corner] cells suffix
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cells.lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$sram$suffix.lib
}
read_db $database
file mkdir $out

# the views carry no input driver, since the parent level times its own
set ::timing_view 1
set ::clock_tree_built 1
# read from the handed-off copy, so that a file missing there stops the session
read_sdc $out/func.sdc
read_spef $spef
report_checks -path_delay max -format end -group_path_count 1
write_timing_model -library_name event_builder_$corner $out/event_builder_$corner.lib

if { $corner == "slow" } {
  write_abstract_lef $out/event_builder.lef
  write_verilog $out/event_builder.v
}
