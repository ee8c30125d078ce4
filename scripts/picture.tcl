set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
if {[info exists ::env(SRAM_MACRO)]} {
    set sram $::env(SRAM_MACRO)
}
read_lef $kit/sg13g2_sram/lef/$sram.lef
read_def $::env(PICTURE_DEF)

set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
save_image -width $width $::env(PICTURE_PNG)
