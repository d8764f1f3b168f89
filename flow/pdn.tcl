# supply nets
# The memories' array supply VDDARRAY! joins VDD. There is one voltage domain.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# The TopMetal1 straps are the block's supply pins. TopMetal2 is left to the
# chip, whose straps cross these and feed them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -spacing 69.0 -pitch 150.0 -offset 30.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# memories
# Their supply bars run north-south on Metal4 in every orientation used, so
# horizontal Metal5 straps cross and join every bar and carry it up to TopMetal1.
define_pdn_grid -name sram -macro -voltage_domains CORE -grid_over_boundary \
  -cells {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
