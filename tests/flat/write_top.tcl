# Top netlist and estimated parasitics for the dry run

# Read the views and the placed top
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $::env(DRY_PART_LIB)
read_db $::env(DRY_TOP_ODB)

# Estimate the wires from placement
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement -spef_file $::env(DRY_WORK)/tvr_top.spef

# Write the netlist
write_verilog $::env(DRY_WORK)/tvr_top.v
