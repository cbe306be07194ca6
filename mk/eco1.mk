# Release 1.1: the pin-budget ECO on the routed top of release 1.0, included from the Makefile.
#
#   eco1          the ECO's database, DEF, netlist, parasitics and GDS (build/vcor_top/7_eco.*)
#   eco1-margins  the flat margins of release 1.0 that the ECO starts from
#
# The ECO runs in two rounds of flow/eco/eco_budgets.tcl (choose, then apply). Round 1 reads 6_final.odb of the top
# as release 1.0 builds it, sign-off's parasitics of that database (build/signoff/vcor_top, from 'signoff run
# signoff/vcor_top.toml') and the flat timing's pin margins on it (scripts/flat_timing.py on sign-off's netlists and
# parasitics, judged by scripts/pin_budgets.py --margins), and writes 7_eco_r1.*. Round 2 reads round 1's routed
# database, its own extraction and the flat margins on it, works on the pins that round 1's estimate left short,
# and writes 7_eco.*. It changes nothing that release 1.0 is built from: the stages up to 6_final keep their input
# stamps.

ECO1_NAME        := 7_eco
ECO1_R1          := 7_eco_r1
ECO1_DIR         := build/vcor_top
ECO1_START_OUT   := build/signoff/vcor_top
ECO1_MARGINS     := $(ECO1_DIR)/$(ECO1_NAME)_margins.tsv
ECO1_R1_MARGINS  := $(ECO1_DIR)/$(ECO1_R1)_margins.tsv
ECO1_START_FLAT  := $(CHECKS_DIR)/flat_signoff
ECO1_START_TABLES := $(foreach mode,func shift,$(foreach corner,slow fast,$(ECO1_START_FLAT)/$(mode)_$(corner).pins.tsv))
ECO1_R1_FLAT     := $(CHECKS_DIR)/flat_flow_eco_r1
ECO1_R1_TABLES   := $(foreach mode,func shift,$(foreach corner,slow fast,$(ECO1_R1_FLAT)/$(mode)_$(corner).pins.tsv))
# A pin is worked on when a side keeps less than the flat check's bound plus ECO_SELECT ps. Guards (ps) over
# the bounds, for the error of the estimated wires on the changed nets: a pin is worked on until its top side
# keeps 30 + ECO_GUARD_SETUP ps and its scan_in arrives ECO_GUARD_HOLD ps after its 40 ps hold budget, or the
# two shortfalls are as small as the changes make them
ECO_SELECT       := 5
ECO_GUARD_SETUP  := 15
ECO_GUARD_HOLD   := 15
# Changes at most for one pin in a round
ECO_MAX_CHANGES  := 4
ECO1_VALUES      := $(ECO_SELECT) $(ECO_GUARD_SETUP) $(ECO_GUARD_HOLD) $(ECO_MAX_CHANGES) $(HOLD_SLACK_MARGIN) $(DONT_USE_CELLS) \
                    $(FILL_CELLS) $(TAP_CELL) $(CUT_RESISTANCE) $(RCX_RULES) $(GRT_LAYER_ADJUSTMENTS) \
                    $(MIN_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(MAX_ROUTING_LAYER) $(DETAILED_ROUTE_ITERATIONS)
ECO1_GUARDS      := ECO_SELECT=$(ECO_SELECT) ECO_GUARD_SETUP=$(ECO_GUARD_SETUP) ECO_GUARD_HOLD=$(ECO_GUARD_HOLD) \
                    ECO_MAX_CHANGES=$(ECO_MAX_CHANGES) FLOW_CORNERS="slow fast"
ECO1_R1_ENV      := ECO_START=$(ECO1_DIR)/6_final.odb ECO_SPEF_SLOW=$(ECO1_START_OUT)/parasitics/SS.spef \
                    ECO_SPEF_FAST=$(ECO1_START_OUT)/parasitics/FF.spef ECO_MARGINS=$(ECO1_MARGINS) \
                    ECO_PLAN=$(ECO1_DIR)/$(ECO1_R1)_plan.txt ECO_NAME=$(ECO1_R1) $(ECO1_GUARDS)
ECO1_R2_ENV      := ECO_START=$(ECO1_DIR)/$(ECO1_R1).odb ECO_SPEF_SLOW=$(ECO1_DIR)/$(ECO1_R1).spef \
                    ECO_SPEF_FAST=$(ECO1_DIR)/$(ECO1_R1).spef ECO_MARGINS=$(ECO1_R1_MARGINS) \
                    ECO_PLAN=$(ECO1_DIR)/$(ECO1_NAME)_plan.txt ECO_NAME=$(ECO1_NAME) ECO_INSERT_PREFIX=eco2_budget_buf \
                    $(ECO1_GUARDS)
ECO1_R1_FILES    := $(ECO1_DIR)/$(ECO1_R1).odb $(ECO1_DIR)/$(ECO1_R1).def $(ECO1_DIR)/$(ECO1_R1).v \
                    $(ECO1_DIR)/$(ECO1_R1).spef
ECO1_FILES       := $(ECO1_DIR)/$(ECO1_NAME).odb $(ECO1_DIR)/$(ECO1_NAME).def $(ECO1_DIR)/$(ECO1_NAME).v \
                    $(ECO1_DIR)/$(ECO1_NAME).spef

.PHONY: eco1 eco1-margins eco1-r1-margins report-port-skew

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

# The flat tables of round 1's result, on its own extraction and the partition's flow files, and their margins
eco1-r1-margins:
	$(CHECK_MAKE) flat-tables CHECK_SOURCE=flow TOP_FLOW_FINAL=$(ECO1_R1) CHECK_TAG=_eco_r1
	@mkdir -p $(ECO1_DIR)/reports
	python3 scripts/pin_budgets.py $(ECO1_R1_TABLES) --margins $(ECO1_R1_MARGINS).new \
	  > $(ECO1_DIR)/reports/$(ECO1_R1)_budgets.txt; status=$$?; \
	  tail -3 $(ECO1_DIR)/reports/$(ECO1_R1)_budgets.txt; \
	  if [ $$status -gt 1 ] || [ ! -s $(ECO1_R1_MARGINS).new ]; then echo "FAIL eco1: no margins of round 1"; exit 1; fi
	@if cmp -s $(ECO1_R1_MARGINS).new $(ECO1_R1_MARGINS); then rm $(ECO1_R1_MARGINS).new; \
	  else mv $(ECO1_R1_MARGINS).new $(ECO1_R1_MARGINS); echo "$(ECO1_R1_MARGINS): changed"; fi

ifeq ($(LEVEL),vcor_top)
ECO1_SCRIPTS := $(COMMON_TCL) $(LAYOUT_MK) flow/reports.tcl flow/eco/eco_budgets.tcl scripts/spef_nets.py mk/eco1.mk

$(ECO1_MARGINS): eco1-margins
	@test -s $@

# Round 1: choose the changes, then make them, place, route and fill
$(BUILD_DIR)/$(ECO1_R1).inputs: $(BUILD_DIR)/6_final.odb $(ECO1_MARGINS) FORCE
	$(call stamp,$< $(ECO1_MARGINS) $(ECO1_SCRIPTS),$(OPENROAD_VALUES) $(ECO1_VALUES))
$(BUILD_DIR)/$(ECO1_R1)_plan.txt: $(BUILD_DIR)/$(ECO1_R1).inputs
	export ECO_STEP=choose ECO_LOG=$(LOG_DIR)/$(ECO1_R1)_choose.log $(ECO1_R1_ENV); \
	  $(call openroad,flow/eco/eco_budgets.tcl,$(ECO1_R1)_choose)
$(ECO1_R1_FILES) &: $(BUILD_DIR)/$(ECO1_R1)_plan.txt
	export ECO_STEP=apply ECO_LOG=$(LOG_DIR)/$(ECO1_R1).log $(ECO1_R1_ENV); \
	  $(call openroad,flow/eco/eco_budgets.tcl,$(ECO1_R1))

$(ECO1_R1_MARGINS): $(ECO1_R1_FILES)
	$(MAKE) eco1-r1-margins LEVEL=vcor_top
	@test -s $@

# Round 2, on round 1's routed result
$(BUILD_DIR)/$(ECO1_NAME).inputs: $(ECO1_R1_FILES) $(ECO1_R1_MARGINS) FORCE
	$(call stamp,$(ECO1_R1_FILES) $(ECO1_R1_MARGINS) $(ECO1_SCRIPTS),$(OPENROAD_VALUES) $(ECO1_VALUES))
$(BUILD_DIR)/$(ECO1_NAME)_plan.txt: $(BUILD_DIR)/$(ECO1_NAME).inputs
	export ECO_STEP=choose ECO_LOG=$(LOG_DIR)/$(ECO1_NAME)_choose.log $(ECO1_R2_ENV); \
	  $(call openroad,flow/eco/eco_budgets.tcl,$(ECO1_NAME)_choose)
$(ECO1_FILES) &: $(BUILD_DIR)/$(ECO1_NAME)_plan.txt
	export ECO_STEP=apply ECO_LOG=$(LOG_DIR)/$(ECO1_NAME).log $(ECO1_R2_ENV); \
	  $(call openroad,flow/eco/eco_budgets.tcl,$(ECO1_NAME))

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
