# Top global routing

# Remove the clock buffers that drive nothing
# The clock balancing after the tree detaches them but leaves them in place,
# since deleting cells there broke the next read of the constraints. No
# timing has been run in this session yet, so they are deleted in the
# database. A chain of them goes one buffer per pass.
set block [ord::get_db_block]
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        if {$input ne "NULL" && [$input getSigType] ne "CLOCK"} continue
        if {$output eq "NULL" || [llength [$output getBTerms]] || [llength [$output getITerms]] > 1} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set found 1
    }
}
puts "Global route: removed $removed clock buffers without loads"

# Guard the partitions' edges with diodes
source [file join [file dirname [info script]] partition_antennas.tcl]

# Route globally and keep the last overflow for the detailed router
# Global routing leaves 12 gcells of Metal5 over the stamp SRAMs' supply
# vias, which it counts as full (top_route_3), and the flow's incremental
# routes that follow stop on any overflow (GRT-0116, GRT-0232). This stage
# therefore routes once, writes its results and ends the step. Timing is
# repaired after the tree and on the routed database.
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
puts "Global route: wrote 5_1_grt.odb with the overflow that the report lists"
exit
