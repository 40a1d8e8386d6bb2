# Revati-TVR

SHELL := /bin/bash
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF ?= signoff
SIGNOFF_OUT ?= build/signoff-runs

include flow/flow.mk

.PHONY: all ci test bench early lock lint place signoff check-faults mutant-proofs clean

all: place

# Source checks: lock, design description and bench on the RTL
bench:
	$(SIGNOFF) run signoff/tvr_top.toml --only lock,design,bench,mutants
	$(SIGNOFF) run signoff/tvr_part.toml --only lock,design

# Lint every RTL file with the top
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME +define+FUNCTIONAL --top-module tvr_top \
		tests/solver/lint.vlt $(shell $(PYTHON_EXE) flow/rtl_files.py design.json tvr_top) \
		$(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
		$(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
		tests/part/sg13g2_slgcp_1.v

# Constraints and taps before routing, on each level
early: tvr_part-place tvr_top-synth
	$(SIGNOFF) run signoff/tvr_part.toml --early $(PART_RESULTS)/3_place.odb
	$(SIGNOFF) run signoff/tvr_top.toml --early $(FLOW_WORK)/results/ihp-sg13g2/tvr_top/base/1_2_yosys.v

# Both levels through placement
place: tvr_part-place tvr_part-check tvr_top-place tvr_top-check

# Every level to GDS, then the command and the own checks
# The partition is finished first, so that the top reads its routed views.
# The partition's command runs beside the top's flow, and each stage's
# wall-clock time goes to build/stage_times.csv.
signoff:
	bash scripts/timed.sh tvr_part-finish $(MAKE) -f flow/flow.mk tvr_part-finish tvr_part-views
	$(MAKE) -j2 signoff-partition signoff-top-flow
	bash scripts/timed.sh views $(MAKE) -f flow/flow.mk views
	bash scripts/timed.sh checks bash scripts/signoff.sh

.PHONY: signoff-partition signoff-top-flow eco-drift liberty-check repeat-check gatesim-both integration-figures reset-path
# The partition's verdict is read again by scripts/signoff.sh at the end, so
# a failing partition lets the top's flow, the views and the checks go on.
signoff-partition:
	-SIGNOFF_CORES=6 bash scripts/timed.sh tvr_part-signoff bash scripts/signoff.sh --partition

signoff-top-flow:
	bash scripts/timed.sh tvr_top-finish $(MAKE) -j1 -f flow/flow.mk tvr_top-finish

# Drift of the paths that the routed-database repair left alone
# A measurement of the flow, outside the sign-off verdict
eco-drift:
	bash scripts/eco_drift.sh tvr_part
	bash scripts/eco_drift.sh tvr_top

# Both levels' timing views against flat timing of the routed top
# Both checks run, and either one's failure fails the target.
liberty-check:
	status=0; \
	for level in tvr_part tvr_top; do \
		FLAT_SDC_DIR=$(FLOW_WORK)/views bash scripts/liberty_check.sh $$level $(FLOW_WORK)/results/ihp-sg13g2 || status=1; \
	done; \
	exit $$status

# The top's floorplan and placement made a second time in their own folder
# from the same partition and compared with the first, pin by pin and cell
# by cell, at the same thread count
REPEAT_WORK = $(ROOT)/build/repeat/flow
repeat-check:
	rm -rf $(REPEAT_WORK)
	mkdir -p $(REPEAT_WORK)/stamps
	for kind in results logs reports objects; do \
		mkdir -p $(REPEAT_WORK)/$$kind/$(FLOW_PLATFORM); \
		cp -a $(FLOW_WORK)/$$kind/$(FLOW_PLATFORM)/tvr_part $(REPEAT_WORK)/$$kind/$(FLOW_PLATFORM)/; \
	done
	cp -a $(FLOW_WORK)/stamps/tvr_part-* $(REPEAT_WORK)/stamps/
	$(MAKE) -f flow/flow.mk tvr_top-place FLOW_WORK=$(REPEAT_WORK) FLOW_CORES=$(FLOW_CORES)
	bash scripts/repeat_check.sh $(TOP_RESULTS) $(REPEAT_WORK)/results/$(FLOW_PLATFORM)/tvr_top/base 2_floorplan 3_place

# Bench runs on both levels' final netlists together
gatesim-both:
	bash scripts/gatesim_both.sh $(TOP_RESULTS)/6_final.v $(PART_RESULTS)/6_final.v

# Recovery and removal of the core reset through each partition's rst_core_n
# pin, flat across both levels, in both modes at both corners
reset-path:
	FLAT_CHECK=reset_path FLAT_SDC_DIR=$(FLOW_WORK)/views bash scripts/flat_timing.sh \
		$(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef $(PART_RESULTS)/6_final.v $(PART_RESULTS)/6_final.spef

# Figures of the integration notes from a finished make signoff
integration-figures:
	$(PYTHON_EXE) scripts/integration_figures.py --run $(RUN) --flow $(FLOW_WORK) --signoff $(SIGNOFF_OUT)

# Proofs that the surviving mutants change no output
mutant-proofs:
	bash tests/mutants/run.sh

# Each own check fails on a planted fault
check-faults:
	bash tests/xcheck/bad_input.sh
	bash tests/floorplan/bad_input.sh
	bash tests/floorplan/bad_pin_order.sh
	bash tests/repeat/bad_input.sh
	bash tests/figures/bad_input.sh
	bash tests/gatesim/bad_input.sh $(TOP_RESULTS)/6_final.v $(PART_RESULTS)/6_final.v
	bash tests/scan/bad_input.sh $(FLOW_WORK)/results/ihp-sg13g2/tvr_part/base/6_final.v
	FLAT_RUN=$(FLOW_WORK)/results/ihp-sg13g2/tvr_part/base bash tests/flat/bad_input.sh
	bash tests/tm2/bad_input.sh
	RESET_PATH_RESULTS=$(FLOW_WORK)/results/ihp-sg13g2 bash tests/reset_path/bad_input.sh
	bash tests/ir/bad_input.sh
	bash tests/mutants/bad_input.sh
	bash tests/drift/bad_input.sh
	bash tests/liberty_tables/bad_input.sh
	bash tests/liberty_tables/interpolation.sh
	FLAT_SDC_DIR=$(FLOW_WORK)/views bash tests/liberty_check/bad_input.sh $(FLOW_WORK)/results/ihp-sg13g2

# What CI runs
ci test:
	bash scripts/ci.sh

clean:
	rm -rf build/*
