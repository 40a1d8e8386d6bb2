# Top power grid

# Connect every supply pin
# The SRAMs' periphery (VDD!) and array (VDDARRAY!) both take VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Ring the core on TopMetal1 and TopMetal2, and strap the spine on both
# The ring is 10 um wide, so its parallel TopMetal2 sides keep 5 um apart
# (TM2.bR). The straps stay at 4 um, below the rule's 5 um width.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 -core_offsets 4.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 20.0 -extend_to_core_ring
# Strap the rows along the west and east core edges, which hold the port
# buffers, with a TopMetal1 pair in each strip (TVR_EDGE_ROWS wide), since
# the spine's straps do not reach them. Offsets give a strap's centre: each
# pair (VSS, then VDD, 1.8 um wide and 1.8 um apart) starts 0.36 um inside
# the core at the west and ends 0.72 um inside it at the east, at least
# 3.9 um from the partitions, nearer to which the grid cut a strap away.
if {[info exists ::env(TVR_EDGE_ROWS)] && $::env(TVR_EDGE_ROWS) ne ""} {
    set block [ord::get_db_block]
    set core_width [ord::dbu_to_microns [[$block getCoreArea] dx]]
    add_pdn_stripe -grid core -layer TopMetal1 -width 1.8 -spacing 1.8 -offset 1.26 \
        -pitch [expr {$core_width - 6.48}] -number_of_straps 2 -starts_with GROUND -extend_to_core_ring
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join the partitions' TopMetal1 supply pins from the TopMetal2 straps above
define_pdn_grid -name partition -macro -cells tvr_part -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Cross the stamp SRAMs' supply pins with TopMetal1 straps
# Upright, their Metal4 supply pins run east to west, so TopMetal1 straps
# across the pins join them to the TopMetal2 straps above.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_64x64_c2_bm_bist -voltage_domains CORE
add_pdn_stripe -grid sram -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}
