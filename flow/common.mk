# Revati-TVR flow settings shared by both levels

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR := $(PROJECT_ROOT)/flow

export PLATFORM = ihp-sg13g2
export PYTHON_EXE ?= python3

# Sources
# A level's RTL files are those of its design description that its top
# module reaches. Hardened blocks named after the top are left out.
rtl_files = $(if $(1),$(shell $(PYTHON_EXE) $(FLOW_DIR)/rtl_files.py $(1)))

# Kit SRAMs
SRAM_HOME = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
sram_lef = $(SRAM_HOME)/lef/$(1).lef
sram_gds = $(SRAM_HOME)/gds/$(1).gds
sram_lib = $(SRAM_HOME)/lib/$(1)_$(2).lib

# Synthesis
# The speed script maps slow logic on this kit, and the area script maps for
# delay. ABC's buffers are removed at the floorplan and left out of counts.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Corners
# Repair and reports see the slow and the fast corner, macros included.
export CORNERS = slow fast

# Floorplan
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl

# Layer RC of the estimates, from sign-off's extraction
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Keep the kit's pad views out
# Each level's pin script takes the flow's footprint hook, which would load them.
export LOAD_ADDITIONAL_FILES = 0
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export POST_PDN_TCL = $(FLOW_DIR)/macro_routing_blockage.tcl

# Place
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supply_connect.tcl

# Timing
# The SDC leaves scan_en and test_mode free in the flow, so that the shift
# paths get hold repair.
export TVR_FREE_TEST_PORTS = 1

# The flow's SDC also adds the tester's clock beside the functional ones, so
# that shift-mode paths between domains get hold repair.
export TVR_TEST_CLOCK = 1

# Hold is repaired with a narrow margin after the tree
# At 0.2 ns, 4,492 of the top's 5,329 hold buffers padded paths that met hold
# in both modes without them, 3,665 of them on scan hops (run hold_classes on
# top_route_6), and 1,730 of the partition's 2,422 hold cells sat on scan
# paths into SCD pins (clean_3). The routed repair takes the last hold misses
# with sign-off's parasitics.
export HOLD_SLACK_MARGIN = 0.05

# Clock tree
# The kit's fanout limit of 8 binds the tree too. Port budgets follow the
# tree, so the SDC is read again after it and timing is repaired there.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# Route and finish
# Decap cells placed by the filler break the kit's M1.b rule, so fill with
# filler cells alone.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1
