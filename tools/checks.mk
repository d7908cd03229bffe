# SETTINGS
LEVEL ?= sf_bank
FLOW_HOME ?= /opt/orfs/flow
CHECKS_BUILD = $(GRADE_BUILD)/checks
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
OWN_MODELS = tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv
LEF_FILES = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
SLICE_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/sf_slice$(ECO_SUFFIX).json'))['files']))")

.PHONY: scan-shift scan-shift-broken four-state four-state-unreset shares

# SCAN SHIFT
# The netlist is written from the placed database unless SCAN_NETLIST names one (the final netlist).
# Kit cells are library files (-v), so that our clock gate model takes the place of the kit's.
SCAN_DB ?= $(GRADE_BUILD)/$(LEVEL)/placed.odb
SCAN_BUILD = $(CHECKS_BUILD)/scan_$(LEVEL)
SCAN_NETLIST ?=
SCAN_SOURCE = $(if $(SCAN_NETLIST),$(SCAN_NETLIST),$(SCAN_BUILD)/written.v)
SCAN_LIMIT = 600

# At the top, each partition's netlist comes from its own database, so that chains are followed through it.
SCAN_BLOCKS = $(if $(filter sf_slice,$(LEVEL)),sf_bank sf_discovery)
SCAN_BLOCK_STAGE ?= placed

define scan_shift
	rm -rf $(2) && mkdir -p $(2); \
	status=0; \
	python3 scripts/scan_shift.py $(1) --top $(LEVEL) --lef $(LEF_FILES) --limit $(SCAN_LIMIT) --out $(2) \
	  $(foreach block,$(SCAN_BLOCKS),--block $(block)=$(SCAN_BUILD)/$(block).v) \
	  > $(2)/chains.log 2>&1 || status=1; \
	cat $(2)/chains.log; \
	if [ -f $(2)/chains.svh ]; then \
	  poppy sim -nospecify --top scan_shift_tb --seed 1 +incdir+$(2) $(OWN_MODELS) $(foreach file,$(CELL_MODELS),-v $(file)) \
	    $(2)/netlist.v tests/scan/scan_shift_tb.sv > $(2)/sim.log 2>&1 || status=1; \
	  grep -E "^(chain|SCAN SHIFT)|rror" $(2)/sim.log; \
	  grep -q "^SCAN SHIFT PASS" $(2)/sim.log || status=1; \
	else \
	  status=1; \
	fi; \
	exit $$status
endef

scan-shift:
	rm -rf $(SCAN_BUILD) && mkdir -p $(SCAN_BUILD)
	$(if $(SCAN_NETLIST),,SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(SCAN_SOURCE) \
	  laypnr -no_splash -exit scripts/scan_shift.tcl > $(SCAN_BUILD)/written.log 2>&1 || (tail -3 $(SCAN_BUILD)/written.log; false))
	set -e; $(foreach block,$(SCAN_BLOCKS),SCAN_DB=$(GRADE_BUILD)/$(block)/$(SCAN_BLOCK_STAGE).odb SCAN_NETLIST=$(SCAN_BUILD)/$(block).v \
	  laypnr -no_splash -exit scripts/scan_shift.tcl > $(SCAN_BUILD)/$(block).log 2>&1 || (tail -3 $(SCAN_BUILD)/$(block).log; false);)
	$(call scan_shift,$(SCAN_SOURCE),$(SCAN_BUILD)/run)

# The hundredth flop of chain 1 takes its scan input straight from scan_in[0], and the check must fail.
scan-shift-broken: scan-shift
	awk 'NR == FNR { if ($$1 == 1 && ++position == 100) flop = "\\" $$2 " "; next } \
	  index($$0, flop) { found = 1 } found && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(scan_in[0])"); found = 0 } { print }' \
	  $(SCAN_BUILD)/run/chains.txt $(SCAN_SOURCE) > $(SCAN_BUILD)/broken.v
	! diff -q $(SCAN_SOURCE) $(SCAN_BUILD)/broken.v > /dev/null
	if ( $(call scan_shift,$(SCAN_BUILD)/broken.v,$(SCAN_BUILD)/broken) ); then \
	  echo "scan shift passed a broken chain"; false; else echo "scan shift fails on a broken chain, as it must"; fi

# FOUR STATE
FOUR_STATE_BUILD = $(CHECKS_BUILD)/four_state

define four_state
	mkdir -p $(2); \
	poppy sim --top four_state_tb --seed 1 $(1) $(OWN_MODELS) scripts/four_state.sv > $(2)/sim.log 2>&1; \
	status=$$?; grep -E "^(cycle|FOUR STATE)|checked|rror" $(2)/sim.log; \
	grep -q "^FOUR STATE PASS" $(2)/sim.log && exit $$status || exit 1
endef

four-state:
	$(call four_state,$(SLICE_FILES),$(FOUR_STATE_BUILD))

# A copy of the RTL whose merge register has lost its reset must fail.
four-state-unreset:
	rm -rf $(FOUR_STATE_BUILD)/unreset && mkdir -p $(FOUR_STATE_BUILD)/unreset
	sed "/if (!rst_n)/,/end else/ { /merge_valid <= 1'b0;/d }" rtl/top/sf_response_merge.sv \
	  > $(FOUR_STATE_BUILD)/unreset/sf_response_merge.sv
	! diff -q rtl/top/sf_response_merge.sv $(FOUR_STATE_BUILD)/unreset/sf_response_merge.sv > /dev/null
	if ( $(call four_state,$(subst rtl/top/sf_response_merge.sv,$(FOUR_STATE_BUILD)/unreset/sf_response_merge.sv,$(SLICE_FILES)),$(FOUR_STATE_BUILD)/unreset) ); then \
	  echo "four-state run passed an unreset register"; false; else echo "four-state run fails on an unreset register, as it must"; fi

# SHARES
SHARES_DEF ?= $(GRADE_BUILD)/$(LEVEL)/placed.def
SHARES_BUILD = $(CHECKS_BUILD)/shares_$(LEVEL)
SHARES_LEFS ?= $(if $(filter sf_slice,$(LEVEL)),$(GRADE_BUILD)/sf_bank/views/sf_bank.lef $(GRADE_BUILD)/sf_discovery/views/sf_discovery.lef)

shares:
	mkdir -p $(SHARES_BUILD)
	LEVEL=$(LEVEL) SHARES_DEF=$(SHARES_DEF) SHARES_LEFS="$(SHARES_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  laypnr -no_splash -exit scripts/level_shares.tcl > $(SHARES_BUILD)/shares.log 2>&1; \
	status=$$?; grep -E "^(level|utilization|hold|slvt|cells|FAIL|pass)|ERROR|Error" $(SHARES_BUILD)/shares.log; exit $$status

# HOLD BUFFERS BY PATH CLASS
# One laypnr session a corner on the routed database, with the level's own libraries and views.
HOLD_CLASSES_BUILD = $(CHECKS_BUILD)/hold_$(LEVEL)
HOLD_CLASSES_RUN = $(if $(filter sf_slice,$(LEVEL)),$(TOP_FLOW),$(ORFS))

hold-classes: grade-constraints
	mkdir -p $(HOLD_CLASSES_BUILD)
	for corner in slow fast; do \
	  $(HOLD_CLASSES_RUN) run RUN_SCRIPT=$(CURDIR)/flow/common/hold_classes.tcl RUN_LOG_NAME_STEM=hold_classes_$$corner \
	    CORNERS=$$corner REPORT_CORNER=$$corner REPORT_DB=$(CURDIR)/$(GRADE_BUILD)/$(LEVEL)/final.odb \
	    REPORT_SPEF=$(CURDIR)/$(GRADE_BUILD)/$(LEVEL)/final.spef REPORT_SDC=$(CURDIR)/$(FLOW_SDC) \
	    > $(HOLD_CLASSES_BUILD)/$$corner.log 2>&1 || { tail -5 $(HOLD_CLASSES_BUILD)/$$corner.log; exit 1; }; \
	  grep -E "^hold" $(HOLD_CLASSES_BUILD)/$$corner.log; \
	done

# HOLD GAP
# Hold slack by path class on the global-route estimate that repair judged by and on the extracted layout,
# per endpoint. Each corner takes two laypnr sessions, the estimate first, and the second compares.
HOLD_GAP_BUILD = $(CURDIR)/$(CHECKS_BUILD)/hold_gap_$(LEVEL)
HOLD_GAP_LEVEL_DIR = $(CURDIR)/$(GRADE_BUILD)/$(LEVEL)
HOLD_GAP_ESTIMATED_DB = $(if $(filter sf_slice,$(LEVEL)),$(TOP_RESULTS)/5_1_grt.odb,$(HOLD_GAP_LEVEL_DIR)/global_route.odb)
HOLD_GAP_GUIDES = $(if $(filter sf_slice,$(LEVEL)),$(TOP_RESULTS)/route.guide,$(FLOW_RESULTS)/route.guide)
HOLD_GAP_ROUTED_DB = $(if $(filter sf_slice,$(LEVEL)),$(TOP_RESULTS)/6_final.odb,$(HOLD_GAP_LEVEL_DIR)/final.odb)
HOLD_GAP_SPEF = $(if $(filter sf_slice,$(LEVEL)),$(TOP_RESULTS)/6_final.spef,$(HOLD_GAP_LEVEL_DIR)/final.spef)
# Both sessions read the constraints that repair read at global route, with the register that the port
# budgets count from fixed, and with the driving cell named without its slow library so that either
# corner finds it. The grade's constraints (HOLD_GAP_SDC=$(CURDIR)/$(FLOW_SDC)) pick that register again
# in each session.
HOLD_GAP_SDC ?= $(if $(filter sf_slice,$(LEVEL)),$(TOP_RESULTS)/5_1_grt.sdc,$(FLOW_RESULTS)/5_1_grt.sdc)

.PHONY: hold-gap

hold-gap: grade-constraints
	rm -rf $(HOLD_GAP_BUILD) && mkdir -p $(HOLD_GAP_BUILD)
	sed 's/-library [^ ]* //' $(HOLD_GAP_SDC) > $(HOLD_GAP_BUILD)/constraints.sdc
	for corner in slow fast; do \
	  $(HOLD_CLASSES_RUN) run RUN_SCRIPT=$(CURDIR)/flow/common/hold_gap.tcl RUN_LOG_NAME_STEM=hold_gap_estimated_$$corner \
	    CORNERS=$$corner REPORT_CORNER=$$corner REPORT_DB=$(HOLD_GAP_ESTIMATED_DB) REPORT_SPEF= \
	    REPORT_GUIDES=$(HOLD_GAP_GUIDES) REPORT_SDC=$(HOLD_GAP_BUILD)/constraints.sdc \
	    HOLD_GAP_ENDPOINTS=$(HOLD_GAP_BUILD)/estimated_$$corner.txt HOLD_GAP_ESTIMATE= \
	    > $(HOLD_GAP_BUILD)/estimated_$$corner.log 2>&1 || { tail -5 $(HOLD_GAP_BUILD)/estimated_$$corner.log; exit 1; }; \
	  $(HOLD_CLASSES_RUN) run RUN_SCRIPT=$(CURDIR)/flow/common/hold_gap.tcl RUN_LOG_NAME_STEM=hold_gap_extracted_$$corner \
	    CORNERS=$$corner REPORT_CORNER=$$corner REPORT_DB=$(HOLD_GAP_ROUTED_DB) REPORT_SPEF=$(HOLD_GAP_SPEF) \
	    REPORT_GUIDES= REPORT_SDC=$(HOLD_GAP_BUILD)/constraints.sdc \
	    HOLD_GAP_ENDPOINTS=$(HOLD_GAP_BUILD)/extracted_$$corner.txt HOLD_GAP_ESTIMATE=$(HOLD_GAP_BUILD)/estimated_$$corner.txt \
	    > $(HOLD_GAP_BUILD)/extracted_$$corner.log 2>&1 || { tail -5 $(HOLD_GAP_BUILD)/extracted_$$corner.log; exit 1; }; \
	  grep -q "^hold gap total" $(HOLD_GAP_BUILD)/extracted_$$corner.log || { tail -5 $(HOLD_GAP_BUILD)/extracted_$$corner.log; exit 1; }; \
	  grep -hE "^hold gap" $(HOLD_GAP_BUILD)/estimated_$$corner.log $(HOLD_GAP_BUILD)/extracted_$$corner.log; \
	done
