# SETTINGS
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_WALL ?= 3600
EQUIVALENCE_MEMORY ?= 8
EQUIVALENCE_EXPECT ?= 0
EQUIVALENCE_FAULT ?= 0

# eqcheck refuses any path through a symbolic link, and build/ may be one.
EQUIVALENCE_WORK ?= $(shell realpath -m $(GRADE_BUILD)/equivalence/$(LEVEL))

EQUIVALENCE_CLOCKS ?= clk
EQUIVALENCE_CONSTANTS ?= scan_en=0 test_mode=0
EQUIVALENCE_SCAN_OUTPUTS ?= scan_out

# Per level
PLACED_DB.sf_bank = $(GRADE_BUILD)/sf_bank/placed.odb
PLACED_DB.sf_discovery = $(GRADE_BUILD)/sf_discovery/placed.odb
PLACED_DB.sf_slice = $(GRADE_BUILD)/sf_slice/results/asap7/sf_slice/base/3_place.odb
PLACED_DB ?= $(PLACED_DB.$(LEVEL))

# The top's own netlist holds the partitions as cells of their slow views.
EQUIVALENCE_RTL.sf_slice = rtl/sf_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv)
EQUIVALENCE_RTL ?= $(or $(EQUIVALENCE_RTL.$(LEVEL)),$(RTL_FILES))

EQUIVALENCE_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIVALENCE_LIBS.common = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib,$(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_$(group))) \
  $(EQUIVALENCE_LIB_DIR)/fakeram_256x128.lib $(EQUIVALENCE_LIB_DIR)/fakeram7_256x32.lib
BANK_VIEWS ?= $(CURDIR)/$(GRADE_BUILD)/sf_bank/views
DISCOVERY_VIEWS ?= $(CURDIR)/$(GRADE_BUILD)/sf_discovery/views
EQUIVALENCE_LIBS.sf_slice = $(shell realpath -m $(BANK_VIEWS)/sf_bank_slow.lib $(DISCOVERY_VIEWS)/sf_discovery_slow.lib)
EQUIVALENCE_LIBS ?= $(EQUIVALENCE_LIBS.common) $(EQUIVALENCE_LIBS.$(LEVEL))

# Stages of the synthesis run that made the netlist. They only guide the search, so the check runs
# without them where synthesis wrote none.
EQUIVALENCE_STAGES ?= $(abspath $(GRADE_BUILD)/$(LEVEL)/stages)

empty :=
space := $(empty) $(empty)
comma := ,
quoted_list = $(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))

.PHONY: equivalence equivalence-fault

# EQUIVALENCE
equivalence:
	@test -f $(PLACED_DB) || (echo "$(LEVEL): no placed database $(PLACED_DB)"; false)
	rm -rf $(EQUIVALENCE_WORK)
	mkdir -p $(EQUIVALENCE_WORK)/in

	gatesyn ref --top $(LEVEL) $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) \
	  $(foreach port,$(EQUIVALENCE_SCAN_OUTPUTS),--remove-port $(port)) --threads $(EQUIVALENCE_THREADS) \
	  --findings $(EQUIVALENCE_WORK)/in/ref.findings -o $(EQUIVALENCE_WORK)/in/ref.v $(EQUIVALENCE_RTL) \
	  > $(EQUIVALENCE_WORK)/ref.log 2>&1 || (tail -20 $(EQUIVALENCE_WORK)/ref.log; false)

	PLACED_DB=$(abspath $(PLACED_DB)) NETLIST=$(EQUIVALENCE_WORK)/placed.v \
	  COMPARED_NETLIST=$(EQUIVALENCE_WORK)/in/placed.v SCAN_OUTPUTS="$(EQUIVALENCE_SCAN_OUTPUTS)" \
	  FAULT=$(EQUIVALENCE_FAULT) laypnr -threads $(EQUIVALENCE_THREADS) -exit tools/equivalence_netlist.tcl \
	  > $(EQUIVALENCE_WORK)/netlist.log 2>&1 || (tail -20 $(EQUIVALENCE_WORK)/netlist.log; false)
	@grep "Equivalence fault" $(EQUIVALENCE_WORK)/netlist.log || true

	@# Symbolic links are refused too, so the stages are copied.
	if [ -d $(EQUIVALENCE_STAGES) ]; then cp -r $(EQUIVALENCE_STAGES) $(EQUIVALENCE_WORK)/in/stages; \
	else echo "$(LEVEL): no stages in $(EQUIVALENCE_STAGES), the check runs without hints"; fi

	@# An x in the reference may take any value only where the source leaves it open.
	@golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIVALENCE_WORK)/in/ref.findings; then golden_x=dont_care; fi; \
	hints=$$([ -d $(EQUIVALENCE_WORK)/in/stages ] && echo "'in/stages'"); \
	sed -e "s|@TOP@|$(LEVEL)|" -e "s|@LIBRARIES@|$(call quoted_list,$(EQUIVALENCE_LIBS))|" \
	  -e "s|@CLOCKS@|$(call quoted_list,$(EQUIVALENCE_CLOCKS))|" \
	  -e "s|@CONSTANTS@|$(subst =,: ,$(subst $(space),$(comma)$(space),$(strip $(EQUIVALENCE_CONSTANTS))))|" \
	  -e "s|@HINTS@|$$hints|" -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@THREADS@|$(EQUIVALENCE_THREADS)|" \
	  -e "s|@BUDGET_WALL@|$(EQUIVALENCE_WALL)|" -e "s|@BUDGET_MEMORY@|$(EQUIVALENCE_MEMORY)|" \
	  tools/equivalence.yaml > $(EQUIVALENCE_WORK)/job.yaml

	@# Exit 2 is no answer, which fails like a difference.
	@cd $(EQUIVALENCE_WORK) || exit 1; status=0; eqcheck --config job.yaml > run.log 2>&1 || status=$$?; \
	grep -E "Verdict|Found difference" run.log | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //'; \
	grep -o '"resources":{[^}]*}' report.json 2>/dev/null; \
	echo "$(LEVEL): eqcheck exit $$status, expected $(EQUIVALENCE_EXPECT)"; \
	test $$status -eq $(EQUIVALENCE_EXPECT)

# A copy of the netlist with one gate changed must be found different.
equivalence-fault:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equivalence LEVEL=$(LEVEL) \
	  EQUIVALENCE_WORK=$(EQUIVALENCE_WORK)_fault EQUIVALENCE_FAULT=1 EQUIVALENCE_EXPECT=1
