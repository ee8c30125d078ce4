# SUPPLY NETS
# The SRAM array supply has no rail of its own here, so VDDARRAY! joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps stay 4 um wide, under the width at which the kit's wide-metal spacing rule applies.
# Metal5 straps run parallel to the Metal1 rails, so they sit midway between two rails, where
# they leave room for the via stacks from the rails up to TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.8 -pitch 75.6 -offset 20.79
set core [[ord::get_db_block] getCoreArea]
set core_width [expr {[$core dx] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set top_pitch 91.2
set top_offset [expr {fmod($core_width / 2 - $top_pitch / 4, $top_pitch)}]
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch $top_pitch -offset $top_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRIDS
# Each SRAM has its supply pins upright on Metal4: VDD! for 47 um from the pin edge, VDDARRAY!
# over the far 166 um and VSS! over the whole height. Metal5 straps cross the VDD! strip
# closely and the array strip sparsely, which leaves tracks over the macros for east-west routes.
define_pdn_grid -name sram_pins_down -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -orient R0 \
    -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram_pins_down -layer Metal5 -width 2.0 -pitch 11.0 -offset 3.0 -number_of_straps 4
add_pdn_stripe -grid sram_pins_down -layer Metal5 -width 2.0 -pitch 24.0 -offset 60.0 -number_of_straps 7
add_pdn_connect -grid sram_pins_down -layers {Metal4 Metal5}
add_pdn_connect -grid sram_pins_down -layers {Metal5 TopMetal1}

define_pdn_grid -name sram_pins_up -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -orient MX \
    -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram_pins_up -layer Metal5 -width 2.0 -pitch 11.0 -offset 176.0 -number_of_straps 4
add_pdn_stripe -grid sram_pins_up -layer Metal5 -width 2.0 -pitch 24.0 -offset 6.0 -number_of_straps 7
add_pdn_connect -grid sram_pins_up -layers {Metal4 Metal5}
add_pdn_connect -grid sram_pins_up -layers {Metal5 TopMetal1}
