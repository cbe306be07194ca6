# Unit benches of tb/units in Verilator, and the mutant patches of tests/cases that each bench must catch.
#
#   units       every unit bench on the RTL: passes only if each one prints its PASS line and exits 0
#   unit-BENCH  one of them, for example unit-vcor_scale_tb
#   units-fail  each patch applied to a copy of rtl/ under build/units: passes only if its bench fails there with
#               the expected error line
#
# Works standalone (make -f mk/units.mk units) and included from the Makefile. Verilator builds with at most
# UNITS_JOBS jobs and the benches run one at a time. A bench that does not build, crashes or runs past
# UNITS_TIMEOUT seconds fails. The marker bench runs 2^28 cycles and takes one to two minutes.

UNITS_DIR       := build/units
UNITS_JOBS      ?= 2
UNITS_TIMEOUT   ?= 600
UNITS_VERILATOR ?= verilator
UNITS_FLAGS     := --binary --timing --timescale 1ns/1ps -Wno-fatal --build-jobs $(UNITS_JOBS) -O3 \
                   -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"

# Benches and the files each one needs, RTL first
UNIT_BENCHES := vcor_readout_marker_tb vcor_scale_tb
UNIT_RTL_vcor_readout_marker_tb    := vcor_readout_marker.sv clock_gate.sv
UNIT_MODELS_vcor_readout_marker_tb := models/ICGx1_ASAP7_75t_R.v
UNIT_RTL_vcor_scale_tb             := vcor_norm_csa_tree.sv vcor_scale.sv
UNIT_MODELS_vcor_scale_tb          :=

# Mutant patches, each with its bench and the first error line that the mutant must cause
UNIT_MUTANTS := mutant6 mutant16
UNIT_BENCH_mutant6   := vcor_readout_marker_tb
UNIT_EXPECT_mutant6  := ERROR cycle [0-9]+, marker 5: spacing_flag is 0, expected 1
UNIT_BENCH_mutant16  := vcor_scale_tb
UNIT_EXPECT_mutant16 := ERROR cycle 4: count 0x02000000, M 0x0040, H 16: fraction 0xffff, expected 0x8000

# $(call unit_run,BENCH,RTL_DIR,OUT_DIR): build BENCH on the RTL in RTL_DIR and run it; the build log goes to
# OUT_DIR/build.log and the run's to OUT_DIR/run.log, and the run's exit status to OUT_DIR/status
unit_run = rm -rf $(3) && mkdir -p $(3) && \
	if $(UNITS_VERILATOR) $(UNITS_FLAGS) --top-module $(1) -Mdir $(3)/obj -o $(1) tb/units/$(1).sv \
	     $(addprefix $(2)/,$(UNIT_RTL_$(1))) $(UNIT_MODELS_$(1)) > $(3)/build.log 2>&1; then \
	  timeout $(UNITS_TIMEOUT) $(3)/obj/$(1) > $(3)/run.log 2>&1; echo $$? > $(3)/status; \
	else \
	  echo "build failed" > $(3)/run.log; echo build > $(3)/status; \
	fi

# $(call unit_check,BENCH): run BENCH on rtl/ and print its PASS line, or a FAIL line and add it to $$failed
unit_check = $(call unit_run,$(1),rtl,$(UNITS_DIR)/rtl/$(1)); \
	status=$$(cat $(UNITS_DIR)/rtl/$(1)/status); \
	if [ "$$status" = 0 ] && grep -q '^PASS $(1):' $(UNITS_DIR)/rtl/$(1)/run.log && \
	   ! grep -q -E '^(FAIL|ERROR)|%Error' $(UNITS_DIR)/rtl/$(1)/run.log; then \
	  grep '^PASS $(1):' $(UNITS_DIR)/rtl/$(1)/run.log; \
	else \
	  echo "FAIL $(1) (status $$status); see $(UNITS_DIR)/rtl/$(1)/run.log"; \
	  grep -E '^(FAIL|ERROR)' $(UNITS_DIR)/rtl/$(1)/run.log | head -5; \
	  failed="$$failed $(1)"; \
	fi

.PHONY: units units-fail $(addprefix unit-,$(UNIT_BENCHES))

units:
	@failed=""; \
	$(foreach bench,$(UNIT_BENCHES),$(call unit_check,$(bench));) \
	if [ -n "$$failed" ]; then echo "FAIL units:$$failed"; exit 1; fi; \
	echo "PASS units: all $(words $(UNIT_BENCHES)) unit benches passed"

# One bench alone, for example make -f mk/units.mk unit-vcor_scale_tb
$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	@failed=""; \
	$(call unit_check,$*); \
	[ -z "$$failed" ]

# The copy holds all of rtl/, patched, so a patch may touch any RTL file; the check that the copy differs from
# rtl/ catches a patch that no longer applies where it should
units-fail:
	@failed=""; \
	$(foreach mutant,$(UNIT_MUTANTS),\
	  copy=$(UNITS_DIR)/$(mutant); \
	  rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/rtl && \
	  patch -p1 -s -d $$copy < tests/cases/$(mutant).patch && ! diff -q -r rtl $$copy/rtl > /dev/null; \
	  if [ $$? -ne 0 ]; then \
	    echo "FAIL $(mutant): tests/cases/$(mutant).patch does not apply to rtl/ or changes nothing"; \
	    failed="$$failed $(mutant)"; \
	  else \
	    $(call unit_run,$(UNIT_BENCH_$(mutant)),$$copy/rtl,$$copy/run); \
	    status=$$(cat $$copy/run/status); \
	    line=$$(grep -m1 -E '$(UNIT_EXPECT_$(mutant))' $$copy/run/run.log); \
	    if [ "$$status" != 0 ] && [ "$$status" != build ] && [ "$$status" != 124 ] && [ -n "$$line" ] && \
	       grep -q '^FAIL $(UNIT_BENCH_$(mutant)):' $$copy/run/run.log; then \
	      echo "PASS $(mutant) fails as expected: $$line"; \
	      grep '^FAIL $(UNIT_BENCH_$(mutant)):' $$copy/run/run.log; \
	    else \
	      echo "FAIL $(mutant) did not fail as expected (status $$status); see $$copy/run/run.log"; \
	      tail -5 $$copy/run/run.log; \
	      failed="$$failed $(mutant)"; \
	    fi; \
	  fi;) \
	if [ -n "$$failed" ]; then echo "FAIL units-fail: not caught:$$failed"; exit 1; fi; \
	echo "PASS units-fail: all $(words $(UNIT_MUTANTS)) mutant patches fail their benches"
