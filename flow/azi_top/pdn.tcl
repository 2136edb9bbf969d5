# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# TopMetal2 straps run the full width and end in the supply pins on the west
# and east edges. TopMetal1 straps feed the strip's rows and stop at the
# partitions, whose own TopMetal1 straps take their place there.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.28 -pitch 50.4 -offset 12.6
# Straps under 2.5 um stay clear of the kit's wide-metal spacing rule (TM2.bR),
# which the router does not know, so signal wires beside them keep their
# normal spacing. The drop stays far below its share at this width.
add_pdn_stripe -grid core -layer TopMetal2 -width 2.4 -pitch 48.0 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions
# Vias alone join the top's TopMetal2 straps to the partitions' TopMetal1
# supply pins.
define_pdn_grid -name partitions -macro -cells {azi_part} -voltage_domains CORE -halo 0
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# SRAMs
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE -halo 2
add_pdn_stripe -grid srams -layer Metal5 -width 2.2 -pitch 19.6 -offset 6.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen
