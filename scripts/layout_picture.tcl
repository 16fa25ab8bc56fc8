set flow_build [expr { [info exists ::env(PICTURE_FLOW_DIR)] ? $::env(PICTURE_FLOW_DIR) : "build/flow" }]
set def_file [expr { [info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$flow_build/final.def" }]
set picture [expr { [info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "doc/layout.png" }]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lefs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_lefs/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $sram_lefs/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $def_file

# signal routing and macros; the supply grid on the upper layers would hide them
set hidden {}
foreach layer {Metal5 TopMetal1 TopMetal2 Via4 TopVia1 TopVia2} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 900 {*}$hidden $picture
