# Revati-TVR flow targets

FLOW_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
FLOW_ROOT := $(abspath $(dir $(FLOW_MAKEFILE))..)
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_CORES ?= 8
FLOW_PLATFORM = ihp-sg13g2

# ORFS runs from the project's root, where the SDC finds its shared file
ORFS = cd $(FLOW_ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES)
PART = DESIGN_CONFIG=$(FLOW_ROOT)/flow/tvr_part/config.mk
TOP = DESIGN_CONFIG=$(FLOW_ROOT)/flow/tvr_top/config.mk
PART_RESULTS = $(FLOW_WORK)/results/$(FLOW_PLATFORM)/tvr_part/base
TOP_RESULTS = $(FLOW_WORK)/results/$(FLOW_PLATFORM)/tvr_top/base

# The routed databases' last hold repair keeps this margin over the extracted
# parasitics, which the sign-off extraction differs from by a few ps.
ECO_HOLD_MARGIN = 0.05

# The top's repair routes every wire again after it, and that moved its worst
# hold path by 50 ps at the fast corner: repaired to 0.050 ns, it read 0.00 ns
# after the new routes in clean_4, and sign-off's hold was +0.002 ns there and
# +0.025 ns in clean_3, all on paths inside the top's fit solver. The top
# keeps 0.1 ns, so that the new routes leave hold met by about 50 ps.
TOP_ECO_HOLD_MARGIN = 0.1

# Content stamps of the stages
# Each level is made in three cached parts: the front (synthesis to the
# filled, routed database), the routed-database repair with the finish, and
# the views. A part whose inputs' content changed since its outputs were made,
# or whose outputs carry no stamp, loses its outputs and the parts after it,
# and is made again; a part that was stopped resumes from its last finished
# stage. flow/stamp.py computes and compares the stamps.
STAMPS = $(FLOW_WORK)/stamps
STAMP = cd $(FLOW_ROOT) && $(PYTHON_EXE) flow/stamp.py
TOOL_VERSIONS := $(shell openroad -version 2>/dev/null | head -1)/$(shell yosys -V 2>/dev/null)/$(PDK_ROOT)/$(FLOW_HOME)
ECO_INPUTS = flow/eco_hold.tcl flow/parasitics.tcl flow/antenna_rounds.tcl
NOT_FRONT = $(ECO_INPUTS) flow/abstract.tcl flow/views.tcl flow/image.tcl flow/ci_checks.tcl
in_root = $(patsubst $(FLOW_ROOT)/%,%,$(wildcard $(addprefix $(FLOW_ROOT)/,$(1))))
front_inputs = $(call in_root,rtl/* design.json designs/*.json constraints/tvr_common.sdc constraints/$(1).* \
	flow/common.mk flow/rtl_files.py \
	flow/stamp.py flow/$(1)/*) $(filter-out $(NOT_FRONT),$(call in_root,flow/*.tcl))
level_dirs = $(foreach kind,results logs reports objects,'$(FLOW_WORK)/$(kind)/$(FLOW_PLATFORM)/$(1)/base/*')
after_eco = '$(1)/5_4_eco*.odb' '$(1)/5_route.odb' '$(1)/6_*' \
	'$(subst /results/,/logs/,$(1))/5_4_eco*' '$(subst /results/,/logs/,$(1))/6_*'
stamp_of = $$(cat $(STAMPS)/$(1) 2>/dev/null || echo none)

.PHONY: tvr_part-stamp tvr_part-stamp-eco tvr_top-stamp tvr_top-stamp-eco
tvr_part-stamp:
	@$(STAMP) tvr_part-front $(STAMPS)/tvr_part-front --inputs $(call front_inputs,tvr_part) \
		--text "$(TOOL_VERSIONS)" --clear $(call level_dirs,tvr_part) >/dev/null

tvr_part-stamp-eco: tvr_part-stamp
	@$(STAMP) tvr_part-eco $(STAMPS)/tvr_part-eco --inputs $(ECO_INPUTS) \
		--text "$(call stamp_of,tvr_part-front)" "ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)" \
		--clear $(call after_eco,$(PART_RESULTS)) >/dev/null

tvr_top-stamp: tvr_part-views
	@$(STAMP) tvr_top-front $(STAMPS)/tvr_top-front --inputs $(call front_inputs,tvr_top) \
		--text "$(TOOL_VERSIONS)" "$(call stamp_of,tvr_part-views)" --clear $(call level_dirs,tvr_top) >/dev/null

tvr_top-stamp-eco: tvr_top-stamp
	@$(STAMP) tvr_top-eco $(STAMPS)/tvr_top-eco --inputs $(ECO_INPUTS) \
		--text "$(call stamp_of,tvr_top-front)" "ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN)" \
		--clear $(call after_eco,$(TOP_RESULTS)) >/dev/null

.PHONY: tvr_part-synth tvr_part-floorplan tvr_part-place tvr_part-route tvr_part-eco tvr_part-finish tvr_part-ci tvr_part-check \
	tvr_part-abstract tvr_part-image tvr_part-image-routed tvr_part-clean

# Partition stages
tvr_part-synth: tvr_part-stamp
	$(ORFS) $(PART) synth

tvr_part-floorplan: tvr_part-stamp
	$(ORFS) $(PART) floorplan

tvr_part-place: tvr_part-stamp
	$(ORFS) $(PART) place

# Partition through placement, held to the flow's checks
# Detailed placement follows global placement, so that the supply check sees
# every cell on its rails.
tvr_part-ci: tvr_part-stamp
	$(ORFS) $(PART) place
	$(ORFS) $(PART) run RUN_SCRIPT=$(FLOW_ROOT)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks \
		TVR_CHECK_STAGE=$(or $(TVR_STAGE),3_place)
	$(ORFS) $(PART) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		TVR_CHECK_STAGE=$(or $(TVR_STAGE),3_place)

# Placed partition held to the floorplan and scan targets
tvr_part-check:
	$(ORFS) $(PART) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		TVR_CHECK_STAGE=$(or $(TVR_STAGE),3_place)

tvr_part-route: tvr_part-stamp
	$(ORFS) $(PART) route

# Hold repair on the routed partition with extracted parasitics
tvr_part-eco: tvr_part-stamp-eco tvr_part-route
	if [ ! -f $(PART_RESULTS)/5_4_eco.odb ] || [ $(PART_RESULTS)/5_3_fillcell.odb -nt $(PART_RESULTS)/5_4_eco.odb ]; then \
		$(ORFS) $(PART) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco \
			TVR_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) && \
		cp $(PART_RESULTS)/5_4_eco.odb $(PART_RESULTS)/5_route.odb; \
	fi

# Finish a level once per routed database
# The flow's GDS merge always runs again when asked, which writes a new GDS
# with a new time stamp. The top's sign-off accepts the partition only with
# the GDS that the partition's own sign-off passed, so a finished GDS is
# kept until the routed database or the partition's GDS is newer.
tvr_part-finish: tvr_part-eco
	if [ ! -f $(PART_RESULTS)/6_final.gds ] || [ $(PART_RESULTS)/5_route.odb -nt $(PART_RESULTS)/6_final.gds ]; then \
		$(ORFS) $(PART) finish; \
	fi

# Abstracts and timing views, each corner's view and the LEF in a session of
# their own, side by side. A session times with one thread, and all of them
# together with ABSTRACT_JOBS.
ABSTRACT_JOBS ?= 4
ABSTRACT_PARTS = lef slow fast typ
abstract_run = $(ORFS) $(2) run RUN_SCRIPT=$(FLOW_ROOT)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(3) NUM_CORES=1 \
	$(if $(filter lef,$(3)),CORNERS=slow TVR_ABSTRACT_LEF=1,CORNERS=$(3)) > $(FLOW_WORK)/abstract_$(1)_$(3).out 2>&1 \
	|| { tail -n 20 $(FLOW_WORK)/abstract_$(1)_$(3).out; exit 1; }

.PHONY: $(foreach part,$(ABSTRACT_PARTS),tvr_part-abstract-$(part) tvr_top-abstract-$(part))
$(foreach part,$(ABSTRACT_PARTS),tvr_part-abstract-$(part)):
	@echo "Abstract: tvr_part $(@:tvr_part-abstract-%=%) started (log $(FLOW_WORK)/abstract_tvr_part_$(@:tvr_part-abstract-%=%).out)"
	@$(call abstract_run,tvr_part,$(PART),$(@:tvr_part-abstract-%=%))
	@echo "Abstract: tvr_part $(@:tvr_part-abstract-%=%) done"

$(foreach part,$(ABSTRACT_PARTS),tvr_top-abstract-$(part)):
	@echo "Abstract: tvr_top $(@:tvr_top-abstract-%=%) started (log $(FLOW_WORK)/abstract_tvr_top_$(@:tvr_top-abstract-%=%).out)"
	@$(call abstract_run,tvr_top,$(TOP),$(@:tvr_top-abstract-%=%))
	@echo "Abstract: tvr_top $(@:tvr_top-abstract-%=%) done"

# Partition abstract for the top
tvr_part-abstract:
	$(MAKE) -j$(ABSTRACT_JOBS) -f $(FLOW_MAKEFILE) $(foreach part,$(ABSTRACT_PARTS),tvr_part-abstract-$(part))

# Placement picture
tvr_part-image:
	$(ORFS) $(PART) run RUN_SCRIPT=$(FLOW_ROOT)/flow/image.tcl RUN_LOG_NAME_STEM=image \
		TVR_IMAGE=$(FLOW_WORK)/tvr_part_placed.png

tvr_part-image-routed:
	$(ORFS) $(PART) run RUN_SCRIPT=$(FLOW_ROOT)/flow/image.tcl RUN_LOG_NAME_STEM=image_routed \
		TVR_IMAGE=$(FLOW_WORK)/tvr_part_routed.png TVR_IMAGE_STAGE=6_final TVR_IMAGE_PIXELS=600

tvr_part-clean:
	$(ORFS) $(PART) clean_all

.PHONY: tvr_part-views tvr_top-synth tvr_top-floorplan tvr_top-place tvr_top-route tvr_top-eco tvr_top-finish tvr_top-check tvr_top-image tvr_top-image-routed \
	tvr_top-clean

# Partition views, written again whenever the partition is placed again
tvr_part-views: tvr_part-place
	@$(STAMP) tvr_part-views $(STAMPS)/tvr_part-views --inputs flow/abstract.tcl flow/antenna_lef.py flow/liberty_tables.py \
		scripts/pin_drivers.tcl \
		--text "$(call stamp_of,tvr_part-front)" "$(call stamp_of,tvr_part-eco)" \
		--clear '$(PART_RESULTS)/tvr_part.lef' '$(PART_RESULTS)/tvr_part_*.lib' >/dev/null
	if [ ! -f $(PART_RESULTS)/tvr_part.lef ] || [ $(PART_RESULTS)/3_place.odb -nt $(PART_RESULTS)/tvr_part.lef ] \
		|| [ $(PART_RESULTS)/6_final.odb -nt $(PART_RESULTS)/tvr_part.lef ]; then \
		$(MAKE) -f $(FLOW_MAKEFILE) tvr_part-abstract; \
	fi

# Top stages, on the partition's abstract
tvr_top-synth: tvr_part-views tvr_top-stamp
	$(ORFS) $(TOP) synth

tvr_top-floorplan: tvr_part-views tvr_top-stamp
	$(ORFS) $(TOP) floorplan

tvr_top-place: tvr_part-views tvr_top-stamp
	$(ORFS) $(TOP) place

tvr_top-route: tvr_part-views tvr_top-stamp
	$(ORFS) $(TOP) route

# Hold repair on the routed top with extracted parasitics
tvr_top-eco: tvr_top-stamp-eco tvr_top-route
	if [ ! -f $(TOP_RESULTS)/5_4_eco.odb ] || [ $(TOP_RESULTS)/5_3_fillcell.odb -nt $(TOP_RESULTS)/5_4_eco.odb ]; then \
		$(ORFS) $(TOP) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco \
			TVR_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) && \
		cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_route.odb; \
	fi

tvr_top-finish: tvr_top-eco
	if [ ! -f $(TOP_RESULTS)/6_final.gds ] || [ $(TOP_RESULTS)/5_route.odb -nt $(TOP_RESULTS)/6_final.gds ] \
		|| [ $(PART_RESULTS)/6_final.gds -nt $(TOP_RESULTS)/6_final.gds ]; then \
		$(ORFS) $(TOP) finish; \
	fi

tvr_top-check:
	$(ORFS) $(TOP) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		TVR_CHECK_STAGE=$(or $(TVR_STAGE),3_place)

tvr_top-image:
	$(ORFS) $(TOP) run RUN_SCRIPT=$(FLOW_ROOT)/flow/image.tcl RUN_LOG_NAME_STEM=image \
		TVR_IMAGE=$(FLOW_WORK)/tvr_top_placed.png

tvr_top-image-routed:
	$(ORFS) $(TOP) run RUN_SCRIPT=$(FLOW_ROOT)/flow/image.tcl RUN_LOG_NAME_STEM=image_routed \
		TVR_IMAGE=$(FLOW_WORK)/tvr_top_routed.png TVR_IMAGE_STAGE=6_final TVR_IMAGE_PIXELS=800

tvr_top-clean:
	$(ORFS) $(TOP) clean_all

# Top abstract for the hand-off
tvr_top-abstract:
	$(MAKE) -j$(ABSTRACT_JOBS) -f $(FLOW_MAKEFILE) $(foreach part,$(ABSTRACT_PARTS),tvr_top-abstract-$(part))

# Hand-off views of both routed levels: GDS, LEF, Liberty and SPEF of each
# corner, netlist, the constraints of each mode, the pin tables and a manifest
VIEWS = $(FLOW_WORK)/views
VIEW_CORNERS = slow typ fast
VIEW_FILES = $(foreach level,tvr_part tvr_top,$(level).gds $(level).lef $(level).v $(level).func.sdc $(level).shift.sdc \
	$(foreach corner,$(VIEW_CORNERS),$(level)_$(corner).lib $(level)_$(corner).spef) pins_$(level).rst)
# The run is named after the folder that build/ leads to
VIEWS_RUN = $(notdir $(realpath $(FLOW_WORK)/..))
views: tvr_part-finish tvr_top-finish
	$(MAKE) -f $(FLOW_MAKEFILE) tvr_part-views tvr_top-abstract
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	for level in tvr_part tvr_top; do \
		results=$(FLOW_WORK)/results/$(FLOW_PLATFORM)/$$level/base; \
		cp $$results/6_final.gds $(VIEWS)/$$level.gds || exit 1; \
		cp $$results/6_final.v $(VIEWS)/$$level.v || exit 1; \
		cp $$results/$$level.lef $(VIEWS)/$$level.lef || exit 1; \
		for corner in $(VIEW_CORNERS); do \
			cp $$results/$${level}_$$corner.lib $(VIEWS)/$${level}_$$corner.lib || exit 1; \
		done; \
	done
	$(ORFS) $(PART) run RUN_SCRIPT=$(FLOW_ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_parasitics \
		TVR_VIEW=parasitics TVR_VIEWS=$(VIEWS) CORNERS="$(VIEW_CORNERS)"
	$(ORFS) $(TOP) run RUN_SCRIPT=$(FLOW_ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_parasitics \
		TVR_VIEW=parasitics TVR_VIEWS=$(VIEWS) CORNERS="$(VIEW_CORNERS)"
	for mode in func shift; do \
		$(ORFS) $(PART) run RUN_SCRIPT=$(FLOW_ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$mode \
			TVR_VIEW=constraints TVR_MODE=$$mode TVR_VIEWS=$(VIEWS) CORNERS="$(VIEW_CORNERS)" || exit 1; \
		$(ORFS) $(TOP) run RUN_SCRIPT=$(FLOW_ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$mode \
			TVR_VIEW=constraints TVR_MODE=$$mode TVR_VIEWS=$(VIEWS) CORNERS="$(VIEW_CORNERS)" || exit 1; \
	done
	for level in tvr_part tvr_top; do \
		cd $(FLOW_ROOT) && $(PYTHON_EXE) scripts/pin_table.py $(VIEWS)/$$level.lef $(VIEWS)/pins_$$level.rst \
			--run "$(VIEWS_RUN) (commit $$(git rev-parse --short HEAD))" || exit 1; \
	done
	$(MAKE) -f $(FLOW_MAKEFILE) views-manifest
	ls -l $(VIEWS)

# Manifest of the views
# Each view names the result that it was copied or written from. The stages'
# content stamps tie those results to the inputs of this checkout, so the
# commit is the checkout's, marked dirty where files differ from it. The
# records (runs/, doc/, README), which a sign-off run with --record rewrites
# before the views are written, are left out of that test, as they are out of
# the sign-off command's stamp in scripts/signoff.sh.
views-manifest:
	@cd $(FLOW_ROOT) && { \
		commit=$$(git rev-parse HEAD) || exit 1; \
		if [ -n "$$(git status --porcelain --untracked-files=no -- . ':!runs' ':!doc' ':!README.md')" ]; then state=dirty; else state=clean; fi; \
		echo "Revati-TVR hand-off views"; \
		echo "Run: $(VIEWS_RUN), folder $(realpath $(FLOW_WORK))"; \
		echo "Commit: $$commit (tree $$state)"; \
		echo "Written: $$(date -u +%Y-%m-%dT%H:%M:%SZ)"; \
		for stage in tvr_part-front tvr_part-eco tvr_part-views tvr_top-front tvr_top-eco; do \
			echo "Stamp $$stage: $$(cat $(STAMPS)/$$stage 2>/dev/null || echo none)"; \
		done; \
		echo; \
		printf '%-24s %-9s %s\n' View Level "Made from"; \
		for level in tvr_part tvr_top; do \
			results=$(abspath $(FLOW_WORK))/results/$(FLOW_PLATFORM)/$$level/base; \
			printf '%-24s %-9s %s\n' $$level.gds $$level $$results/6_final.gds; \
			printf '%-24s %-9s %s\n' $$level.lef $$level "$$results/$$level.lef (flow/abstract.tcl)"; \
			for corner in $(VIEW_CORNERS); do \
				printf '%-24s %-9s %s\n' $${level}_$$corner.lib $$level "$$results/$${level}_$$corner.lib (flow/abstract.tcl, $$corner corner alone)"; \
			done; \
			printf '%-24s %-9s %s\n' $$level.v $$level $$results/6_final.v; \
			for corner in $(VIEW_CORNERS); do \
				printf '%-24s %-9s %s\n' $${level}_$$corner.spef $$level "$$results/6_final.spef (flow/views.tcl, $$corner capacitance scale)"; \
			done; \
			for mode in func shift; do \
				printf '%-24s %-9s %s\n' $$level.$$mode.sdc $$level "constraints/$$level.$$mode.sdc on $$results/6_final.odb (flow/views.tcl)"; \
			done; \
			printf '%-24s %-9s %s\n' pins_$$level.rst $$level "$$level.lef (scripts/pin_table.py)"; \
		done; \
	} > $(VIEWS)/MANIFEST
	@for view in $(VIEW_FILES); do \
		if [ ! -s $(VIEWS)/$$view ]; then echo "views: $$view is missing or empty"; exit 1; fi; \
	done
	@cat $(VIEWS)/MANIFEST

.PHONY: tvr_top-abstract views views-manifest
