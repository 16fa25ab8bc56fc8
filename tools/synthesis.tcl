lassign $argv channels threads out
set sources [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $threads

# slow corner, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Scan flip-flops are swapped in by the layout flow, and clock gates come only from the RTL. Latches,
# delay cells, tri-state drivers, pads and the cells that the platform bars stay out too.
set_dont_use -quiet {sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill* sg13g2_decap* sg13g2_IOPad*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

read_rtl -top event_builder -parameter CHANNELS=$channels {*}$sources

# every register of the RTL stays, under its own name and polarity, for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc constraints/flow.sdc

# clock gates, clock muxes and clock ors of the wrappers
set_dont_touch [get_cells *.u_cell]

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 40 > $out/paths.txt
report_checks -path_count 200 -format end > $out/endpoints.txt
write_netlist $out/event_builder.v
