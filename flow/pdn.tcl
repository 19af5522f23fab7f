# Power grid

read_db $::env(BUILD_DIR)/2_floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring on the top metals
# The ring sits in the 40 um between the core and the pad cells. It joins the pad
# ring's own vdd and vss rails at every pad, and those rails carry the current from
# the eight core supply pads around the die. Its two lines are wider than 5 um and run
# the whole side, so the kit's recommended rule TM2.bR asks 5 um between them; at 13 um
# each they fill 4 + 13 + 5 + 13 = 35 um of the gap, as the earlier 14 + 3 + 14 did,
# and keep 5 um to the pad cells.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 13.0 -spacings 5.0 \
  -core_offsets 4.0 -connect_to_pads

# Cell rails and top metal mesh
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid
# The macros' VDD!, VDDARRAY! and VSS! pins run upright on Metal4, so Metal5
# straps cross them and reach up to the TopMetal1 mesh.
define_pdn_grid -macro -name sram -grid_over_boundary \
  -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 15.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check that every supply reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(BUILD_DIR)/3_pdn.odb
