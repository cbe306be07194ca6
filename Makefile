# Valaam-COR physical flow: make STAGE LEVEL=vcor_part|vcor_top
#
# Stages read the previous stage's database. Each stage has an input stamp
# (build/LEVEL/N_stage.inputs) holding the checksums of its inputs and
# settings, rewritten only when they change, so a stage reruns on content
# changes and never on dates alone.

LEVEL ?= vcor_part
include flow/settings.mk
include flow/$(LEVEL)/settings.mk
include flow/layout.mk
-include flow/$(LEVEL)/layout.mk
-include flow/$(LEVEL)/eco.mk
LAYOUT_MK := flow/layout.mk $(wildcard flow/$(LEVEL)/layout.mk)

BUILD_DIR := build/$(LEVEL)
LOG_DIR   := $(BUILD_DIR)/logs
FLOW_SDC  := constraints/$(LEVEL).func.sdc
FLOW_CORNERS := slow
PORT_BUFFER  := BUFx2_ASAP7_75t_R

OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
YOSYS    := yosys

# Kit Liberty unpacked for Yosys and ABC
SYNTH_LIB_FILES := $(foreach lib,$(SYNTH_LIBS),$(if $(filter %.gz,$(lib)),build/lib/$(notdir $(lib:.gz=)),$(lib)))
SYNTH_MACRO_LIBS := $(MACRO_LIBS)
SYNTH_RTL := $(RTL_FILES)

export LEVEL BUILD_DIR NUM_THREADS FLOW_SDC FLOW_CORNERS PORT_BUFFER
export PLATFORM_DIR TECH_LEF SC_LEFS MACRO_LEFS MACRO_LIBS SLOW_LIBS TYP_LIBS FAST_LIBS SITE
export LEVEL_LEFS LEVEL_SLOW_LIBS LEVEL_TYP_LIBS LEVEL_FAST_LIBS
export SYNTH_LIB_FILES SYNTH_MACRO_LIBS SYNTH_RTL SYNTH_BLACKBOXES SYNTH_DFF_LIB SYNTH_PERIOD_PS
export DONT_USE_CELLS TIEHI_CELL TIELO_CELL LCU_MAP
export CORE_UTILIZATION CORE_MARGIN MACRO_CHANNEL MACRO_ROW_HALO_X MACRO_ROW_HALO_Y
export MAKE_TRACKS TAP_CELL TAP_DISTANCE MIN_ROUTING_LAYER MIN_CLOCK_LAYER MAX_ROUTING_LAYER
export SCAN_CHAINS PLACE_DENSITY PLACE_PAD_GLOBAL PLACE_PAD_DETAIL SETUP_SLACK_MARGIN LAYER_RC
export CLOCK_WIRE_LAYER CTS_ROOT_BUF CTS_BUF_LIST CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE
export CLOCK_PORT CTS_REGIONS CTS_TRIM_STEP CTS_LARGE_BUF CLOCK_SLEW_TARGET
export MEMORY_MASTERS MEMORY_CLOCK_PIN HOLD_SLACK_MARGIN HOLD_BUFFER_PERCENT GRT_LAYER_ADJUSTMENTS GRT_SLEW_MARGIN
export DETAILED_ROUTE_ITERATIONS FILL_CELLS CUT_RESISTANCE RCX_RULES
export $(filter TOP_%,$(.VARIABLES))


.PHONY: check-power-sources check-power-sources-fail
.PHONY: synth floorplan scan gpl place cts grt route final gds views abstract picture picture-eco1 signoff part top ci-flow check check-floorplan-test tcl FORCE
.DELETE_ON_ERROR:

synth:     $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
scan:      $(BUILD_DIR)/2_scan.odb
gpl:       $(BUILD_DIR)/3_gpl.odb
place:     $(BUILD_DIR)/3_place.odb
cts:       $(BUILD_DIR)/4_cts.odb
grt:       $(BUILD_DIR)/5_grt.odb
route:     $(BUILD_DIR)/5_route.odb
final:     $(BUILD_DIR)/6_final.odb
gds:       $(BUILD_DIR)/6_final.gds

# Both levels through detailed placement
part:
	$(MAKE) place LEVEL=vcor_part
top:
	$(MAKE) place LEVEL=vcor_top

# Input stamp: checksums of the files in $(1) and of the settings in $(2)
define stamp
	@mkdir -p $(@D) $(LOG_DIR) $(BUILD_DIR)/reports
	@{ md5sum $(1) && echo '$(2)' | md5sum; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

COMMON_TCL := flow/common.tcl flow/settings.mk flow/$(LEVEL)/settings.mk $(FLOW_SDC) $(LAYER_RC) \
  $(LEVEL_SLOW_LIBS) $(LEVEL_TYP_LIBS) $(LEVEL_FAST_LIBS)
OPENROAD_VALUES := $(NUM_THREADS) $(FLOW_CORNERS) $(DONT_USE_CELLS) $(LEVEL_LEFS) $(LEVEL_SLOW_LIBS)

# Run a stage script, and show the end of its log if it fails. The stage's
# wall time goes to LOG_DIR/STAGE.seconds.
openroad = start=$$(date +%s); $(OPENROAD) $(1) > $(LOG_DIR)/$(2).log 2>&1 || { tail -30 $(LOG_DIR)/$(2).log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(LOG_DIR)/$(2).seconds

build/lib/%.lib: $(LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@

# 1. Synthesis
$(BUILD_DIR)/1_synth.inputs: FORCE
	$(call stamp,flow/synth.tcl flow/settings.mk flow/$(LEVEL)/settings.mk $(SYNTH_RTL),$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS) $(SYNTH_BLACKBOXES) $(SYNTH_DFF_LIB) $(SYNTH_PERIOD_PS) $(DONT_USE_CELLS))
$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.inputs | $(SYNTH_LIB_FILES)
	$(YOSYS) -c flow/synth.tcl > $(LOG_DIR)/1_synth.log 2>&1 || { tail -20 $(LOG_DIR)/1_synth.log; exit 1; }
	python3 scripts/check_floorplan.py cells $(BUILD_DIR)/reports/synth_stat.txt

# 2. Floorplan: outline, macros, pins, taps, grid
# (the level's scripts but its repeaters and clock balance, which only global
# placement and the tree stage read)
FLOORPLAN_TCL := $(filter-out flow/$(LEVEL)/balance.tcl flow/$(LEVEL)/repeaters.tcl,$(wildcard flow/$(LEVEL)/*.tcl))
$(BUILD_DIR)/2_floorplan.inputs: $(BUILD_DIR)/1_synth.v $(LEVEL_LEFS) FORCE
	$(call stamp,$< $(COMMON_TCL) flow/floorplan.tcl $(FLOORPLAN_TCL) $(LEVEL_LEFS),$(OPENROAD_VALUES) $(CORE_UTILIZATION) $(CORE_MARGIN) $(MACRO_CHANNEL) $(MACRO_ROW_HALO_X) $(MACRO_ROW_HALO_Y) $(TAP_CELL) $(TAP_DISTANCE) $(MAX_ROUTING_LAYER))
$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.inputs
	$(call openroad,flow/floorplan.tcl,2_floorplan)

# 2s. Scan swap
$(BUILD_DIR)/2_scan.inputs: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp,$< $(COMMON_TCL) flow/scan_swap.tcl,$(OPENROAD_VALUES))
$(BUILD_DIR)/2_scan.odb: $(BUILD_DIR)/2_scan.inputs
	$(call openroad,flow/scan_swap.tcl,2_scan)

# 3g. Global placement, scan stitch, port buffers, design repair
$(BUILD_DIR)/3_gpl.inputs: $(BUILD_DIR)/2_scan.odb FORCE
	$(call stamp,$< $(COMMON_TCL) flow/global_place.tcl flow/scan_stitch.tcl $(wildcard flow/$(LEVEL)/regions.tcl flow/$(LEVEL)/repeaters.tcl),$(OPENROAD_VALUES) $(PLACE_DENSITY) $(PLACE_PAD_GLOBAL) $(SCAN_CHAINS) $(PORT_BUFFER))
$(BUILD_DIR)/3_gpl.odb: $(BUILD_DIR)/3_gpl.inputs
	$(call openroad,flow/global_place.tcl,3_gpl)

# 3d. Setup repair and detailed placement
$(BUILD_DIR)/3_place.inputs: $(BUILD_DIR)/3_gpl.odb FORCE
	$(call stamp,$< $(COMMON_TCL) flow/detail_place.tcl,$(OPENROAD_VALUES) $(PLACE_PAD_DETAIL) $(SETUP_SLACK_MARGIN))
$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_place.inputs
	$(call openroad,flow/detail_place.tcl,3_place)
	python3 scripts/check_floorplan.py level $(LEVEL) --build $(BUILD_DIR)

# Stages after the tree repair and report at every corner. The corner list is
# private to each stage's own target, so that a prerequisite that make builds
# on the way (and its input stamp) keeps the slow corner alone, whichever
# target make was asked for.
POST_CTS_STAGES := $(BUILD_DIR)/4_cts.odb $(BUILD_DIR)/5_grt.odb
$(POST_CTS_STAGES): private FLOW_CORNERS := $(POST_CTS_CORNERS)
POST_CTS_VALUES := $(OPENROAD_VALUES) $(POST_CTS_CORNERS) $(LEVEL_TYP_LIBS) $(LEVEL_FAST_LIBS)

# 4. Clock tree, post-tree constraints, setup and hold repair. A level may
# balance its hardened blocks' clocks (flow/LEVEL/balance.tcl) and set the
# scan order by clock leaf (SCAN_REORDER = 1, flow/scan_reorder.tcl).
SCAN_REORDER ?= 0
export SCAN_REORDER
CTS_FILES := $(if $(wildcard flow/$(LEVEL)/balance.tcl),flow/$(LEVEL)/balance.tcl $(PART_CLOCK_REPORT)) $(if $(filter 1,$(SCAN_REORDER)),flow/scan_reorder.tcl)
$(BUILD_DIR)/4_cts.inputs: $(BUILD_DIR)/3_place.odb FORCE
	$(call stamp,$< $(COMMON_TCL) $(LAYOUT_MK) flow/reports.tcl flow/cts.tcl $(CTS_FILES),$(SCAN_REORDER) $(POST_CTS_VALUES) $(CLOCK_WIRE_LAYER) $(CTS_ROOT_BUF) $(CTS_BUF_LIST) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CTS_BUF_DISTANCE) $(MEMORY_MASTERS) $(CTS_REGIONS) $(CTS_TRIM_STEP) $(CTS_LARGE_BUF) $(CLOCK_SLEW_TARGET) $(HOLD_SLACK_MARGIN) $(HOLD_BUFFER_PERCENT) $(PLACE_PAD_DETAIL) $(SETUP_SLACK_MARGIN))
$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/4_cts.inputs
	$(call openroad,flow/cts.tcl,4_cts)

# 5g. Global route, repair on the routed estimates
$(BUILD_DIR)/5_grt.inputs: $(BUILD_DIR)/4_cts.odb FORCE
	$(call stamp,$< $(COMMON_TCL) $(LAYOUT_MK) flow/reports.tcl flow/global_route.tcl,$(POST_CTS_VALUES) $(GRT_LAYER_ADJUSTMENTS) $(GRT_SLEW_MARGIN) $(MIN_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(MAX_ROUTING_LAYER) $(HOLD_SLACK_MARGIN) $(HOLD_BUFFER_PERCENT) $(PLACE_PAD_DETAIL) $(SETUP_SLACK_MARGIN))
$(BUILD_DIR)/5_grt.odb: $(BUILD_DIR)/5_grt.inputs
	$(call openroad,flow/global_route.tcl,5_grt)

# 5d. Detailed route. A level whose flow/LEVEL/eco.mk sets ECO_ROUTE = 1
# runs flow/eco.tcl instead, which routes the same way and then, in the same
# session, repairs on the extracted wires and routes the changed nets again.
ECO_ROUTE ?= 0
empty :=
space := $(empty) $(empty)
ROUTE_SCRIPT := $(if $(filter 1,$(ECO_ROUTE)),flow/eco.tcl,flow/detail_route.tcl)
ECO_FILES := $(if $(filter 1,$(ECO_ROUTE)),$(space)flow/eco.tcl flow/budgets.tcl flow/reports.tcl flow/$(LEVEL)/eco.mk $(PART_CLOCK_REPORT))
ECO_VALUES := $(if $(filter 1,$(ECO_ROUTE)),$(space)$(POST_CTS_VALUES) $(GRT_LAYER_ADJUSTMENTS) $(HOLD_SLACK_MARGIN) $(HOLD_BUFFER_PERCENT) $(SETUP_SLACK_MARGIN) $(ECO_SLEW_MARGIN) $(ECO_BUDGET_MARGIN) $(CUT_RESISTANCE) $(RCX_RULES))
export ECO_SLEW_MARGIN ECO_BUDGET_MARGIN PART_CLOCK_REPORT
ifeq ($(ECO_ROUTE),1)
$(BUILD_DIR)/5_route.odb: private FLOW_CORNERS := $(POST_CTS_CORNERS)
endif
$(BUILD_DIR)/5_route.inputs: $(BUILD_DIR)/5_grt.odb FORCE
	$(call stamp,$< $(COMMON_TCL) $(LAYOUT_MK) flow/detail_route.tcl$(ECO_FILES),$(OPENROAD_VALUES) $(MIN_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(MAX_ROUTING_LAYER) $(DETAILED_ROUTE_ITERATIONS)$(ECO_VALUES))
$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/5_route.inputs
	$(call openroad,$(ROUTE_SCRIPT),5_route)

# 5s. For a level with ECO_ROUTE = 1: hold repair on the routed database by
# swapping launching flops for a slower threshold flavour of the same
# footprint, so no wire changes
ROUTED_STAGE := $(if $(filter 1,$(ECO_ROUTE)),5_swap,5_route)
export ROUTED_STAGE
$(BUILD_DIR)/5_swap.odb: private FLOW_CORNERS := $(POST_CTS_CORNERS)
$(BUILD_DIR)/5_swap.inputs: $(BUILD_DIR)/5_route.odb FORCE
	$(call stamp,$< $(COMMON_TCL) $(LAYOUT_MK) flow/reports.tcl flow/hold_swap.tcl,$(POST_CTS_VALUES) $(SETUP_SLACK_MARGIN) $(CUT_RESISTANCE) $(RCX_RULES))
$(BUILD_DIR)/5_swap.odb: $(BUILD_DIR)/5_swap.inputs
	export SWAP_STEP=choose; $(call openroad,flow/hold_swap.tcl,5_swap_choose)
	export SWAP_STEP=apply; $(call openroad,flow/hold_swap.tcl,5_swap)

# 6. Fill, final database, DEF, netlist and parasitics, then the final timing
# of each mode as sign-off reads it
FINAL_FILES := $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.spef
$(FINAL_FILES): private FLOW_CORNERS := $(POST_CTS_CORNERS)
$(BUILD_DIR)/6_final.inputs: $(BUILD_DIR)/$(ROUTED_STAGE).odb FORCE
	$(call stamp,$< $(COMMON_TCL) $(LAYOUT_MK) flow/reports.tcl flow/final.tcl flow/final_report.tcl constraints/$(LEVEL).shift.sdc,$(POST_CTS_VALUES) $(FILL_CELLS) $(TAP_CELL) $(CUT_RESISTANCE) $(RCX_RULES))
$(FINAL_FILES) &: $(BUILD_DIR)/6_final.inputs
	$(call openroad,flow/final.tcl,6_final)
	for mode in func shift; do \
	  REPORT_MODE=$$mode $(OPENROAD) flow/final_report.tcl > $(LOG_DIR)/6_report_$$mode.log 2>&1 \
	    || { tail -30 $(LOG_DIR)/6_report_$$mode.log; exit 1; }; \
	done
	python3 scripts/flow_summary.py $(LEVEL) --build $(BUILD_DIR)

# GDS: the final DEF with the platform's layer map, cells kept as instances,
# drawn from the kit's GDS and the hardened blocks' own. The LEF paths are
# absolute: KLayout reads a relative one from the DEF's folder, and a block
# whose LEF it misses is placed mirrored without its offset.
$(BUILD_DIR)/6_final.gds.inputs: $(BUILD_DIR)/6_final.def $(LEVEL_GDS) FORCE
	$(call stamp,$< $(LAYOUT_MK) scripts/stream_gds.py $(LEVEL_GDS) $(KIT_GDS),$(KLAYOUT_TECH) $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(LEVEL_LEFS) $(GDS_ALLOW_EMPTY))
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.gds.inputs
	klayout -zz -r scripts/stream_gds.py -rd design=$(LEVEL) -rd in_def=$(BUILD_DIR)/6_final.def -rd out_gds=$@ \
	  -rd tech=$(KLAYOUT_TECH) -rd lefs="$(abspath $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(LEVEL_LEFS))" \
	  -rd gds_files="$(abspath $(KIT_GDS) $(LEVEL_GDS))" -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(LOG_DIR)/6_gds.log 2>&1 \
	  || { tail -30 $(LOG_DIR)/6_gds.log; exit 1; }

# Views of the routed partition for the top: abstract LEF, one timing model a
# corner, each corner in a session of its own, the netlist, the parasitics of
# each corner and the GDS. VIEW_SOURCE = 3_place gives early views from the
# placed partition, with estimated wires and ideal clocks.
VIEW_SOURCE := 6_final
VIEW_CORNERS := slow typical fast
VIEWS := $(BUILD_DIR)/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/$(LEVEL)_$(corner).lib)
ROUTED_VIEWS := $(BUILD_DIR)/$(LEVEL).v $(BUILD_DIR)/$(LEVEL).gds $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/$(LEVEL)_$(corner).spef)
VIEW_INPUTS := $(BUILD_DIR)/$(VIEW_SOURCE).odb $(if $(filter 6_final,$(VIEW_SOURCE)),$(BUILD_DIR)/6_final.spef)
views: $(VIEWS) $(if $(filter 6_final,$(VIEW_SOURCE)),$(ROUTED_VIEWS))
abstract: views
$(BUILD_DIR)/abstract.inputs: $(VIEW_INPUTS) FORCE
	$(call stamp,$(VIEW_INPUTS) $(COMMON_TCL) $(LAYOUT_MK) flow/abstract.tcl constraints/$(LEVEL).view.sdc,$(OPENROAD_VALUES) $(VIEW_CORNERS) $(VIEW_SOURCE))
$(VIEWS) &: $(BUILD_DIR)/abstract.inputs
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_SOURCE=$(VIEW_SOURCE) $(OPENROAD) flow/abstract.tcl > $(LOG_DIR)/abstract_$$corner.log 2>&1 \
	    || { tail -30 $(LOG_DIR)/abstract_$$corner.log; exit 1; }; \
	done
$(BUILD_DIR)/$(LEVEL).v: $(BUILD_DIR)/6_final.v
	cp $< $@
$(BUILD_DIR)/$(LEVEL).gds: $(BUILD_DIR)/6_final.gds
	cp $< $@
$(BUILD_DIR)/$(LEVEL)_%.spef: $(BUILD_DIR)/6_final.spef
	cp $< $@

# The top needs the partition's views. They are built here when missing;
# 'make views' brings them up to date, and 'make signoff' does so first.
ifeq ($(LEVEL),vcor_top)
$(LEVEL_LEFS) $(LEVEL_SLOW_LIBS) $(LEVEL_TYP_LIBS) $(LEVEL_FAST_LIBS) $(LEVEL_GDS):
	$(MAKE) views LEVEL=vcor_part
endif

# Pictures of the final layouts, drawn by KLayout in batch mode from the final
# GDS and DEF: cells, memories, the partitions' outlines and the ports, with the
# power grid left out
picture:
	$(MAKE) gds LEVEL=vcor_part
	$(MAKE) gds LEVEL=vcor_top
	for level in vcor_part vcor_top; do \
	  width=800; [ $$level = vcor_top ] && width=1200; \
	  klayout -zz -r scripts/layout_picture.py -rd in_gds=build/$$level/6_final.gds -rd design=$$level \
	    -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd in_def=build/$$level/6_final.def \
	    -rd lefs="$(MACRO_LEFS)" -rd out_png=build/$$level/layout.png -rd width=$$width \
	    || exit 1; \
	done

# Every level to GDS, the partition first and the top from its routed views,
# then sign-off of each level (release 1.0), the pin-budget ECO on the routed
# top and its sign-off (release 1.1, mk/eco1.mk), and the project's own checks
# on sign-off's netlists and parasitics of the ECO's layout, each also on its
# bad input. SKIP_SIGNOFF=1 stops after the GDS and the pictures. The sign-off
# runs take long; the verdict of each is in build/signoff/NAME/report.json.
SKIP_SIGNOFF ?= 0
SIGNOFF_ARGS ?= -j 8
ECO1_OWN_CHECKS := CHECK_SOURCE=signoff SIGNOFF_TOP_OUT=build/signoff/vcor_top_eco1 CHECK_TAG=_eco1 FLAT_HOLD_FLOOR_NS=0.005
signoff:
	$(MAKE) views LEVEL=vcor_part
	$(MAKE) picture
	@if [ "$(SKIP_SIGNOFF)" = 1 ]; then echo "sign-off skipped (SKIP_SIGNOFF=1)"; exit 0; fi; \
	status=0; \
	signoff run signoff/vcor_part.toml $(SIGNOFF_ARGS) --out build/signoff/vcor_part || status=1; \
	python3 scripts/power_sources.py --check || status=1; \
	signoff run signoff/vcor_top.toml $(SIGNOFF_ARGS) --out build/signoff/vcor_top || status=1; \
	if $(MAKE) eco1 && $(MAKE) picture-eco1; then \
	  signoff run signoff/vcor_top_eco1.toml $(SIGNOFF_ARGS) --out build/signoff/vcor_top_eco1 || status=1; \
	  $(MAKE) check-own $(ECO1_OWN_CHECKS) || status=1; \
	  $(MAKE) check-own-fail $(ECO1_OWN_CHECKS) || status=1; \
	else \
	  echo "FAIL eco1: the pin-budget ECO did not build"; status=1; \
	fi; \
	exit $$status

# The ECO's layout picture (build/vcor_top/layout_eco1.png)
picture-eco1:
	klayout -zz -r scripts/layout_picture.py -rd in_gds=build/vcor_top/7_eco.gds -rd design=vcor_top \
	  -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd in_def=build/vcor_top/7_eco.def \
	  -rd lefs="$(MACRO_LEFS)" -rd out_png=build/vcor_top/layout_eco1.png -rd width=1200

# The top's feed points in signoff/vcor_top_base.toml (which both top configurations include) against the floorplan's, and
# the same check on a moved point, which must fail
check-power-sources:
	python3 scripts/power_sources.py --check
check-power-sources-fail:
	@mkdir -p build; python3 scripts/power_sources.py --check --generated tests/cases/power_sources_moved.toml \
	  > build/power_sources_fail.log 2>&1; status=$$?; cat build/power_sources_fail.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL power sources VSS: .* first difference at point 0$$' build/power_sources_fail.log; then \
	  echo "PASS moved feed point fails as expected"; \
	else echo "FAIL check-power-sources-fail: the moved feed point did not fail for its difference"; exit 1; fi

# CI: the partition through global placement, then the checks. It fails on a
# constraint name that matches nothing, an unconstrained endpoint, an illegal
# macro, an unconnected supply pin or grid, or a floorplan or scan target.
ci-flow:
	$(MAKE) gpl LEVEL=vcor_part
	$(MAKE) check LEVEL=vcor_part CHECK_STAGE=3_gpl
	$(MAKE) check-floorplan-test LEVEL=vcor_part CHECK_STAGE=3_gpl

CHECK_STAGE ?= 3_place
CHECK_DB  := $(BUILD_DIR)/$(CHECK_STAGE).odb
CHECK_DEF := $(BUILD_DIR)/$(CHECK_STAGE).def
check:
	@mkdir -p $(LOG_DIR) $(BUILD_DIR)/reports
	for mode in func shift; do \
	  CHECK_MODE=$$mode CHECK_DB=$(CHECK_DB) $(OPENROAD) flow/checks.tcl > $(LOG_DIR)/check_$$mode.log 2>&1 \
	    || { tail -30 $(LOG_DIR)/check_$$mode.log; exit 1; }; \
	done
	python3 scripts/check_floorplan.py checks $(LEVEL) --build $(BUILD_DIR)
	python3 scripts/check_floorplan.py level $(LEVEL) --build $(BUILD_DIR) --def $(CHECK_DEF) --stitched

# The floorplan check must fail on a deliberately bad partition floorplan and
# pass on the real one, and fail on a chain file with one flop left out of
# chain 0 (made from the real one)
check-floorplan-test:
	! python3 scripts/check_floorplan.py level vcor_part --def tests/cases/vcor_part_bad_floorplan.def --build $(BUILD_DIR)
	python3 scripts/check_floorplan.py level vcor_part --def $(CHECK_DEF) --build $(BUILD_DIR)
	awk '$$1 == "chain" && $$2 == 0 {$$3 = $$3 - 1; $$4 = ""} {print}' $(BUILD_DIR)/scan_chains.txt > $(BUILD_DIR)/bad_scan_chains.txt
	python3 scripts/check_floorplan.py level vcor_part --def $(CHECK_DEF) --build $(BUILD_DIR) --stitched \
	  --chains $(BUILD_DIR)/bad_scan_chains.txt > $(BUILD_DIR)/bad_scan_chains.log; test $$? -eq 1
	grep -q "MISS  every scan flop in exactly one chain" $(BUILD_DIR)/bad_scan_chains.log

# An own script in the flow's environment, for inspection: make tcl SCRIPT=FILE
tcl:
	$(OPENROAD) $(SCRIPT)

# Continuous integration and the project's own checks
include mk/ci.mk mk/checks.mk mk/formal.mk
include mk/eco1.mk mk/units.mk
include mk/handoff.mk
