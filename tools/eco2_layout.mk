# RELEASE 2.1: THE LAYOUT OF THE METAL-ONLY ECO (BASE=2)
# Each level's edits (eco2-map) are made in a scratch session of laypnr read from the start DEF, in which
# every untouched net is held as special wiring and only the touched nets are routed
# (flow/common/eco_metal.tcl, with laypnr's own commands in tools/eco2_router.tcl). Their wiring is spliced
# into a copy of the start DEF (scripts/eco_splice.py), which is checked against the start net by net
# (scripts/eco_wire_diff.py) and finished by the flow as a new FLOW_VARIANT: 6_1_fill.odb and its SDC,
# then do-6_report and do-gds. The bank goes first, since the slice's GDS merges it.
ECO2_THREADS ?= $(THREADS)
ECO2_VARIANT = eco2
ECO2_BOTTOM_LAYER = M2
ECO2_TOP_LAYER = M3
# Layers that the new wiring may use besides the cells' own M1: the plan's masks
ECO2_LAYERS = M1,V1,M2,V2,M3
ECO2_LAYOUT = $(ECO2_BUILD)/$(LEVEL)/layout
ECO2_PLATFORM = $(FLOW_HOME)/platforms/asap7
ECO2_VT.sf_bank = L R SL
ECO2_VT.sf_slice = L R SL
ECO2_MACRO_LEFS.sf_bank = $(ECO2_PLATFORM)/lef/fakeram_256x128.lef $(ECO2_PLATFORM)/lef/fakeram7_256x32.lef
ECO2_MACRO_LEFS.sf_slice = $(GRADE_BUILD)/sf_bank/views/sf_bank.lef $(GRADE_BUILD)/sf_discovery/views/sf_discovery.lef
ECO2_LEFS = $(ECO2_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(ECO2_VT.$(LEVEL)),$(ECO2_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ECO2_MACRO_LEFS.$(LEVEL))
ECO2_CONTEXT_LEFS = $(ECO2_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(ECO2_VT.sf_slice),$(ECO2_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ECO2_MACRO_LEFS.sf_slice)
ECO2_PARTITION_TOP_LAYER = $(shell sed -n "s/^export MAX_ROUTING_LAYER = //p" flow/sf_bank/config.mk)

# The flow's work trees of the overlay, each with its own FLOW_VARIANT
ECO2_FLOW.sf_bank = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/sf_bank/base2.mk) SDC_FILE=$(abspath $(GRADE_CONSTRAINTS))/sf_bank/func.sdc \
  BUILD_DIR=$(abspath $(ECO2_BUILD))/sf_bank WORK_HOME=$(abspath $(ECO2_BUILD))/sf_bank/orfs \
  OPENROAD_EXE=$(ROUTER) NUM_CORES=$(ECO2_THREADS) FLOW_VARIANT=$(ECO2_VARIANT)
ECO2_FLOW.sf_slice = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/sf_slice/base2.mk) SDC_FILE=$(abspath $(GRADE_CONSTRAINTS))/sf_slice/func.sdc \
  WORK_HOME=$(abspath $(ECO2_BUILD))/sf_slice SYNTH_NETLIST_FILES=$(abspath $(ECO2_BUILD))/sf_slice/synth.v \
  BANK_VIEWS=$(abspath $(ECO2_BUILD))/sf_slice/views DISCOVERY_VIEWS=$(abspath $(ECO2_BUILD))/sf_slice/views \
  CONSTRAINTS_DIR=$(abspath $(GRADE_CONSTRAINTS)) DONT_USE_CELLS="$(TOP_DONT_USE)" \
  BANK_GDS=$(abspath $(ECO2_BUILD))/sf_bank/final.gds DISCOVERY_GDS=$(abspath $(GRADE_BUILD))/sf_discovery/final.gds \
  OPENROAD_EXE=$(ROUTER) NUM_CORES=$(ECO2_THREADS) FLOW_VARIANT=$(ECO2_VARIANT)
ECO2_BASE_RESULTS.sf_bank = $(GRADE_BUILD)/sf_bank/orfs/results/asap7/sf_bank/base
ECO2_BASE_RESULTS.sf_slice = $(GRADE_BUILD)/sf_slice/results/asap7/sf_slice/base
ECO2_BASE_LOGS.sf_bank = $(GRADE_BUILD)/sf_bank/orfs/logs/asap7/sf_bank/base
ECO2_BASE_LOGS.sf_slice = $(GRADE_BUILD)/sf_slice/logs/asap7/sf_slice/base
ECO2_LOGS.sf_bank = $(ECO2_BUILD)/sf_bank/orfs/logs/asap7/sf_bank/$(ECO2_VARIANT)
ECO2_LOGS.sf_slice = $(ECO2_BUILD)/sf_slice/logs/asap7/sf_slice/$(ECO2_VARIANT)
ECO2_RESULTS.sf_bank = $(ECO2_BUILD)/sf_bank/orfs/results/asap7/sf_bank/$(ECO2_VARIANT)
ECO2_RESULTS.sf_slice = $(ECO2_BUILD)/sf_slice/results/asap7/sf_slice/$(ECO2_VARIANT)

ECO2_LAYOUT_INPUTS = $(ECO2_BUILD)/$(LEVEL)/start.def $(ECO2_BUILD)/$(LEVEL)/edits.tcl $(ECO2_LEFS) \
  $(ECO2_BASE_RESULTS.$(LEVEL))/6_1_fill.sdc $(ECO2_BASE_LOGS.$(LEVEL))/6_1_merge.log flow/common/eco_metal.tcl flow/common/eco_metal_load.tcl \
  tools/eco2_router.tcl tools/eco2_layout.mk scripts/def_nets.py scripts/eco_splice.py scripts/eco_wire_diff.py \
  $(if $(filter sf_bank,$(LEVEL)),flow/common/eco_metal_context.tcl $(GRADE_BUILD)/sf_slice/final.def $(ECO2_CONTEXT_LEFS)) \
  $(if $(filter sf_slice,$(LEVEL)),$(ECO2_BUILD)/sf_bank/final.gds $(GRADE_BUILD)/sf_discovery/final.gds)

.PHONY: eco2-layout eco2-layout-level run-eco2-layout eco2-wire-diff-bad eco2-layout-tests

eco2-layout:
	$(MAKE) --no-print-directory eco2-layout-level LEVEL=sf_bank
	$(MAKE) --no-print-directory eco2-layout-level LEVEL=sf_slice

eco2-layout-level:
	$(MAKE) --no-print-directory run-eco-stage STAGE_STAMP=$(ECO2_BUILD)/$(LEVEL)/layout.stamp \
	  STAGE_INPUTS="$(ECO2_LAYOUT_INPUTS)" STAGE_TARGET=run-eco2-layout LEVEL=$(LEVEL) BUILD_DIR=$(ECO2_BUILD)/$(LEVEL)

run-eco2-layout:
	rm -rf $(ECO2_LAYOUT) && mkdir -p $(ECO2_LAYOUT)
	@# CONTEXT: the top's shapes inside every instance of the bank, in the bank's coordinates
	$(if $(filter sf_bank,$(LEVEL)),CONTEXT_LEFS="$(ECO2_CONTEXT_LEFS)" CONTEXT_DEF=$(GRADE_BUILD)/sf_slice/final.def \
	  CONTEXT_PARTITION=sf_bank CONTEXT_TOP_LAYER=$(ECO2_PARTITION_TOP_LAYER) CONTEXT_EDGE_UM=0.01 CONTEXT_PIN_UM=0.15 \
	  CONTEXT_BOXES=$(ECO2_LAYOUT)/context.txt \
	  laypnr -no_splash -threads $(ECO2_THREADS) -exit flow/common/eco_metal_context.tcl > $(ECO2_LAYOUT)/context.log 2>&1 \
	  || { tail -20 $(ECO2_LAYOUT)/context.log; exit 1; }; grep -E "^context" $(ECO2_LAYOUT)/context.log)
	@# ROUTING of the touched nets alone
	ECO_LEFS="$(ECO2_LEFS)" ECO_DEF=$(ECO2_BUILD)/$(LEVEL)/start.def ECO_EDITS=$(ECO2_BUILD)/$(LEVEL)/edits.tcl \
	  ECO_CONTEXT=$(if $(filter sf_bank,$(LEVEL)),$(ECO2_LAYOUT)/context.txt) ECO_ROUTER_HOOK=tools/eco2_router.tcl \
	  ECO_BOTTOM_LAYER=$(ECO2_BOTTOM_LAYER) ECO_TOP_LAYER=$(ECO2_TOP_LAYER) ECO_THREADS=$(ECO2_THREADS) \
	  ECO_TOUCHED=$(ECO2_LAYOUT)/touched.txt ECO_SCRATCH_DEF=$(ECO2_LAYOUT)/scratch.def ECO_REPORTS=$(ECO2_LAYOUT) \
	  laypnr -no_splash -threads $(ECO2_THREADS) -exit flow/common/eco_metal.tcl > $(ECO2_LAYOUT)/route.log 2>&1 \
	  || { grep -E "^eco|ERROR|Error" $(ECO2_LAYOUT)/route.log; tail -5 $(ECO2_LAYOUT)/route.log; exit 1; }
	grep -E "^eco |DRT-9860|DRT-9675|DRT-9905" $(ECO2_LAYOUT)/route.log
	@# SPLICE and the comparison with the start
	python3 scripts/eco_splice.py --start $(ECO2_BUILD)/$(LEVEL)/start.def --scratch $(ECO2_LAYOUT)/scratch.def \
	  --touched $(ECO2_LAYOUT)/touched.txt --layers $(ECO2_LAYERS) --out $(ECO2_LAYOUT)/final.def | tee $(ECO2_LAYOUT)/splice.log
	python3 scripts/eco_wire_diff.py $(ECO2_BUILD)/$(LEVEL)/start.def $(ECO2_LAYOUT)/final.def \
	  --touched $(ECO2_LAYOUT)/touched.txt > $(ECO2_LAYOUT)/wire_diff.log || { cat $(ECO2_LAYOUT)/wire_diff.log; exit 1; }
	tail -2 $(ECO2_LAYOUT)/wire_diff.log
	@# FINISH: the flow's report and GDS steps on a new variant, streamed from the DEF's own folder
	rm -rf $(ECO2_RESULTS.$(LEVEL)) && mkdir -p $(ECO2_RESULTS.$(LEVEL))
	ECO_LEFS="$(ECO2_LEFS)" ECO_FINAL_DEF=$(ECO2_LAYOUT)/final.def ECO_FILL_DB=$(ECO2_RESULTS.$(LEVEL))/6_1_fill.odb \
	  laypnr -no_splash -threads $(ECO2_THREADS) -exit flow/common/eco_metal_load.tcl > $(ECO2_LAYOUT)/load.log 2>&1 \
	  || { tail -20 $(ECO2_LAYOUT)/load.log; exit 1; }
	cp $(ECO2_BASE_RESULTS.$(LEVEL))/6_1_fill.sdc $(ECO2_RESULTS.$(LEVEL))/6_1_fill.sdc
	$(ECO2_FLOW.$(LEVEL)) do-6_report do-gds > $(ECO2_LAYOUT)/finish.log 2>&1 || { tail -30 $(ECO2_LAYOUT)/finish.log; exit 1; }
	@# A stream that lost its vias warns only: the merge may warn of nothing that the release's did not.
	grep -i warn $(ECO2_BASE_LOGS.$(LEVEL))/6_1_merge.log > $(ECO2_LAYOUT)/merge_warnings_release.txt || true
	grep -i warn $(ECO2_LOGS.$(LEVEL))/6_1_merge.log > $(ECO2_LAYOUT)/merge_warnings.txt || true
	diff $(ECO2_LAYOUT)/merge_warnings_release.txt $(ECO2_LAYOUT)/merge_warnings.txt
	@# The flow's DEF must be the spliced one. Its final report deletes the routing obstructions before it
	@# writes the DEF, which drops the slice's notch obstructions; they stand in the release's DEF, in
	@# final.odb and in the spliced DEF, which is the ECO's final.def.
	cmp $(ECO2_RESULTS.$(LEVEL))/6_final.def $(ECO2_LAYOUT)/final.def > $(ECO2_LAYOUT)/finish_def.log 2>&1 || \
	  python3 scripts/eco_wire_diff.py $(ECO2_LAYOUT)/final.def $(ECO2_RESULTS.$(LEVEL))/6_final.def \
	  --touched $(ECO2_LAYOUT)/touched.txt --ignore-section BLOCKAGES >> $(ECO2_LAYOUT)/finish_def.log \
	  || { cat $(ECO2_LAYOUT)/finish_def.log; exit 1; }
	tail -1 $(ECO2_LAYOUT)/finish_def.log
	diff $(ECO2_LAYOUT)/final.def $(ECO2_RESULTS.$(LEVEL))/6_final.def | grep -c '^[<>]' \
	  | xargs echo "$(LEVEL): lines of the flow's DEF that differ from the spliced one:"
	cp $(ECO2_LAYOUT)/final.def $(ECO2_BUILD)/$(LEVEL)/final.def
	set -e; for view in odb v spef gds; do cp $(ECO2_RESULTS.$(LEVEL))/6_final.$$view $(ECO2_BUILD)/$(LEVEL)/final.$$view; done
	@echo "$(LEVEL): ECO layout in $(ECO2_BUILD)/$(LEVEL): final.def final.odb final.v final.spef final.gds"

# WIRE DIFF TESTS
# The comparison must fail on a copy of the ECO's DEF in which one untouched net's first wire point moves
# by a track, on the DEF cut short, and on a missing file.
ECO2_DIFF_CASES = $(ECO2_BUILD)/checks/wire_diff_$(LEVEL)
ECO2_UNTOUCHED = $(shell awk 'NR == FNR { touched[$$1] = 1; next } $$1 == "NETS" { nets = 1 } \
  nets && $$1 == "-" { name = $$2 } nets && $$1 == "+" && $$2 == "ROUTED" && !(name in touched) { print name; exit }' \
  $(ECO2_LAYOUT)/touched.txt $(ECO2_BUILD)/$(LEVEL)/final.def)

define wire_diff_must_fail
	python3 scripts/eco_wire_diff.py $(ECO2_BUILD)/$(LEVEL)/start.def $(2) --touched $(ECO2_LAYOUT)/touched.txt \
	  > $(ECO2_DIFF_CASES)/$(3).log 2>&1; status=$$?; grep -E '^(FAIL|differs: .*NOT TOUCHED)' $(ECO2_DIFF_CASES)/$(3).log; \
	if [ $$status = 1 ] && grep -q '^FAIL: ' $(ECO2_DIFF_CASES)/$(3).log; then echo "wire diff fails on $(1), as it must"; \
	else echo "wire diff did not fail on $(1)"; false; fi
endef

eco2-wire-diff-bad:
	mkdir -p $(ECO2_DIFF_CASES)
	test -n "$(ECO2_UNTOUCHED)"
	awk -v net="$(ECO2_UNTOUCHED)" '$$1 == "-" { name = $$2 } name == net && $$1 == "+" && $$2 == "ROUTED" && !done \
	  { $$5 += 36; done = 1; $$0 = "      " $$0 } { print }' $(ECO2_BUILD)/$(LEVEL)/final.def > $(ECO2_DIFF_CASES)/moved.def
	! cmp -s $(ECO2_BUILD)/$(LEVEL)/final.def $(ECO2_DIFF_CASES)/moved.def
	head -c 5000000 $(ECO2_BUILD)/$(LEVEL)/final.def > $(ECO2_DIFF_CASES)/short.def
	$(call wire_diff_must_fail,a moved wire of $(ECO2_UNTOUCHED),$(ECO2_DIFF_CASES)/moved.def,moved)
	$(call wire_diff_must_fail,a DEF cut short,$(ECO2_DIFF_CASES)/short.def,short)
	$(call wire_diff_must_fail,a missing file,$(ECO2_DIFF_CASES)/missing.def,missing)

# SCRIPT TESTS
eco2-layout-tests:
	python3 -m unittest discover -s tests/scripts -p 'test_*.py'
