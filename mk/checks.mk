# Own checks of Valaam-COR that sign-off does not make, included from the Makefile.
#
#   check-flat        flat timing of both levels in OpenSTA, slow and fast, func and shift  (needs layout)
#   check-budgets     both sides of each partition pin budget in all four copies, flat    (needs layout)
#   check-four-state  four-state reset simulation of the RTL in Icarus                    (RTL only, for CI)
#   check-scan        scan shift through every chain of both final netlists               (needs layout)
#   check-targets     utilization, SLVT share, outline and channels                       (needs layout)
#   check-own         all of the above, each run even when one fails
#   check-own-fail    each check on a bad input: passes only if every one fails as expected
#   fail-scan-control the scan bench with scan_en falling too close to a capture edge: passes only if it fails
#
# Each target exits non-zero on a miss and when it cannot run. CHECK_SOURCE picks the layout files:
#   signoff  (default) what sign-off writes: OUT/layout/final.v, final.def and OUT/parasitics/SS.spef, FF.spef
#   flow     the flow's final netlists, DEF and SPEF: build/LEVEL/6_final.v, .def and .spef (one SPEF serves both
#            corners, as the kit has one set of extraction rules)
#   placed   netlists written from the placed databases, parasitics estimated from placement, ideal clocks

CHECK_SOURCE     ?= signoff
CHECKS_DIR       := build/checks
CHECK_THREADS    ?= 4
CHECK_TIMEOUT    ?= 3600
SIGNOFF_PART_OUT ?= build/signoff/vcor_part
SIGNOFF_TOP_OUT  ?= build/signoff/vcor_top
FLOW_FINAL       ?= 6_final
# The top's final stage for CHECK_SOURCE=flow (7_eco: the pin-budget ECO's database)
TOP_FLOW_FINAL   ?= $(FLOW_FINAL)

ifeq ($(CHECK_SOURCE),signoff)
CHECK_PART_NETLIST := $(SIGNOFF_PART_OUT)/layout/final.v
CHECK_TOP_NETLIST  := $(SIGNOFF_TOP_OUT)/layout/final.v
CHECK_TOP_DEF      := $(SIGNOFF_TOP_OUT)/layout/final.def
CHECK_PARASITICS   := --part-spef slow=$(SIGNOFF_PART_OUT)/parasitics/SS.spef --part-spef fast=$(SIGNOFF_PART_OUT)/parasitics/FF.spef \
                      --top-spef slow=$(SIGNOFF_TOP_OUT)/parasitics/SS.spef --top-spef fast=$(SIGNOFF_TOP_OUT)/parasitics/FF.spef
CHECK_CLOCKS       := propagated
else ifeq ($(CHECK_SOURCE),flow)
CHECK_PART_NETLIST := build/vcor_part/$(FLOW_FINAL).v
CHECK_TOP_NETLIST  := build/vcor_top/$(TOP_FLOW_FINAL).v
CHECK_TOP_DEF      := build/vcor_top/$(TOP_FLOW_FINAL).def
CHECK_PARASITICS   := --part-spef all=build/vcor_part/$(FLOW_FINAL).spef --top-spef all=build/vcor_top/$(TOP_FLOW_FINAL).spef
CHECK_CLOCKS       := propagated
else ifeq ($(CHECK_SOURCE),placed)
CHECK_PART_NETLIST := $(CHECKS_DIR)/placed/vcor_part.v
CHECK_TOP_NETLIST  := $(CHECKS_DIR)/placed/vcor_top.v
CHECK_TOP_DEF      := build/vcor_top/3_place.def
CHECK_PARASITICS   := --part-spef all=$(CHECKS_DIR)/placed/vcor_part.spef --top-spef all=$(CHECKS_DIR)/placed/vcor_top.spef
CHECK_CLOCKS       := ideal
else
$(error CHECK_SOURCE is signoff, flow or placed, not $(CHECK_SOURCE))
endif

CHECK_COMMA  := ,
CHECK_MAKE   := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
CHECK_RTL    := $(sort $(wildcard rtl/*.sv))
CHECK_MODELS := $(sort $(wildcard models/*.v))
# CHECK_TAG keeps the results of one layout apart from another's (_eco1: the top's pin-budget ECO)
CHECK_TAG    ?=
# Least flat hold slack that passes (ns); the ECO's checks ask for 0.005
FLAT_HOLD_FLOOR_NS ?= 0
FLAT_DIR     := $(CHECKS_DIR)/flat_$(CHECK_SOURCE)$(CHECK_TAG)
FLAT_TABLES  := $(foreach mode,func shift,$(foreach corner,slow fast,$(FLAT_DIR)/$(mode)_$(corner).pins.tsv))
FLAT_RUN     := python3 scripts/flat_timing.py run --part-netlist $(CHECK_PART_NETLIST) --top-netlist $(CHECK_TOP_NETLIST) \
                $(CHECK_PARASITICS) --clocks $(CHECK_CLOCKS) --threads $(CHECK_THREADS) --timeout $(CHECK_TIMEOUT)
FOUR_STATE_DIR := $(CHECKS_DIR)/four_state
SCAN_DIR     := $(CHECKS_DIR)/scan_$(CHECK_SOURCE)$(CHECK_TAG)
FAIL_DIR     := $(CHECKS_DIR)/fail$(CHECK_TAG)

.PHONY: flat-tables check-flat check-budgets check-four-state check-scan check-targets check-own check-own-fail check-layout-files

# Netlists and estimated parasitics of the placed databases, rewritten only when a database changes
check-layout-files:
ifeq ($(CHECK_SOURCE),placed)
	python3 scripts/flat_timing.py export --odb build/vcor_part/3_place.odb --netlist $(CHECKS_DIR)/placed/vcor_part.v \
	  --spef $(CHECKS_DIR)/placed/vcor_part.spef --lib-out $(CHECKS_DIR)/lib/slow --threads $(CHECK_THREADS)
	python3 scripts/flat_timing.py export --odb build/vcor_top/3_place.odb --netlist $(CHECKS_DIR)/placed/vcor_top.v \
	  --spef $(CHECKS_DIR)/placed/vcor_top.spef --extra-lib build/vcor_part/vcor_part_slow.lib --lib-out $(CHECKS_DIR)/lib/slow \
	  --threads $(CHECK_THREADS)
endif
	@echo "check inputs ($(CHECK_SOURCE)): $(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST), clocks $(CHECK_CLOCKS)"

# 1. Flat timing: one sta session for each corner and mode, kept while its inputs are unchanged
check-flat: check-layout-files
	$(FLAT_RUN) --out $(FLAT_DIR)
	python3 scripts/flat_timing.py judge --out $(FLAT_DIR) --hold-floor-ns $(FLAT_HOLD_FLOOR_NS)

# The flat timing's tables alone, with no verdict (the pin-budget ECO reads them)
flat-tables: check-layout-files
	$(FLAT_RUN) --out $(FLAT_DIR)

# 2. Partition pin budgets, from the same sessions
check-budgets: check-layout-files
	$(FLAT_RUN) --out $(FLAT_DIR)
	python3 scripts/pin_budgets.py $(FLAT_TABLES)

# 3. Four-state reset run of the RTL: the run must end with FOUR-STATE PASS
# $(call four_state,NAME,RTL FILES,PLUSARGS)
four_state = mkdir -p $(FOUR_STATE_DIR) && \
	iverilog -g2012 -s vcor_four_state_tb -o $(FOUR_STATE_DIR)/$(1).vvp tb/vcor_four_state_tb.sv $(2) $(CHECK_MODELS) \
	  > $(FOUR_STATE_DIR)/$(1).compile.log 2>&1 || { tail -20 $(FOUR_STATE_DIR)/$(1).compile.log; exit 1; }; \
	timeout $(CHECK_TIMEOUT) vvp -n $(FOUR_STATE_DIR)/$(1).vvp $(3) > $(FOUR_STATE_DIR)/$(1).log 2>&1; \
	status=$$?; grep -E '^(ERROR|FOUR-STATE)' $(FOUR_STATE_DIR)/$(1).log | tail -25; \
	if [ $$status -ne 0 ]; then echo "FAIL four-state run $(1) stopped with status $$status"; exit 1; fi; \
	grep -q '^FOUR-STATE PASS' $(FOUR_STATE_DIR)/$(1).log

check-four-state:
	@$(call four_state,rtl,$(CHECK_RTL),)

# 4. Scan shift: the partition's netlist alone, then the top's with the partition's linked in
check-scan: check-layout-files
	python3 scripts/scan_shift.py --level vcor_part --netlist $(CHECK_PART_NETLIST) \
	  --chains build/vcor_part/scan_chains.txt --out $(SCAN_DIR)/vcor_part --timeout $(CHECK_TIMEOUT)
	python3 scripts/scan_shift.py --level vcor_top --netlist $(CHECK_TOP_NETLIST) --part-netlist $(CHECK_PART_NETLIST) \
	  --chains build/vcor_top/scan_chains.txt --part-chains build/vcor_part/scan_chains.txt \
	  --out $(SCAN_DIR)/vcor_top --timeout $(CHECK_TIMEOUT)

# 5. Targets from the floorplan report, the final netlists and the top's DEF
check-targets: check-layout-files
	python3 scripts/check_targets.py --floorplan-report build/vcor_part/reports/2_floorplan.txt \
	  --part-netlist $(CHECK_PART_NETLIST) --top-netlist $(CHECK_TOP_NETLIST) --top-def $(CHECK_TOP_DEF) \
	  --part-lef build/vcor_part/vcor_part.lef

# All checks, one after the other (each run uses up to CHECK_THREADS threads), every one run even after a failure
OWN_CHECKS := check-four-state check-targets check-flat check-budgets check-scan
check-own:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(CHECK_MAKE) $$check CHECK_SOURCE=$(CHECK_SOURCE) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-own: failed:$$failed"; exit 1; fi; \
	echo "check-own: all $(words $(OWN_CHECKS)) checks passed"

# Seen to fail: each check on a bad input must fail, and for the expected reason
# $(call expect_failure,NAME,PATTERN,COMMAND)
expect_failure = mkdir -p $(FAIL_DIR) && ( $(3) ) > $(FAIL_DIR)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q -E '$(2)' $(FAIL_DIR)/$(1).log; then \
	  echo "PASS $(1) fails as expected: $$(grep -m1 -E '$(2)' $(FAIL_DIR)/$(1).log)"; \
	else \
	  echo "FAIL $(1) did not fail as expected (status $$status); see $(FAIL_DIR)/$(1).log"; tail -5 $(FAIL_DIR)/$(1).log; exit 1; \
	fi

FAIL_CHECKS := fail-flat fail-budgets fail-four-state-reset fail-four-state-copy fail-scan-swap fail-scan-cut \
               fail-scan-control fail-targets
.PHONY: $(FAIL_CHECKS)

fail-flat: check-layout-files
	@$(call expect_failure,flat,FAIL flat timing func\.slow: setup WNS,\
	  $(FLAT_RUN) --out $(FAIL_DIR)/flat --corners slow --modes func --extra-sdc tests/cases/flat_tight_clock.sdc && \
	  python3 scripts/flat_timing.py judge --out $(FAIL_DIR)/flat --corners slow --modes func)
	@$(call expect_failure,flat_hold_floor,FAIL flat timing [a-z]+\.fast: hold WNS [0-9.]+ ns$(CHECK_COMMA) below the floor,\
	  python3 scripts/flat_timing.py judge --out $(FLAT_DIR) --hold-floor-ns 1.0)

# Each bad table misses on one side of one pin only, by the margin alone: u_part1's smp_data[17] on the top's side,
# u_part2's rd_data[5] on the partition's side, u_part3's scan_in[2] before its hold budget; any other failure line
# means the table or the check is wrong
fail-budgets:
	@$(call expect_failure,budgets_top,FAIL pin budget func slow u_part1 smp top side: input smp_data\[17\],\
	  python3 scripts/pin_budgets.py tests/cases/pin_budgets_late.tsv --modes func --corners slow)
	@$(call expect_failure,budgets_partition,FAIL pin budget func slow u_part2 rd_data partition side: output rd_data\[5\],\
	  python3 scripts/pin_budgets.py tests/cases/pin_budgets_inside.tsv --modes func --corners slow)
	@$(call expect_failure,budgets_hold,FAIL pin budget func fast u_part3 scan_in hold: input scan_in\[2\],\
	  python3 scripts/pin_budgets.py tests/cases/pin_budgets_early.tsv --modes func --corners fast)
	@for case in budgets_top budgets_partition budgets_hold; do \
	  lines=$$(grep -c '^FAIL pin budget ' $(FAIL_DIR)/$$case.log); \
	  [ "$$lines" -eq 1 ] || { echo "FAIL $$case: $$lines failure lines, expected 1; see $(FAIL_DIR)/$$case.log"; exit 1; }; \
	done

# A reset of 2 cycles leaves control outputs unknown
fail-four-state-reset:
	@$(call expect_failure,four_state_reset,is x,$(call four_state,short_reset,$(CHECK_RTL),+reset_cycles=2))

# A copy of the RTL in which the snapshot stations' valid bit has lost its reset
fail-four-state-copy:
	@rm -rf $(FAIL_DIR)/bad_rtl && mkdir -p $(FAIL_DIR)/bad_rtl && cp $(CHECK_RTL) $(FAIL_DIR)/bad_rtl/ && \
	  sed -i "s/out_valid <= 1'b0;/out_valid <= out_valid;/" $(FAIL_DIR)/bad_rtl/vcor_snapshot.sv && \
	  ! cmp -s rtl/vcor_snapshot.sv $(FAIL_DIR)/bad_rtl/vcor_snapshot.sv || \
	  { echo "FAIL four_state_copy: the snapshot station's reset was not found in rtl/vcor_snapshot.sv"; exit 1; }
	@$(call expect_failure,four_state_copy,snp_out_valid is x,\
	  $(call four_state,bad_copy,$(addprefix $(FAIL_DIR)/bad_rtl/,$(notdir $(CHECK_RTL))),))

fail-scan-swap: check-layout-files
	@$(call expect_failure,scan_swap,ERROR chain at port 1$(CHECK_COMMA) flop 50[12] of,\
	  python3 scripts/scan_shift.py --level vcor_part --netlist $(CHECK_PART_NETLIST) \
	    --chains build/vcor_part/scan_chains.txt --out $(FAIL_DIR)/scan_swap --swap 1:500 --timeout $(CHECK_TIMEOUT))

fail-scan-cut: check-layout-files
	@$(call expect_failure,scan_cut,scan_out\[2\] is x,\
	  python3 scripts/scan_shift.py --level vcor_part --netlist $(CHECK_PART_NETLIST) \
	    --chains build/vcor_part/scan_chains.txt --out $(FAIL_DIR)/scan_cut --cut 2:600 --timeout $(CHECK_TIMEOUT))

# scan_en falls 6 ns before the last capture edges, against the 10 functional cycles of the SDC's multicycle. The
# harness is built by a normal run, which must pass, and its bench is then run again with the short setup.
fail-scan-control: check-layout-files
	@$(call expect_failure,scan_control,ERROR [0-9.]+ ns: capture edge 6\.0 ns after a change of scan_en or test_mode,\
	  python3 scripts/scan_shift.py --level vcor_part --netlist $(CHECK_PART_NETLIST) \
	    --chains build/vcor_part/scan_chains.txt --out $(FAIL_DIR)/scan_control --timeout $(CHECK_TIMEOUT) && \
	  timeout $(CHECK_TIMEOUT) vvp -n $(FAIL_DIR)/scan_control/scan.vvp +chains=$(FAIL_DIR)/scan_control/chains.txt \
	    +capture_setup_ns=6 | awk '{ print } /^SCAN PASS/ { passed = 1 } END { exit !passed }')

fail-targets:
	@$(call expect_failure,targets,FAIL vertical channel 16,\
	  python3 scripts/check_targets.py --floorplan-report tests/cases/targets_bad_floorplan.txt \
	    --part-netlist tests/cases/targets_bad_netlist.v --top-netlist tests/cases/targets_bad_netlist.v \
	    --top-def tests/cases/targets_bad_top.def --part-lef tests/cases/targets_bad_part.lef)
	@for miss in 'FAIL partition starting utilization' 'FAIL part SLVT' 'FAIL top outline'; do \
	  grep -q "$$miss" $(FAIL_DIR)/targets.log || { echo "FAIL targets: no line '$$miss'"; exit 1; }; \
	done

check-own-fail:
	@failed=""; \
	for check in $(FAIL_CHECKS); do \
	  $(CHECK_MAKE) $$check CHECK_SOURCE=$(CHECK_SOURCE) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-own-fail: did not fail as expected:$$failed"; exit 1; fi; \
	echo "check-own-fail: all $(words $(FAIL_CHECKS)) bad inputs failed as expected"
