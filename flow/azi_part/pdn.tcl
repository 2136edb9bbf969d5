# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# TopMetal1 straps are the partition's supply pins, so the top reaches them
# from its TopMetal2 straps with vias alone.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.28 -pitch 50.4 -offset 12.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# line bank grid
# The banks take their supplies on upright Metal4 pins. Metal5 straps cross
# them and rise to the TopMetal1 straps above.
define_pdn_grid -name banks -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE -halo 2
add_pdn_stripe -grid banks -layer Metal5 -width 2.2 -pitch 19.6 -offset 6.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen
