run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
part_synthesis_1,before 2c42f37,tvr_part,synth,,,,,,434721,first RTL: 34963 cells without buffers; Farrow lanes 3137 cells each
part_placement_1,before 2c42f37,tvr_part,3_place,-0.197,-1.09,-0.598,,,816136,first RTL on a 1276.8 um core; setup misses in the Horner stages; hold misses at SRAM inputs with ideal clocks
part_synthesis_2,before 2c42f37,tvr_part,synth,,,,,,397192,reworked lanes: 31113 cells without buffers
part_placement_2,before 2c42f37,tvr_part,3_place,0.21,0.00,,,,777002,second RTL on the first core: utilization 47.6% fails the floorplan check
part_ci_supply_1,before 2c42f37,tvr_part,3_place,,,,,,777027,CI fails: 268 supply pins of repair buffers off their nets; global_connect hook added
part_placement_3,before 2c42f37,tvr_part,3_place,0.21,0.00,-0.588,,,777027,core resized to 1240.8 x 1239.8 um; utilization 50.5%; CI and floorplan checks pass
top_placement_1,before 2c42f37,tvr_top,3_place,-2.693,-1337.07,-0.331,,,7191993,39979 cells; misses in the fit lanes' normalize-to-multiplier path; channels of 40.32 um
top_repair_1,before 2c42f37,tvr_top,3_place,-1.57,-863.92,,,,,experiment: repair_timing -setup after detailed placement
top_flat_1,before 2c42f37,tvr_top,3_place,-2.211,-1292.22,-0.592,,,7165287,experiment: flat synthesis
part_synthesis_3,before 2c42f37,tvr_part,synth,,,,,,394629,latest RTL: 30310 cells without buffers; 2752 flops
part_placement_4,before 2c42f37,tvr_part,3_place,0.81,0.00,-0.524,,,774557,latest RTL; worst path SRAM read into the window registers; utilization 50.3%; CI and floorplan checks pass
top_placement_2,before 2c42f37,tvr_top,3_place,-3.363,-1581.86,-0.481,,,7234657,latest RTL (42459 cells); channels 36.96 and 36.54 um; pins placed by script; misses in the fit lanes; CI and floorplan checks pass
sdc_early_part,before 2c42f37,tvr_part,early,,,,,,,signoff --early: sdc 21/21 constrained 19/19 exceptions 3/3 with the port entries; sdc fails without them
sdc_early_top,before 2c42f37,tvr_top,early,,,,,,,signoff --early: sdc 25/25 constrained 19/19 exceptions 3/3 with the port entries
part_route_1,2c42f37,tvr_part,6_final,0.387,0.00,-0.403,0,0,517128,routed with a 0.03 ns hold margin; SRAM write-port hold misses after routing; DRC and LVS clean
part_route_2,dc729d4,tvr_part,6_final,0.377,0.00,-0.213,0,0,545051,0.2 ns hold margin; func hold -0.025 ns; shift-mode crossing hold -0.213 ns; 25 sign-off checks pass
top_placement_2,1af400b,tvr_top,3_place,0.43,0.00,-0.34,,,6781851,pipelined solver on the routed partition's views; setup met at the slow corner; 42546 cells without buffers
top_cts_1,1af400b,tvr_top,4_cts,0.00,0.00,0.27,,,,after the tree and repair with placement parasitics; clk_core insertion 1.57 to 3.89 ns at the top; global route still removing overflow
top_route_1,1af400b,tvr_top,5_1_grt,,,,10286,,,global routing failed: sample-port buffers in the channel corners and corridors of 108 um beside the flat stamp SRAMs
top_grt_test_1,before 19e0f0b,tvr_top,5_1_grt,,,,449,,,trial on the placed database without the tree: upright SRAMs back to back on the axis; port buffers removed
top_grt_test_2,before 19e0f0b,tvr_top,5_1_grt,,,,369,,,as test 1 with Metal5 open over the stamp SRAMs; all overflow over the SRAMs
part_route_3,c074312,tvr_part,6_final,0.627,0.00,0.015,0,0,550530,outline for 52%; test clock and routed hold repair; SIGNOFF PASS (29 checks) on the second whole run; utilization 51.9%
top_route_2,before c074312,tvr_top,5_1_grt,,,,3631,,,SRAMs back to back level with the detector pins; lanes spread over both sides; stopped after 25 extra iterations
top_regions_1,before c074312,tvr_top,3_3_place_gp,,,,,,,lane regions over the spine's height: global placement did not converge (overflow 0.92); stopped
top_regions_2,before c074312,tvr_top,3_3_place_gp,,,,,,,lane regions of 0.72 mm2: lane overflow 0.44 after 2200 iterations; stopped
top_route_3a,before c074312,tvr_top,5_1_grt,,,,1781,,,SRAMs inside the spine with 100 um corridors: lane cells on both sides of each SRAM; stopped
top_route_3_grt,c074312,tvr_top,5_1_grt,,,,12,,,SRAMs against the spine's sides with blockages behind: 12 Metal5 gcells over the SRAMs' supply vias left
top_route_3,d125ec6,tvr_top,6_final,-0.113,-0.118,-0.139,12,0,1023700,SRAMs against the spine's sides; own global routing stage; routed without the repair after global routing and the routed-database repair; sign-off without DRC: size antenna slack clocks electrical open
top_deskew_1,before dcc5c16,tvr_top,4_1_cts,,,,,,,buffer chains in front of each partition's clk_adc pin (13 to 15 cells); every sample input then needed 1.9 ns more hold: 6223 hold buffers and DPL-0036; chains taken out
top_route_4,dcc5c16,tvr_top,6_final,-0.006,,-0.101,0,,,ties beside the stamp SRAMs and Han-Carlson adders: no global-route overflow; one routed-database repair round; sign-off: slack clocks electrical antenna open
top_route_5,230bcff,tvr_top,6_final,0.146,0.00,0.053,0,,,routed-database stage of top_route_4 again with margins; far clock sinks buffered and clk_svo delayed; sign-off: electrical antenna record open
top_route_6,098b929,tvr_top,6_final,0.243,0.00,0.052,0,0,1022900,port buffers on edge rows and reset delay cells; 40%/30% load and slew margins; jumpers before the reroute; two more routed-database rounds on sign-off parasitics (setup margins 0.1 and 0.3 ns); sign-off: SIGNOFF PASS (top_full6); strict antenna deck: 2 gates inside u_stamp_ram0 over 220
clean_1,9525ecd,tvr_part,6_final,0.629,0.00,0.022,0,0,552238,first clean make signoff: SIGNOFF PASS; routed repair at sign-off's corner scales rerouted all nets
clean_1,9525ecd,tvr_top,6_final,-0.121,-0.121,,0,,,first clean make signoff: slack fails one output (scan_out[3]); DRC and LVS not finished at landing; own checks: flat hold -0.065 ns and clk_core skew 0.777 ns
eco_inc_5,a85bb05 working tree,tvr_top,5_4_eco,0.13,0.00,0.07,,11,,incremental routing of the routed repair on a copy of top_route_6 (flow's own view): 2884 nets routed again and 11 router violations left before the net-name fix
clean_2,b0d95dc,tvr_part,6_final,0.16,0.00,0.17,0,0,,second clean make signoff (flow's own view after the routed repair): incremental reroute of 1042 nets with no router violation left; sign-off LVS: 14 opens on rerouted nets; so incremental routing was taken out
eco_guides_1,working tree before 9330cf1,tvr_top,5_4_eco,0.03,0.00,0.04,,0,,routed repair on clean_1's routed top with nets of unchanged pins on their first global route: 59606 of 59756 nets kept it; clean_1's failing output moved 10 ps (160 ps with a new global route); median drift of untouched paths 8.3 ps setup slow (13.6 before)
clean_3,3415ea7,tvr_part,6_final,0.663,0.00,0.139,0,0,556656,third clean make signoff: SIGNOFF FAIL on slew at three u_ram_hi A_DIN pins (0.696 ns against 0.595); slack LVS DRC pass
clean_3,3415ea7,tvr_top,6_final,0.042,0.00,0.025,0,TOP_DRC_COUNT,TOP_AREA,third clean make signoff: every timing item met; clocks fails shift port skew 1.317 ns against 1.2 at u_svo_reset_sync/stage1; slack fails only on clean_1's stale pending row; own check clk_core skew 0.764 ns
part_grt_1,working tree before 9330cf1,tvr_part,5_1_grt,,,,0,,,second slew repair after the global route's hold repair on clean_3's partition: no slew miss seen on the global routes; dropped
part_eco_1,working tree before 9330cf1,tvr_part,6_final,,,,,,,routed repair with slew repair on clean_3's partition: A_DIN slew passes; a diode-only fanout split left both SRAMs' B_ADDR[4] at 0.963 ns (sign-off electrical fails)
part_eco_2,9330cf1,tvr_part,6_final,0.668,0.00,0.146,,,,as part_eco_1 with diode-only fanout nets left out: sign-off electrical 19 of 19 slack 42 of 42 LVS and antenna pass
top_margin_1,working tree of 6d6c5fc,tvr_top,5_1_grt,-0.25,,0.02,0,,,tree repair at 0.3 ns setup margin from clean_3's placement (-0.075 ns after the tree); its target was a flow-only bound and the margin was taken out (f57cce3); its routed repair stopped on a Tcl error in an uncommitted version of the stage
clk_delay_1,working tree of 8b86827,tvr_top,5_4_eco,,,,,,,clock edits of the routed repair on clean_3's routed top: clk_svo root held at 5 cells by its 2.65 ns latest arrival; 18 port registers get 19 cells; u_svo_reset_sync/stage1 1.152 ns from the clk_test mean
flat_hold_1,0c9dfa6,tvr_top,6_final,-0.260,,0.019,,,,flat timing of clean_1 with the platform's cell views and the hand-off port budgets: every hold met (shift fast +0.034); setup -0.260 ns at scan_out[3] as sign-off's miss
top_clock_skew_1,working tree of 6d6c5fc,tvr_top,5_1_grt,-0.28,,0.02,0,,,clk_core groups balanced after the tree on clean_1's placement: estimated skew 0.468 ns after the tree (0.739 without) and 546 hold buffers (802)
flat_clean_3,0c9dfa6,tvr_top,6_final,0.042,,0.008,,,,flat timing of clean_3 with the scripts of 0c9dfa6 and clean_3's hand-off constraints: PASS in both modes at both corners
clk_delay_2,8b86827,tvr_top,5_4_eco,0.01,0.00,0.02,,0,,the committed routed repair end to end on clean_3's routed top: 248 cells changed; 274 nets on a new global route; router 0 violations; antenna clean after 5 rounds; drift of untouched paths median 24.5 ps and largest 327.2 ps (setup slow)
liberty_tables_1,working tree of 0d3bd32,tvr_part,views,,,,,,,liberty check on clean_3's results with input-slew tables and the hand-off constraints: clk_core inputs' setup difference +0.05 to +0.14 ns at slow (-0.08 to +0.54 with scalar views); the interpolation and bad-input tests pass
part_util_1,working tree of d6de2f4,tvr_part,6_final,0.66,,0.05,,0,,hold margin 0.05 ns with 0.2 ns of hold uncertainty at the SRAM clock pins: 703 hold buffers after the tree (2561 in clean_4); utilization 50.4%; sign-off slack and LVS pass; electrical fails at u_ram_hi/u_macro/A_DIN[31] 0.691 ns (rerouted net of a delay cell 47 to 75 fF)
part_util_2,working tree of d6de2f4,tvr_part,6_final,,,,,0,,part_util_1 from the global route with slew and load margins 30% and 40%: 39 nets buffered on the global routes; utilization 50.4%; sign-off slack electrical and LVS pass
clean_4,1a9cfd3,tvr_part,6_final,0.668,0.000,0.146,0,0,556558,make signoff from a clean clone: SIGNOFF PASS (29 checks) and --release SIGNOFF PASS; utilization 52.2% (own check fails)
clean_4,1a9cfd3,tvr_top,6_final,0.592,0.000,0.002,0,,,make signoff from a clean clone: every check that finished passes; LVS stopped at the partition (configuration; GDS written again by the views stage); DRC not finished; flat timing and clock tree own checks pass (clk_core skew 0.459 ns)
liberty_check_2,db6f8cd,tvr_top,6_final,,,,,,,liberty check on clean_4 with its scalar views and the hand-off constraints: slow setup -1.253 to +1.188 and hold -0.234 to +0.343 ns
liberty_check_3,d6de2f4,tvr_top,6_final,,,,,,,liberty check on clean_4 with slew-table views from clean_4's partition: inputs +0.04 to +0.14 ns setup and +0.18 to +0.35 ns hold at slow (derate left out of the views)
liberty_derate_1,working tree of 78fca39,tvr_top,6_final,,,,,,,liberty check on clean_4 with views that carry the derate and the top's clock slew in their input constraints: every clk_core and adc_data input within 31 ps (slow) and 17 ps (fast); 659 and 56 pin checks over 20 ps left on rst_core_n rst_adc_n and outputs
clean_5,b53ebc8,tvr_part,6_final,0.629,0.000,0.043,0,0,526748,make signoff from a clean clone: SIGNOFF PASS (29 checks); utilization 50.4% (own check passes)
clean_5,b53ebc8,tvr_top,6_final,0.161,0.000,0.072,0,0,945630,make signoff from a clean clone: SIGNOFF FAIL on one load item (place17545/X 611.9 fF against 600); 29 checks pass incl. DRC and LVS
capfix_1,f9248d1,tvr_top,6_final,0.148,0.000,0.051,,,,routed repair with driver sizing on a copy of clean_5's top: sign-off electrical and slack pass (--only)
liberty_check_4,b53ebc8,tvr_top,6_final,,,,,,,liberty check on clean_5 with its own views: 1107 (slow) and 182 (fast) pin checks over 20 ps; clk_core inputs -0.041 to +0.044 ns at slow (det_data outputs -0.078 to +0.054)
clean_6,b1736ed,tvr_part,6_final,0.629,0.000,0.043,0,0,526748,release run of release 1.0; make signoff from a clean clone: SIGNOFF PASS (29 checks); results equal clean_5's; --release SIGNOFF PASS (30 checks)
clean_6,b1736ed,tvr_top,6_final,0.104,0.000,0.080,0,0,958711,release run of release 1.0; make signoff from a clean clone: SIGNOFF PASS (30 checks) incl. DRC and LVS; every own check passes (12 of 12)
liberty_check_5,b1736ed,tvr_top,6_final,,,,,,,liberty check on clean_6 with its own views: 721 (slow) and 113 (fast) pin checks over 20 ps; clk_core inputs -0.027 to +0.029 ns at slow
eco_drift_6,b1736ed,tvr_part,6_final,,,,,,,make eco-drift on clean_6: untouched setup paths at slow moved 11.8 ps median and 91.0 ps at most
eco_drift_6,b1736ed,tvr_top,6_final,,,,,,,make eco-drift on clean_6: untouched setup paths at slow moved 14.1 ps median and 170.3 ps at most
pins_1,3766d6e,tvr_part,6_final,0.629,0.000,0.043,0,0,1679071,make signoff of the top's new pins: partition identical to clean_6 stage for stage; SIGNOFF PASS (29 checks)
pins_1,3766d6e,tvr_top,5_1_grt,-0.15,,-0.08,0,,,global route of the new pins: no overflow; 603 hold buffers after the tree
pins_1,3766d6e,tvr_top,5_4_eco,-0.35,,0.02,0,0,,routed repair: +0.24 ns setup before routing again and -0.35 ns after (u_lane0 step to select; scan_en to u_lane1); not signed off (run stopped at landing)
repeat_1,3766d6e,tvr_top,3_place,,,,,,,make repeat-check beside pins_1: 1008 pin shapes and 50872 cells identical at 2_floorplan and 3_place
eco_cap_1,dbfe259,tvr_top,5_4_eco,0.52,,0.01,0,0,,new routed repair (setup on 40% more slow-corner capacitance) on pins_1's routed top: 32 drivers sized up; -0.35 ns in pins_1
val_1,dbfe259,tvr_top,5_1_grt,-0.07,,-0.03,0,,,top of dbfe259 on pins_1's partition and the committed views: 5.32 m of wire; 636 hold buffers after the tree
val_1,dbfe259,tvr_top,5_4_eco,0.70,,0.08,0,0,,routed repair: 24 drivers sized up and 517 hold buffers; flow's view after the new routes
val_1,dbfe259,tvr_top,6_final,0.700,,0.075,0,,,signoff run --only timing: slack passed at every mode and corner; electrical failed on one slew (stamp SRAM A_ADDR[0] 0.6213 ns against 0.5952)
liberty_check_12,2dc2629,tvr_part,6_final,,,,,,,views check on pins_1's layout with the reworked views: 0 checks optimistic over 20 ps at slow and fast (1159 and 694 pessimistic)
liberty_check_12,2dc2629,tvr_top,6_final,,,,,,,views check on pins_1's layout with the reworked views: 0 checks optimistic over 20 ps at slow and fast (903 and 889 pessimistic); views written in 637 s
clean_7,176d01c,tvr_part,6_final,0.629,0.000,0.043,0,0,526748,make signoff SIGNOFF_RELEASE=1 from a clean clone: SIGNOFF PASS (29 checks); results equal pins_1's; --release SIGNOFF PASS (30 checks)
clean_7,176d01c,tvr_top,5_1_grt,-0.11,,-0.03,0,,,test-mode reset bypass for the partitions; 663 hold buffers after the tree
clean_7,176d01c,tvr_top,5_4_eco,-0.70,,0.06,0,0,,routed repair: 9 drivers sized for load and 8 for slew and 59 cells for setup on the extraction with 40% more capacitance; 666 hold buffers; flow's view after the new routes: -0.70 is the flow's own scan_en bound (register paths +0.42)
clean_7,176d01c,tvr_top,6_final,0.423,0.000,0.071,0,0,948505,make signoff SIGNOFF_RELEASE=1 from a clean clone: SIGNOFF PASS (30 checks) incl. DRC and LVS; every own check passes; both levels' views pass the views check
