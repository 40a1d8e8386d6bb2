# Revati-TVR top flow

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = tvr_top
export DESIGN_NICKNAME = tvr_top
export VERILOG_FILES ?= $(call rtl_files,$(PROJECT_ROOT)/design.json tvr_top tvr_part)
export SDC_FILE = $(PROJECT_ROOT)/constraints/tvr_top.func.sdc
export TVR_SDC = $(SDC_FILE)

# Adders
# The flow's Kogge-Stone carry networks left the top at 42,546 cells (without
# buffers and ties) against at most 42,000; Han-Carlson networks, one level
# deeper, took it to 40,683.
export SYNTH_OPERATIONS_ARGS = -extra-map +/choices/han-carlson.v

# Stamp SRAMs and the hardened partition
# The partition's views come from its own run, one Liberty file per corner.
SRAM = RM_IHPSG13_1P_64x64_c2_bm_bist
PART_VIEWS = $(WORK_HOME)/results/$(PLATFORM)/tvr_part/base
export ADDITIONAL_LEFS = $(call sram_lef,$(SRAM)) $(PART_VIEWS)/tvr_part.lef
export ADDITIONAL_GDS = $(call sram_gds,$(SRAM)) $(PART_VIEWS)/6_final.gds
export ADDITIONAL_TYP_LIBS = $(call sram_lib,$(SRAM),typ_1p20V_25C) $(PART_VIEWS)/tvr_part_typ.lib
export ADDITIONAL_SLOW_LIBS = $(call sram_lib,$(SRAM),slow_1p08V_125C) $(PART_VIEWS)/tvr_part_slow.lib
export ADDITIONAL_FAST_LIBS = $(call sram_lib,$(SRAM),fast_1p32V_m55C) $(PART_VIEWS)/tvr_part_fast.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# Floorplan
# The outline is derived in the constraints guide from the partition's.
export DIE_AREA = 0 0 3744.96 2710.26
export CORE_AREA = 30.24 30.24 3714.72 2680.02
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/tvr_top/macros.tcl
export MACRO_PLACE_HALO = 10 10
export PDN_TCL = $(FLOW_DIR)/tvr_top/pdn.tcl

# Let the spine's traffic cross the upright stamp SRAMs on Metal5
export TVR_OPEN_MACROS = $(SRAM)

# Place the pins with the floorplan
# The flow then skips its own pin placer.
export FOOTPRINT_TCL = $(FLOW_DIR)/tvr_top/pins.tcl

# Link the scan chains by clock port, numbered as the interface numbers them
export TVR_SCAN_CHAINS = clk_core 8 clk_svo 9
export TVR_SCAN_PATH = straight

# Rows along the west and east core edges, 16 sites wide, for the buffers of
# the ports there (flow/rows.tcl, strapped in flow/tvr_top/pdn.tcl)
export TVR_EDGE_ROWS = 7.68

# Place
# The scan chains are stitched after global placement, and the port buffers
# in front of the partitions put on the edge rows.
export PLACE_DENSITY = 0.55

# Repair load and slew with wide margins before routing
# The nets that cross the die to the partitions routed up to half again as
# long as their placement estimates, and broke the load and slew limits
# after routing (top_route_3 to top_route_5).
export CAP_MARGIN = 40
export SLEW_MARGIN = 30
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/tvr_top/global_place.tcl

# Balance the clk_core groups to the partitions' flops after the tree
# The tree builder's own balancing spread the top's gated groups over 0.58 ns
# on its placement estimates, and the flat skew of clean_1 was 0.777 ns
# against 0.7 (run record "Top clk_core skew").
export TVR_CLOCK_BALANCE_TCL = $(FLOW_DIR)/tvr_top/clock_balance.tcl

# Skip the detailed placer's improvement pass
# It takes the upright stamp SRAMs as lying flat, moves the cells beside them
# off their sites and fails the placement check (DPL-0033).
export ENABLE_DPO = 0

# Route
# The top's own global routing stage guards the gates across the
# partitions' edges with diodes and hands the last overflow over the stamp
# SRAMs' supply vias to the detailed router. The partition's abstract gives
# each pin's antenna areas, but the router does not count the partition's
# own wiring behind an input.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/tvr_top/global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# Repair slew, load and setup on the routed database as well as hold, give
# far clock sinks a buffer, and delay the clk_svo tree for the tester's clock
# (flow/eco_hold.tcl gives the figures)
export TVR_ECO_REPAIR = 1
export TVR_ECO_CLOCK_SLEW = 0.15
export TVR_ECO_CLOCK_DELAY = clk_svo sg13g2_buf_2 clk_test 1.1 2.65
export TVR_ECO_DONT_USE = sg13g2_buf_1

# Repair slew, load and setup on the routed database with 40% more
# capacitance at the slow corner, since a net routed again came back with 35%
# more in run pins_1
export TVR_ECO_SETUP_CAP_MARGIN = 40
