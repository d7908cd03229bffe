TOP_THREADS ?= 4
TOP_WORK ?= $(CURDIR)/$(GRADE_BUILD)/sf_slice
TOP_CONFIG = $(CURDIR)/flow/sf_slice/config.mk
TOP_RESULTS = $(TOP_WORK)/results/asap7/sf_slice/base
TOP_RTL ?= $(CURDIR)/rtl/sf_pkg.sv $(wildcard $(CURDIR)/rtl/common/*.sv) $(wildcard $(CURDIR)/rtl/top/*.sv)
TOP_SDC ?= $(CURDIR)/$(GRADE_CONSTRAINTS)/sf_slice/func.sdc
BANK_VIEWS ?= $(CURDIR)/$(GRADE_BUILD)/sf_bank/views
DISCOVERY_VIEWS ?= $(CURDIR)/$(GRADE_BUILD)/sf_discovery/views
TOP_VIEWS = $(TOP_WORK)/views

ASAP7_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOP_SLOW_LIBS = $(foreach vt,LVT RVT,$(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120,\
  $(ASAP7_LIBS)/asap7sc7p5t_$(group).lib.gz))
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# laypnr's hold repair also pads ends that already meet HOLD_SLACK_MARGIN. At the top that padding took
# 584 of 1,181 hold buffers at global route (run 09), so repair stops at the margin.
TOP_REPAIR_ARGS = -hold_missed_only

TOP_FLOW = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
  OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(TOP_THREADS) REPAIR_TIMING_ARGS="$(TOP_REPAIR_ARGS)" \
  SYNTH_NETLIST_FILES=$(TOP_WORK)/synth.v SDC_FILE=$(TOP_SDC) \
  BANK_VIEWS=$(TOP_VIEWS) DISCOVERY_VIEWS=$(TOP_VIEWS) DONT_USE_CELLS="$(TOP_DONT_USE)" \
  CONSTRAINTS_DIR=$(CURDIR)/$(GRADE_CONSTRAINTS) \
  BANK_GDS=$(CURDIR)/$(GRADE_BUILD)/sf_bank/final.gds DISCOVERY_GDS=$(CURDIR)/$(GRADE_BUILD)/sf_discovery/final.gds

# Each stage starts from the database that the stage before it saved, reports, and draws the layout.
define top_report
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/sf_slice/stage_report.tcl RUN_LOG_NAME_STEM=$(1)_report \
	  REPORT_STAGE=$(1) > $(TOP_WORK)/$(1)_report.log 2>&1
	grep -E "^$(1) " $(TOP_WORK)/$(1)_report.log
	QT_QPA_PLATFORM=offscreen TOP_DEF=$(TOP_RESULTS)/$(1).def TOP_IMAGE=$(TOP_WORK)/$(1).png \
	  BANK_VIEWS=$(TOP_VIEWS) DISCOVERY_VIEWS=$(TOP_VIEWS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -exit $(CURDIR)/flow/sf_slice/image.tcl > $(TOP_WORK)/$(1)_image.log 2>&1
endef

# A stage runs again only when the content of its inputs changes: the stamp of the stage before it, the
# flow settings, the constraints and its own scripts. $(1) names the stage, whose work is in run-top-$(1),
# and $(2) lists its inputs. Unlike the partitions' stages, the partitions' tap latencies count here,
# since the trunk is balanced to them.
TOP_STAGE_COMMON = $(TOP_CONFIG) $(if $(GRADE),$(CURDIR)/flow/sf_slice/grade_$(GRADE).mk) $(CURDIR)/tools/flow_top.mk \
  $(TOP_SDC) $(CURDIR)/flow/common/wire_rc.tcl
TOP_VIEW_FILES = $(addprefix $(TOP_VIEWS)/,sf_bank.lef sf_bank_slow.lib sf_bank_fast.lib sf_discovery.lef \
  sf_discovery_slow.lib sf_discovery_fast.lib)
TOP_HOOKS = $(CURDIR)/flow/sf_slice

define top_stage
	@mkdir -p $(TOP_WORK)
	@hash=$$(for file in $(2); do \
	    if [ -f $$file ]; then sha256sum $$file | sed "s|  .*|  $$file|"; else echo "missing $$file"; fi; \
	  done | sha256sum | cut -c1-64); \
	if [ -f $(TOP_WORK)/$(1).stamp ] && [ "$$(cat $(TOP_WORK)/$(1).stamp)" = "$$hash" ]; then \
	  echo "sf_slice: $(1) is up to date"; \
	else \
	  rm -f $(TOP_WORK)/$(1).stamp && $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) run-top-$(1) \
	    && echo "$$hash" > $(TOP_WORK)/$(1).stamp; \
	fi
endef

.PHONY: top-abstracts top-typical-views top-synth top-floorplan top-place top-cts top-route top-finish flat-views \
  flat-timing run-top-synth run-top-floorplan run-top-place run-top-cts run-top-route run-top-finish \
  run-top-typical-views

# The partitions are cells of their slow views here, so synthesis sees their pins and arcs only.
top-synth: grade-constraints
	$(call top_stage,synth,$(TOP_RTL) $(TOP_SDC) $(CURDIR)/tools/flow_top.mk $(BANK_VIEWS)/sf_bank_slow.lib \
	  $(DISCOVERY_VIEWS)/sf_discovery_slow.lib)

run-top-synth:
	mkdir -p $(TOP_WORK)
	gatesyn --top sf_slice $(foreach lib,$(TOP_SLOW_LIBS),--lib $(lib)) \
	  --lib $(BANK_VIEWS)/sf_bank_slow.lib --lib $(DISCOVERY_VIEWS)/sf_discovery_slow.lib \
	  --threads $(TOP_THREADS) $(foreach cell,$(TOP_DONT_USE),--dont-use '$(cell)') \
	  --sdc $(TOP_SDC) --sdc-dir /opt/signoff --same-polarity --stages $(TOP_WORK)/stages -o $(TOP_WORK)/synth.v $(TOP_RTL) \
	  > $(TOP_WORK)/synth.log 2>&1
	grep -E "FLOW-04[06]" $(TOP_WORK)/synth.log || true

# The layout reads the partitions' abstracts and Liberty views as they were written.
top-abstracts:
	mkdir -p $(TOP_VIEWS)
	cp $(BANK_VIEWS)/sf_bank.lef $(BANK_VIEWS)/sf_bank_slow.lib $(BANK_VIEWS)/sf_bank_fast.lib $(TOP_VIEWS)/
	cp $(DISCOVERY_VIEWS)/sf_discovery.lef $(DISCOVERY_VIEWS)/sf_discovery_slow.lib \
	  $(DISCOVERY_VIEWS)/sf_discovery_fast.lib $(TOP_VIEWS)/

# Typical views of the partitions, for sign-off's TT corner. The layout does not read them.
TOP_TYPICAL_INPUTS = $(foreach level,sf_bank sf_discovery,$(addprefix $(CURDIR)/$(GRADE_BUILD)/$(level)/,final.odb \
  final.spef views/views.sdc)) $(TOP_HOOKS)/typical_view.tcl

top-typical-views:
	$(call top_stage,typical-views,$(TOP_TYPICAL_INPUTS))

run-top-typical-views:
	mkdir -p $(TOP_VIEWS)
	for level in sf_bank sf_discovery; do \
	  VIEW_LEVEL=$$level VIEW_DB=$(CURDIR)/$(GRADE_BUILD)/$$level/final.odb \
	  VIEW_SPEF=$(CURDIR)/$(GRADE_BUILD)/$$level/final.spef VIEW_SDC=$(CURDIR)/$(GRADE_BUILD)/$$level/views/views.sdc \
	  VIEW_LIB=$(TOP_VIEWS)/$${level}_typical.lib \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  laypnr -threads $(TOP_THREADS) -exit $(CURDIR)/flow/sf_slice/typical_view.tcl \
	    > $(TOP_VIEWS)/$${level}_typical.log 2>&1 || { tail -20 $(TOP_VIEWS)/$${level}_typical.log; exit 1; }; \
	done

top-floorplan: top-abstracts
	$(call top_stage,floorplan,$(TOP_WORK)/synth.stamp $(TOP_STAGE_COMMON) $(TOP_VIEW_FILES) \
	  $(addprefix $(TOP_HOOKS)/,outline.tcl pins.tcl partitions.tcl notch.tcl pdn.tcl grid_check.tcl) \
	  $(CURDIR)/flow/common/scan_swap.tcl)

run-top-floorplan:
	$(TOP_FLOW) do-yosys do-1_synth do-floorplan > $(TOP_WORK)/floorplan.log 2>&1

top-place:
	$(call top_stage,place,$(TOP_WORK)/floorplan.stamp $(TOP_STAGE_COMMON) \
	  $(addprefix $(TOP_HOOKS)/,place_report.tcl scan_chains.tcl stage_report.tcl))

run-top-place:
	$(TOP_FLOW) do-place > $(TOP_WORK)/place.log 2>&1
	$(call top_report,3_place)

# The trunk is balanced to the taps that the partitions' constraints assume.
top-cts:
	$(call top_stage,cts,$(TOP_WORK)/place.stamp $(TOP_STAGE_COMMON) \
	  $(addprefix $(TOP_HOOKS)/,clock_trunk.tcl clock_balance.tcl stage_report.tcl) \
	  $(foreach level,sf_bank sf_discovery,$(CURDIR)/$(GRADE_CONSTRAINTS)/$(level)/func.sdc))

run-top-cts:
	$(TOP_FLOW) do-cts > $(TOP_WORK)/cts.log 2>&1
	grep -E "^clock (trunk|balance)" $(TOP_WORK)/cts.log
	$(call top_report,4_cts)

top-route:
	$(call top_stage,route,$(TOP_WORK)/cts.stamp $(TOP_STAGE_COMMON) $(CURDIR)/flow/common/repair_args.tcl \
	  $(addprefix $(TOP_HOOKS)/,global_route.tcl stage_report.tcl))

run-top-route:
	$(TOP_FLOW) do-grt > $(TOP_WORK)/grt.log 2>&1
	$(call top_report,5_1_grt)
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(TOP_WORK)/route.log 2>&1

# The final netlist and DEF are kept beside the merged GDS, outside the flow's work tree.
top-finish:
	$(call top_stage,finish,$(TOP_WORK)/route.stamp $(TOP_STAGE_COMMON) $(TOP_HOOKS)/layer_rc.tcl \
	  $(foreach level,sf_bank sf_discovery,$(CURDIR)/$(GRADE_BUILD)/$(level)/final.gds))

run-top-finish:
	$(TOP_FLOW) do-finish do-gds > $(TOP_WORK)/finish.log 2>&1
	$(call top_report,6_final)
	for view in odb v def gds sdc spef; do cp $(TOP_RESULTS)/6_final.$$view $(TOP_WORK)/final.$$view; done

FLAT_VIEWS ?= $(TOP_WORK)/flat

# Routed netlists and parasitics of every level, laid out as the flat run reads them. ASAP7 has one set of
# extraction rules, so both corners read the same SPEF.
flat-views:
	for level in sf_bank sf_discovery sf_slice; do \
	  source=$(CURDIR)/$(GRADE_BUILD)/$$level; \
	  mkdir -p $(FLAT_VIEWS)/$$level; \
	  ln -sf $$source/final.v $(FLAT_VIEWS)/$$level/final.v; \
	  for corner in slow fast; do ln -sf $$source/final.spef $(FLAT_VIEWS)/$$level/$$corner.spef; done; \
	done

# One session a mode and corner; every run is reported before the target fails.
flat-timing: grade-constraints
	mkdir -p $(TOP_WORK)
	status=0; for mode in func shift; do for corner in slow fast; do \
	  FLAT_VIEWS=$(FLAT_VIEWS) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
	  FLAT_CONSTRAINTS=$(CURDIR)/$(GRADE_CONSTRAINTS) \
	  laypnr -threads $(TOP_THREADS) -exit $(CURDIR)/scripts/flat_timing.tcl \
	    > $(TOP_WORK)/flat_$${mode}_$${corner}.log 2>&1 || status=1; \
	  grep -E "^(slack|insertion|skew|FLAT)" $(TOP_WORK)/flat_$${mode}_$${corner}.log; \
	done; done; exit $$status
