# Release 1.1: the pin-budget ECO on the routed top of release 1.0, included from the Makefile.
#
#   eco1          the ECO's database, DEF, netlist, parasitics and GDS (build/vcor_top/7_eco.*)
#   eco1-margins  the flat margins of release 1.0 that the ECO starts from
#
# The ECO reads 6_final.odb of the top as release 1.0 builds it, sign-off's parasitics of that database
# (build/signoff/vcor_top, from 'signoff run signoff/vcor_top.toml') and the flat timing's pin margins on it
# (scripts/flat_timing.py on sign-off's netlists and parasitics, judged by scripts/pin_budgets.py --margins). It
# changes nothing that release 1.0 is built from: the stages up to 6_final keep their input stamps.

ECO1_NAME        := 7_eco
ECO1_DIR         := build/vcor_top
ECO1_START_OUT   := build/signoff/vcor_top
ECO1_MARGINS     := $(ECO1_DIR)/$(ECO1_NAME)_margins.tsv
ECO1_START_FLAT  := $(CHECKS_DIR)/flat_signoff
ECO1_START_TABLES := $(foreach mode,func shift,$(foreach corner,slow fast,$(ECO1_START_FLAT)/$(mode)_$(corner).pins.tsv))
# Guards (ps) over the flat check's bounds, for the error of the estimated wires on the changed nets: a pin is
# worked on until its top side keeps 30 + ECO_GUARD_SETUP ps and its scan_in arrives ECO_GUARD_HOLD ps after its
# 40 ps hold budget
ECO_GUARD_SETUP  := 10
ECO_GUARD_HOLD   := 8
# Changes at most for one pin
ECO_MAX_CHANGES  := 4
ECO1_VALUES      := $(ECO_GUARD_SETUP) $(ECO_GUARD_HOLD) $(ECO_MAX_CHANGES) $(HOLD_SLACK_MARGIN) $(DONT_USE_CELLS) \
                    $(FILL_CELLS) $(TAP_CELL) $(CUT_RESISTANCE) $(RCX_RULES) $(GRT_LAYER_ADJUSTMENTS) \
                    $(MIN_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(MAX_ROUTING_LAYER) $(DETAILED_ROUTE_ITERATIONS)
ECO1_ENV         := ECO_START=$(ECO1_DIR)/6_final.odb ECO_SPEF_SLOW=$(ECO1_START_OUT)/parasitics/SS.spef \
                    ECO_SPEF_FAST=$(ECO1_START_OUT)/parasitics/FF.spef ECO_MARGINS=$(ECO1_MARGINS) \
                    ECO_PLAN=$(ECO1_DIR)/$(ECO1_NAME)_plan.txt ECO_NAME=$(ECO1_NAME) ECO_GUARD_SETUP=$(ECO_GUARD_SETUP) \
                    ECO_GUARD_HOLD=$(ECO_GUARD_HOLD) ECO_MAX_CHANGES=$(ECO_MAX_CHANGES) FLOW_CORNERS="slow fast"
ECO1_FILES       := $(ECO1_DIR)/$(ECO1_NAME).odb $(ECO1_DIR)/$(ECO1_NAME).def $(ECO1_DIR)/$(ECO1_NAME).v \
                    $(ECO1_DIR)/$(ECO1_NAME).spef

.PHONY: eco1 eco1-margins report-port-skew

eco1:
	$(MAKE) $(ECO1_DIR)/$(ECO1_NAME).gds LEVEL=vcor_top

# The flat tables of release 1.0 and their margins. The table is rewritten only when its content changes, so that
# the ECO runs again only then. pin_budgets.py exits 1 on a missed budget, which is what the ECO is for, and 2
# when it cannot run.
eco1-margins:
	@test -f $(ECO1_START_OUT)/layout/final.v || { echo "FAIL eco1: no sign-off of release 1.0 in $(ECO1_START_OUT)"; exit 1; }
	$(CHECK_MAKE) flat-tables CHECK_SOURCE=signoff SIGNOFF_TOP_OUT=$(ECO1_START_OUT) CHECK_TAG=
	@mkdir -p $(ECO1_DIR)/reports
	python3 scripts/pin_budgets.py $(ECO1_START_TABLES) --margins $(ECO1_MARGINS).new \
	  > $(ECO1_DIR)/reports/$(ECO1_NAME)_budgets_before.txt; status=$$?; \
	  tail -3 $(ECO1_DIR)/reports/$(ECO1_NAME)_budgets_before.txt; \
	  if [ $$status -gt 1 ] || [ ! -s $(ECO1_MARGINS).new ]; then echo "FAIL eco1: no margins of release 1.0"; exit 1; fi
	@if cmp -s $(ECO1_MARGINS).new $(ECO1_MARGINS); then rm $(ECO1_MARGINS).new; \
	  else mv $(ECO1_MARGINS).new $(ECO1_MARGINS); echo "$(ECO1_MARGINS): changed"; fi

ifeq ($(LEVEL),vcor_top)
$(ECO1_MARGINS): eco1-margins
	@test -s $@

$(BUILD_DIR)/$(ECO1_NAME).inputs: $(BUILD_DIR)/6_final.odb $(ECO1_MARGINS) FORCE
	$(call stamp,$< $(ECO1_MARGINS) $(COMMON_TCL) $(LAYOUT_MK) flow/reports.tcl flow/vcor_top/eco_budgets.tcl mk/eco1.mk,$(OPENROAD_VALUES) $(ECO1_VALUES))

# Choose the changes, then make them, place, route and fill
$(BUILD_DIR)/$(ECO1_NAME)_plan.txt: $(BUILD_DIR)/$(ECO1_NAME).inputs
	export ECO_STEP=choose ECO_LOG=$(LOG_DIR)/$(ECO1_NAME)_choose.log $(ECO1_ENV); \
	  $(call openroad,flow/vcor_top/eco_budgets.tcl,$(ECO1_NAME)_choose)
$(ECO1_FILES) &: $(BUILD_DIR)/$(ECO1_NAME)_plan.txt
	export ECO_STEP=apply ECO_LOG=$(LOG_DIR)/$(ECO1_NAME).log $(ECO1_ENV); \
	  $(call openroad,flow/vcor_top/eco_budgets.tcl,$(ECO1_NAME))

$(BUILD_DIR)/$(ECO1_NAME).gds.inputs: $(BUILD_DIR)/$(ECO1_NAME).def $(LEVEL_GDS) FORCE
	$(call stamp,$< $(LAYOUT_MK) scripts/stream_gds.py $(LEVEL_GDS) $(KIT_GDS),$(KLAYOUT_TECH) $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(LEVEL_LEFS) $(GDS_ALLOW_EMPTY))
$(BUILD_DIR)/$(ECO1_NAME).gds: $(BUILD_DIR)/$(ECO1_NAME).gds.inputs
	klayout -zz -r scripts/stream_gds.py -rd design=$(LEVEL) -rd in_def=$(BUILD_DIR)/$(ECO1_NAME).def -rd out_gds=$@ \
	  -rd tech=$(KLAYOUT_TECH) -rd lefs="$(abspath $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(LEVEL_LEFS))" \
	  -rd gds_files="$(abspath $(KIT_GDS) $(LEVEL_GDS))" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  > $(LOG_DIR)/$(ECO1_NAME)_gds.log 2>&1 || { tail -30 $(LOG_DIR)/$(ECO1_NAME)_gds.log; exit 1; }
endif

# The clock arrival at the top's port registers on sign-off's slow parasitics of release 1.0, with the clock path of
# the earliest and latest and of the normalization pipeline's valid[4] register (a report for runs/, not a check)
SKEW_PINS ?= u_readout.u_norm.valid?4?*/CLK
report-port-skew:
	@mkdir -p build/vcor_top/reports
	$(MAKE) tcl LEVEL=vcor_top SCRIPT=scripts/port_skew.tcl FLOW_CORNERS=slow SKEW_DB=build/vcor_top/6_final.odb \
	  SKEW_SPEF=$(ECO1_START_OUT)/parasitics/SS.spef SKEW_CORNER=slow SKEW_PINS='$(SKEW_PINS)' \
	  > build/vcor_top/reports/port_skew.txt 2>&1 || { tail -20 build/vcor_top/reports/port_skew.txt; exit 1; }
	grep -v -E '^\[(INFO|WARNING)' build/vcor_top/reports/port_skew.txt | grep -A200 '^SKEW corner' | head -80
