# Revati-TVR partition flow

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = tvr_part
export DESIGN_NICKNAME = tvr_part
export VERILOG_FILES ?= $(call rtl_files,$(PROJECT_ROOT)/designs/tvr_part.json tvr_part)
export SDC_FILE = $(PROJECT_ROOT)/constraints/tvr_part.func.sdc
export TVR_SDC = $(SDC_FILE)

# Read-buffer SRAMs
SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(call sram_lef,$(SRAM))
export ADDITIONAL_GDS = $(call sram_gds,$(SRAM))
export ADDITIONAL_TYP_LIBS = $(call sram_lib,$(SRAM),typ_1p20V_25C)
export ADDITIONAL_SLOW_LIBS = $(call sram_lib,$(SRAM),slow_1p08V_125C)
export ADDITIONAL_FAST_LIBS = $(call sram_lib,$(SRAM),fast_1p32V_m55C)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# Floorplan
# The outline is derived in the constraints guide from the synthesized area.
export DIE_AREA = 0 0 1295.04 1296.54
export CORE_AREA = 6.72 7.56 1288.32 1288.98
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/tvr_part/macros.tcl
export MACRO_PLACE_HALO = 10 20
export PDN_TCL = $(FLOW_DIR)/tvr_part/pdn.tcl

# Place the pins with the floorplan
# The flow then skips its own pin placer.
export FOOTPRINT_TCL = $(FLOW_DIR)/tvr_part/pins.tcl

# Link the scan chains by clock port, numbered as the interface numbers them
export TVR_SCAN_CHAINS = clk_core 0 clk_adc 1
export TVR_SCAN_PATH = loop

# Place
export PLACE_DENSITY = 0.55

# Repair load and slew with margins before routing
# A delay cell from the tree's hold repair drove 350 um of wire to an SRAM
# write-data pin. Its route grew from 47 to 75 fF in the routed repair,
# and the pin's slew from 0.46 to 0.69 ns against 0.595 (part_util_1).
export CAP_MARGIN = 40
export SLEW_MARGIN = 30

# Widen the SRAM clock pins' hold uncertainty before the routed repair
# Routing moved the SRAM write-port clock by up to 0.5 ns against its data
# registers after a repair at 0.03 ns, and the port's hold time is 0.9 ns.
# The shared margin applies on top, 0.25 ns in all at these pins as before.
# The routed repair reads the constraints without it.
export TVR_SRAM_HOLD_UNCERTAINTY = 0.2

# Repair slew and load on the routed database as well as hold
# Delay cells from the global route's hold repair drove 250 to 310 um of wire
# to three of an SRAM's A_DIN pins and broke their 0.595 ns slew limit by up
# to 0.1 ns at sign-off (clean_3). The global routes showed no slew miss
# there, while the routed repair's extraction did.
export TVR_ECO_REPAIR = 1
export TVR_ECO_DONT_USE = sg13g2_buf_1
