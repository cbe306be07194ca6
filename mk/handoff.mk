# Hand-off views, made from the signed-off layouts of both levels without
# running a flow stage, included at the end of the Makefile.
#
#   handoff              every view into HANDOFF_DIR
#   check-handoff        opens each view once, one PASS or FAIL line a view
#   check-handoff-fail   the same check on bad inputs: passes only if each fails as expected
#
# The source folders are variables, so that a copy of the routed outputs can
# stand in for build/:
#   HANDOFF_PART_DIR, HANDOFF_TOP_DIR          each level's final files and the partition's views
#   HANDOFF_TOP_STAGE                          the top's final stage: 7_eco, the pin-budget ECO of release 1.1
#                                              (6_final gives release 1.0's views)
#   HANDOFF_PART_SIGNOFF, HANDOFF_TOP_SIGNOFF  each level's last full sign-off run (netlists, parasitics)
#   HANDOFF_CONSTRAINTS                        the project's SDC of both levels, which the hand-off writes
#                                              back as plain SDC

HANDOFF_DIR          ?= build/handoff
HANDOFF_WORK         ?= $(HANDOFF_DIR).work
HANDOFF_PART_DIR     ?= build/vcor_part
HANDOFF_TOP_DIR      ?= build/vcor_top
HANDOFF_PART_SIGNOFF ?= build/signoff/vcor_part
HANDOFF_TOP_STAGE    ?= 7_eco
HANDOFF_TOP_SIGNOFF  ?= $(if $(filter 7_eco,$(HANDOFF_TOP_STAGE)),build/signoff/vcor_top_eco1,build/signoff/vcor_top)
HANDOFF_CONSTRAINTS  ?= constraints
HANDOFF_JOBS         ?= 3

HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift
HANDOFF_LEVELS  := vcor_part vcor_top
handoff_kit_corner = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))

HANDOFF_GDS         := $(HANDOFF_DIR)/gds/vcor_top.gds
HANDOFF_NETLIST     := $(HANDOFF_DIR)/netlist/vcor_top.v
HANDOFF_LEF         := $(HANDOFF_DIR)/abstract/vcor_part.lef
HANDOFF_PINS        := $(HANDOFF_DIR)/abstract/vcor_part_pins.csv
HANDOFF_BUDGETS     := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/abstract/vcor_part.$(mode).budgets.sdc)
HANDOFF_LIBERTY     := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/abstract/vcor_part_$(corner).lib)
HANDOFF_PARASITICS  := $(foreach level,$(HANDOFF_LEVELS),\
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/parasitics/$(level)_$(corner).spef))
HANDOFF_SDC         := $(foreach level,$(HANDOFF_LEVELS),\
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/constraints/$(level).$(mode).sdc))
HANDOFF_VIEWS := $(HANDOFF_GDS) $(HANDOFF_NETLIST) $(HANDOFF_LEF) $(HANDOFF_PINS) $(HANDOFF_BUDGETS) \
  $(HANDOFF_LIBERTY) $(HANDOFF_PARASITICS) $(HANDOFF_SDC)

.PHONY: handoff check-handoff check-handoff-fail

handoff: $(HANDOFF_VIEWS)
	cd $(HANDOFF_DIR) && find . -type f ! -name MANIFEST | sort | xargs md5sum > MANIFEST
	@echo "hand-off views in $(HANDOFF_DIR): $(words $(HANDOFF_VIEWS)) files, checksums in $(HANDOFF_DIR)/MANIFEST"

# A copy through a temporary name, so that an interrupted copy leaves no view
handoff_copy = mkdir -p $(@D) && cp $< $@.new && mv $@.new $@

# Assembled GDS: the top's signed-off GDS, with the partition merged as a cell
$(HANDOFF_GDS): $(HANDOFF_TOP_DIR)/$(HANDOFF_TOP_STAGE).gds scripts/handoff_gds.py
	@mkdir -p $(@D) $(HANDOFF_WORK)
	klayout -zz -r scripts/handoff_gds.py -rd in_gds=$< -rd design=vcor_top -rd block=vcor_part -rd out_gds=$@ \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(HANDOFF_WORK)/gds.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/gds.log; exit 1; }
	@grep '^\[INFO\]' $(HANDOFF_WORK)/gds.log

# Flat netlist: sign-off's netlists of both levels, the partition's module first
$(HANDOFF_NETLIST): $(HANDOFF_PART_SIGNOFF)/layout/final.v $(HANDOFF_TOP_SIGNOFF)/layout/final.v \
    scripts/handoff_netlist.py
	python3 scripts/handoff_netlist.py --part $(word 1,$^) --top $(word 2,$^) --out $@

# Partition abstract: LEF, pin order, budgets and timing models
$(HANDOFF_LEF): $(HANDOFF_PART_DIR)/vcor_part.lef
	$(handoff_copy)

$(HANDOFF_PINS): $(HANDOFF_LEF) scripts/handoff_pins.py
	python3 scripts/handoff_pins.py --lef $< --macro vcor_part --out $@

# The budgets are the partition's constraints view of each mode
$(HANDOFF_DIR)/abstract/vcor_part.%.budgets.sdc: $(HANDOFF_DIR)/constraints/vcor_part.%.sdc
	$(handoff_copy)

$(HANDOFF_DIR)/abstract/vcor_part_%.lib: $(HANDOFF_PART_DIR)/vcor_part_%.lib
	$(handoff_copy)

# Parasitics: what sign-off extracted and read, one file a level and corner
define handoff_spef_rule
$(HANDOFF_DIR)/parasitics/$(1)_$(2).spef: $(3)/parasitics/$(call handoff_kit_corner,$(2)).spef
	$$(handoff_copy)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef_rule,vcor_part,$(corner),$(HANDOFF_PART_SIGNOFF))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef_rule,vcor_top,$(corner),$(HANDOFF_TOP_SIGNOFF))))

# Constraints of each level and mode as plain SDC: the project's SDC read in
# OpenROAD on the level's sign-off netlist and slow-corner parasitics, with the
# clock tree built, and written back, so that every port delay names the
# register that the mean clock arrival chose and nothing is sourced. The
# project's SDC itself sources sign-off's SDC procedures and reads a session
# variable.
HANDOFF_SDC_SCRIPTS := scripts/handoff_sdc.py scripts/handoff_sdc.tcl
HANDOFF_SDC_WRITE = python3 scripts/handoff_sdc.py --mode $* --sdc $(word 1,$^) --netlist $(word 2,$^) \
  --spef $(word 3,$^) --out $@ --work $(HANDOFF_WORK)/constraints

$(HANDOFF_DIR)/constraints/vcor_part.%.sdc: $(HANDOFF_CONSTRAINTS)/vcor_part.%.sdc \
    $(HANDOFF_PART_SIGNOFF)/layout/final.v $(HANDOFF_PART_SIGNOFF)/parasitics/SS.spef $(HANDOFF_SDC_SCRIPTS)
	$(HANDOFF_SDC_WRITE) --design vcor_part --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)

$(HANDOFF_DIR)/constraints/vcor_top.%.sdc: $(HANDOFF_CONSTRAINTS)/vcor_top.%.sdc \
    $(HANDOFF_TOP_SIGNOFF)/layout/final.v $(HANDOFF_TOP_SIGNOFF)/parasitics/SS.spef \
    $(HANDOFF_PART_DIR)/vcor_part.lef $(HANDOFF_PART_DIR)/vcor_part_slow.lib $(HANDOFF_SDC_SCRIPTS)
	$(HANDOFF_SDC_WRITE) --design vcor_top --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(word 4,$^) --lib $(word 5,$^)

HANDOFF_CHECK := python3 scripts/check_handoff.py --handoff $(HANDOFF_DIR) --part-dir $(HANDOFF_PART_DIR) \
  --top-dir $(HANDOFF_TOP_DIR) --top-stage $(HANDOFF_TOP_STAGE) --part-signoff $(HANDOFF_PART_SIGNOFF) --jobs $(HANDOFF_JOBS)

check-handoff:
	$(HANDOFF_CHECK) --work $(HANDOFF_WORK)/check

# Bad inputs: a flat netlist whose partition module is missing (tests/cases),
# the hand-off's LEF with the pin rd_en taken out, the project's own
# partition SDC in place of the hand-off's (it sources sign-off's script),
# and the hand-off's top SDC with the hold budget of cfg_valid taken out
HANDOFF_FAIL := $(HANDOFF_WORK)/fail
check-handoff-fail:
	@mkdir -p $(HANDOFF_FAIL)
	@$(HANDOFF_CHECK) --work $(HANDOFF_FAIL)/netlist --only netlist --netlist tests/cases/handoff_bad_netlist.v \
	  > $(HANDOFF_FAIL)/netlist.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL netlist: .*module vcor_part not found' $(HANDOFF_FAIL)/netlist.log; then \
	  echo "PASS bad netlist fails as expected: $$(grep -m1 '^FAIL netlist' $(HANDOFF_FAIL)/netlist.log | cut -c1-200)"; \
	else \
	  echo "FAIL bad netlist did not fail as expected (status $$status); see $(HANDOFF_FAIL)/netlist.log"; exit 1; \
	fi
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  out, count = re.subn(r"  PIN rd_en\n.*?  END rd_en\n", "", text, flags=re.S); \
	  sys.exit("rd_en not found in " + sys.argv[1]) if count != 1 else open(sys.argv[2], "w").write(out)' \
	  $(HANDOFF_LEF) $(HANDOFF_FAIL)/vcor_part_no_rd_en.lef
	@$(HANDOFF_CHECK) --work $(HANDOFF_FAIL)/lef --only abstract --lef $(HANDOFF_FAIL)/vcor_part_no_rd_en.lef \
	  > $(HANDOFF_FAIL)/lef.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL abstract: .*pin rd_en of the database is not in the LEF' \
	    $(HANDOFF_FAIL)/lef.log; then \
	  echo "PASS LEF without rd_en fails as expected: $$(grep -m1 '^FAIL abstract' $(HANDOFF_FAIL)/lef.log \
	    | cut -c1-200)"; \
	else \
	  echo "FAIL LEF without rd_en did not fail as expected (status $$status); see $(HANDOFF_FAIL)/lef.log"; exit 1; \
	fi
	@$(HANDOFF_CHECK) --work $(HANDOFF_FAIL)/sdc_source --only constraints \
	  --sdc constraints/vcor_part.func.sdc=$(HANDOFF_CONSTRAINTS)/vcor_part.func.sdc \
	  > $(HANDOFF_FAIL)/sdc_source.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL constraints: .*vcor_part.func.sdc is not plain SDC.*: source /opt/signoff' \
	    $(HANDOFF_FAIL)/sdc_source.log; then \
	  echo "PASS project SDC fails as expected: $$(grep -m1 '^FAIL constraints' $(HANDOFF_FAIL)/sdc_source.log \
	    | cut -c1-200)"; \
	else \
	  echo "FAIL project SDC did not fail as expected (status $$status); see $(HANDOFF_FAIL)/sdc_source.log"; exit 1; \
	fi
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  out, count = re.subn(r"^set_input_delay .* -min .*\[get_ports \{cfg_valid\}\]\n", "", text, flags=re.M); \
	  sys.exit("no -min delay on cfg_valid in " + sys.argv[1]) if count != 1 else open(sys.argv[2], "w").write(out)' \
	  $(HANDOFF_DIR)/constraints/vcor_top.func.sdc $(HANDOFF_FAIL)/vcor_top_no_cfg_valid_min.sdc
	@$(HANDOFF_CHECK) --work $(HANDOFF_FAIL)/sdc_budget --only constraints \
	  --sdc constraints/vcor_top.func.sdc=$(HANDOFF_FAIL)/vcor_top_no_cfg_valid_min.sdc \
	  > $(HANDOFF_FAIL)/sdc_budget.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL constraints: .*missing, first: no input delay -min (rise) on cfg_valid' \
	    $(HANDOFF_FAIL)/sdc_budget.log; then \
	  echo "PASS top SDC without the -min delay of cfg_valid fails as expected: $$(grep -m1 '^FAIL constraints' \
	    $(HANDOFF_FAIL)/sdc_budget.log | cut -c1-200)"; \
	else \
	  echo "FAIL top SDC without the -min delay of cfg_valid did not fail as expected (status $$status); see \
	    $(HANDOFF_FAIL)/sdc_budget.log"; exit 1; \
	fi
