# Bank power grid

# Join cell and memory supplies to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, Metal5 straps and TopMetal1 straps, which are the bank's pins. The
# rails and Metal5 both run east-west, so each joins the TopMetal1 straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.0 -pitch 37.8 -offset 1.39
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.16 -offset 12.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Cross the stores' upright Metal4 supply bars with Metal5 straps, joined
# to the TopMetal1 straps above
define_pdn_grid -name stores -macro -cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} \
    -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid stores -layer Metal5 -width 1.0 -pitch 37.8 -offset 1.39
add_pdn_connect -grid stores -layers {Metal4 Metal5}
add_pdn_connect -grid stores -layers {Metal5 TopMetal1}
