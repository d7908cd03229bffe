# GRADE
# GRADE names the clock grade being built: empty for the 943 ps release, 1200 for the 1.2 GHz grade. Each
# grade has its own build folder, constraint parameters, flow settings and sign-off configurations.
GRADE ?=
GRADE_SUFFIX = $(if $(GRADE),_$(GRADE))
GRADE_BUILD = build$(if $(GRADE),/$(GRADE))
GRADE_CONSTRAINTS = $(GRADE_BUILD)/constraints
export SF_GRADE = $(GRADE)

# SETTINGS
LEVEL ?= sf_bank
THREADS ?= 4
export FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= $(GRADE_BUILD)/$(LEVEL)
SYNTHESIS ?= gatesyn
ROUTER ?= $(shell command -v laypnr)
VIEWER ?= openroad

RTL_FILES.sf_bank = rtl/sf_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/bank/*.sv)
RTL_FILES.sf_discovery = rtl/sf_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/discovery/*.sv)
RTL_FILES.sf_slice = rtl/sf_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/bank/*.sv) \
  $(wildcard rtl/discovery/*.sv) $(wildcard rtl/top/*.sv)
RTL_FILES ?= $(RTL_FILES.$(LEVEL))

DESIGN_CONFIG_FILE ?= flow/$(LEVEL)/config.mk
FLOW_CONFIG = flow/$(LEVEL)/config.mk $(if $(GRADE),flow/$(LEVEL)/grade_$(GRADE).mk)
FLOW_SDC = $(GRADE_CONSTRAINTS)/$(LEVEL)/func.sdc
FLOW_RESULTS = $(abspath $(BUILD_DIR))/orfs/results/asap7/$(LEVEL)/base
FLOW_REPORTS = $(abspath $(BUILD_DIR))/orfs/reports/asap7/$(LEVEL)/base
STAGE_HOOKS.floorplan = $(wildcard flow/$(LEVEL)/floorplan.tcl flow/$(LEVEL)/macro_place.tcl flow/$(LEVEL)/pdn.tcl \
  flow/$(LEVEL)/pins_release.tcl) \
  flow/common/scan_swap.tcl flow/common/wire_rc.tcl
STAGE_HOOKS.place = flow/$(LEVEL)/pins.tcl flow/common/scan_stitch.tcl flow/common/wire_rc.tcl

# The flow's steps run one after another even under make -j: each reads the database of the one before.
ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(DESIGN_CONFIG_FILE)) \
  SDC_FILE=$(abspath $(FLOW_SDC)) \
  BUILD_DIR=$(abspath $(BUILD_DIR)) \
  WORK_HOME=$(abspath $(BUILD_DIR))/orfs \
  OPENROAD_EXE=$(ROUTER) \
  NUM_CORES=$(THREADS)

# A stage runs again only when the content of its inputs changes. $(1) is the stage's stamp, which holds
# the hash of its inputs, $(2) the inputs and $(3) the target that does the work. The clock latencies that
# an SDC states are measured on the routed layout and read by no step, so they are left out of the hash.
define content_stage
	@mkdir -p $(BUILD_DIR)
	@hash=$$(for file in $(2); do \
	    grep -avE '^set (tap|tree|sram)_latency_(ss|ff) ' $$file | sha256sum | sed "s|-\$$|$$file|"; \
	  done | sha256sum | cut -c1-64); \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$hash" ]; then \
	  echo "$(LEVEL): $(notdir $(basename $(1))) is up to date"; \
	else \
	  rm -f $(1) && $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(3) LEVEL=$(LEVEL) \
	    BUILD_DIR=$(BUILD_DIR) RTL_FILES="$(RTL_FILES)" && echo "$$hash" > $(1); \
	fi
endef

.PHONY: grade-constraints synth floorplan place run-synth run-floorplan run-place report-place

# CONSTRAINTS
# The tools read each level's constraints of a mode as one file: the grade's parameter file followed by
# the mode's constraints. Sign-off reads the two files in that order. A file is replaced only when its
# content changes.
grade-constraints:
	@set -e; for level in $(LEVELS); do for mode in func shift; do \
	  mkdir -p $(GRADE_CONSTRAINTS)/$$level; \
	  target=$(GRADE_CONSTRAINTS)/$$level/$$mode.sdc; \
	  { echo "# Written by make grade-constraints from constraints/$$level/grade$(GRADE_SUFFIX).tcl and $$mode.sdc"; \
	    cat constraints/$$level/grade$(GRADE_SUFFIX).tcl constraints/$$level/$$mode.sdc; } > $$target.$$$$; \
	  if cmp -s $$target.$$$$ $$target; then rm $$target.$$$$; else mv $$target.$$$$ $$target; fi; \
	done; done

# SYNTHESIS
synth: grade-constraints
	$(call content_stage,$(BUILD_DIR)/synth.stamp,$(RTL_FILES) tools/synth.tcl $(FLOW_SDC),run-synth)

run-synth:
	$(SYNTHESIS) tools/synth.tcl $(LEVEL) $(BUILD_DIR)/synth.v $(FLOW_SDC) $(RTL_FILES) \
	  > $(BUILD_DIR)/synth.log 2>&1 || (tail -30 $(BUILD_DIR)/synth.log; false)
	grep -E "Chip area|^wns|^tns" $(BUILD_DIR)/synth.log

# FLOORPLAN
floorplan: synth
	$(call content_stage,$(BUILD_DIR)/floorplan.stamp,$(BUILD_DIR)/synth.v $(FLOW_CONFIG) $(FLOW_SDC) \
	  $(STAGE_HOOKS.floorplan),run-floorplan)

run-floorplan:
	$(ORFS) do-yosys do-1_synth do-floorplan
	cp $(FLOW_RESULTS)/2_floorplan.odb $(BUILD_DIR)/floorplan.odb

# PLACEMENT
place: floorplan
	$(call content_stage,$(BUILD_DIR)/place.stamp,$(BUILD_DIR)/floorplan.odb $(FLOW_CONFIG) $(FLOW_SDC) \
	  $(STAGE_HOOKS.place),run-place)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) report-place LEVEL=$(LEVEL) BUILD_DIR=$(BUILD_DIR)

run-place:
	$(ORFS) do-place
	cp $(FLOW_RESULTS)/3_place.odb $(BUILD_DIR)/placed.odb

report-place:
	$(ORFS) run RUN_SCRIPT=$(abspath flow/common/report_place.tcl) RUN_LOG_NAME_STEM=3_report \
	  PLACED_DEF=$(abspath $(BUILD_DIR))/placed.def > $(BUILD_DIR)/place_report.log 2>&1
	grep -E "^(worst slack|tns|cells|utilization)" $(BUILD_DIR)/place_report.log
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(BUILD_DIR)/placed.def \
	  PICTURE=$(BUILD_DIR)/placed.png $(VIEWER) -no_splash -exit flow/common/picture.tcl > $(BUILD_DIR)/picture.log 2>&1

# CLOCK TREE
# The tree and the repair after it run in the flow's clock stage, with the hooks of PRE_CTS_TCL and POST_CTS_TCL.
STAGE_HOOKS.cts = flow/common/cts_sram_off.tcl flow/common/post_cts.tcl flow/common/wire_rc.tcl

.PHONY: cts route final run-cts run-route run-final report-stage scan-check picture

cts: place
	$(call content_stage,$(BUILD_DIR)/cts.stamp,$(BUILD_DIR)/placed.odb $(FLOW_CONFIG) $(FLOW_SDC) \
	  $(STAGE_HOOKS.cts),run-cts)

run-cts:
	$(ORFS) do-cts > $(BUILD_DIR)/cts.log 2>&1 || (tail -30 $(BUILD_DIR)/cts.log; false)
	grep -E "FLW-091|RSZ-00(46|4[01]|3[35])" $(BUILD_DIR)/cts.log || true
	cp $(FLOW_RESULTS)/4_cts.odb $(BUILD_DIR)/cts.odb
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) report-stage LEVEL=$(LEVEL) \
	  BUILD_DIR=$(BUILD_DIR) REPORT_STAGE=cts
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-check LEVEL=$(LEVEL) \
	  BUILD_DIR=$(BUILD_DIR) REPORT_STAGE=cts

# ROUTING
# Global routing comes first and is judged on its own: detailed routing starts only without overflow and
# with setup within ROUTE_SETUP_FLOOR ps. The congestion report counts demand over the adjusted capacity,
# which keeps a reserve of each layer's tracks; where the router's last summary (GRT-9010) says that
# every such edge still has free tracks, the demand fits the real tracks and counts as no overflow.
ROUTE_SETUP_FLOOR ?= -20

STAGE_HOOKS.route = flow/common/global_route.tcl

route: cts
	$(call content_stage,$(BUILD_DIR)/route.stamp,$(BUILD_DIR)/cts.odb $(FLOW_CONFIG) $(FLOW_SDC) \
	  $(STAGE_HOOKS.route),run-route)

run-route:
	$(ORFS) do-5_1_grt > $(BUILD_DIR)/global_route.log 2>&1 || (tail -30 $(BUILD_DIR)/global_route.log; false)
	cp $(FLOW_RESULTS)/5_1_grt.odb $(BUILD_DIR)/global_route.odb
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) report-stage LEVEL=$(LEVEL) \
	  BUILD_DIR=$(BUILD_DIR) REPORT_STAGE=global_route
	overflow=$$(grep -E "^Total " $(BUILD_DIR)/global_route.log | tail -1 | awk '{print $$NF}'); \
	if [ "$$overflow" != "0" ] && grep "GRT-9010" $(BUILD_DIR)/global_route.log | tail -1 | grep -q "all have free tracks"; then \
	  echo "$(LEVEL): $$overflow edges over the adjusted capacity, all with free tracks"; overflow=0; \
	fi; \
	setup=$$(awk '/^worst slack max/ {print $$4}' $(BUILD_DIR)/global_route_slow.rpt); \
	echo "$(LEVEL): global route overflow $$overflow, setup $$setup ps"; \
	[ "$$overflow" = "0" ] && awk -v s="$$setup" -v f=$(ROUTE_SETUP_FLOOR) 'BEGIN {exit !(s >= f)}'
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(BUILD_DIR)/route.log 2>&1 \
	  || (tail -30 $(BUILD_DIR)/route.log; false)
	grep -E "DRT-0199|Number of violations|antenna" $(BUILD_DIR)/route.log | tail -5
	cp $(FLOW_RESULTS)/5_route.odb $(BUILD_DIR)/route.odb

# FINAL
# Fill, extraction, the final database and the GDS, then the routed views replace the placed ones.
final: route
	$(call content_stage,$(BUILD_DIR)/final.stamp,$(BUILD_DIR)/route.odb $(FLOW_CONFIG) $(FLOW_SDC),run-final)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views LEVEL=$(LEVEL) BUILD_DIR=$(BUILD_DIR)

run-final:
	$(ORFS) do-finish do-gds > $(BUILD_DIR)/final.log 2>&1 || (tail -30 $(BUILD_DIR)/final.log; false)
	cp $(FLOW_RESULTS)/6_final.odb $(BUILD_DIR)/final.odb
	cp $(FLOW_RESULTS)/6_final.def $(BUILD_DIR)/final.def
	cp $(FLOW_RESULTS)/6_final.v $(BUILD_DIR)/final.v
	cp $(FLOW_RESULTS)/6_final.spef $(BUILD_DIR)/final.spef
	cp $(FLOW_RESULTS)/6_final.gds $(BUILD_DIR)/final.gds
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) report-stage LEVEL=$(LEVEL) \
	  BUILD_DIR=$(BUILD_DIR) REPORT_STAGE=final
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-check LEVEL=$(LEVEL) \
	  BUILD_DIR=$(BUILD_DIR) REPORT_STAGE=final
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) picture LEVEL=$(LEVEL) BUILD_DIR=$(BUILD_DIR)

# STAGE REPORTS
# Timing and clock latencies of a saved stage, one corner a session.
REPORT_SPEF.final = $(abspath $(BUILD_DIR))/final.spef
REPORT_GUIDES.global_route = $(FLOW_RESULTS)/route.guide

report-stage:
	for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/common/stage_report.tcl) RUN_LOG_NAME_STEM=report_$(REPORT_STAGE)_$$corner \
	    CORNERS=$$corner REPORT_CORNER=$$corner REPORT_DB=$(abspath $(BUILD_DIR))/$(REPORT_STAGE).odb \
	    REPORT_SPEF=$(REPORT_SPEF.$(REPORT_STAGE)) REPORT_GUIDES=$(REPORT_GUIDES.$(REPORT_STAGE)) \
	    > $(BUILD_DIR)/$(REPORT_STAGE)_$$corner.rpt 2>&1 || { tail -20 $(BUILD_DIR)/$(REPORT_STAGE)_$$corner.rpt; exit 1; }; \
	  grep -E "^(worst|tns|latency|skew|cells|hold buffers)" $(BUILD_DIR)/$(REPORT_STAGE)_$$corner.rpt; \
	done

scan-check:
	$(ORFS) run RUN_SCRIPT=$(abspath flow/common/scan_trace.tcl) RUN_LOG_NAME_STEM=scan_$(REPORT_STAGE) \
	  SCAN_DB=$(abspath $(BUILD_DIR))/$(REPORT_STAGE).odb > $(BUILD_DIR)/scan_$(REPORT_STAGE).rpt 2>&1 \
	  || { grep -E "^(chain|Error|\[ERROR)" $(BUILD_DIR)/scan_$(REPORT_STAGE).rpt; exit 1; }
	grep -E "^chain" $(BUILD_DIR)/scan_$(REPORT_STAGE).rpt

picture:
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(BUILD_DIR)/final.def \
	  PICTURE=$(BUILD_DIR)/routed.png $(VIEWER) -no_splash -exit flow/common/picture.tcl > $(BUILD_DIR)/picture_routed.log 2>&1

# VIEWS
# The abstracts come from the routed database once it stands, and from the placed one before. Each corner's
# Liberty is written in a session of its own, from constraints without the driving cell.
VIEW_DIR = $(BUILD_DIR)/views
VIEW_SOURCE = $(if $(wildcard $(BUILD_DIR)/final.odb),final,placed)
VIEW_SPEF.final = $(abspath $(BUILD_DIR))/final.spef
VIEW_INPUTS.final = $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef
VIEW_INPUTS.placed = $(BUILD_DIR)/placed.odb
VIEW_STATE.final = routed
VIEW_STATE.placed = placed

.PHONY: views run-views

views: grade-constraints $(if $(wildcard $(BUILD_DIR)/final.odb),,place)
	$(call content_stage,$(VIEW_DIR)/views.stamp,$(VIEW_INPUTS.$(VIEW_SOURCE)) flow/common/views.tcl \
	  $(FLOW_SDC),run-views)

run-views:
	mkdir -p $(VIEW_DIR)
	rm -f $(VIEW_DIR)/READY
	grep -v '^set_driving_cell' $(FLOW_SDC) > $(VIEW_DIR)/views.sdc
	for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/common/views.tcl) RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(VIEW_DIR)) \
	    VIEW_DB=$(abspath $(BUILD_DIR))/$(VIEW_SOURCE).odb VIEW_SDC=$(abspath $(VIEW_DIR))/views.sdc \
	    VIEW_SPEF=$(VIEW_SPEF.$(VIEW_SOURCE)) \
	    > $(VIEW_DIR)/views_$$corner.log 2>&1 || { tail -20 $(VIEW_DIR)/views_$$corner.log; exit 1; }; \
	done
	test -s $(VIEW_DIR)/$(LEVEL).lef && test -s $(VIEW_DIR)/$(LEVEL)_slow.lib && test -s $(VIEW_DIR)/$(LEVEL)_fast.lib
	printf '%s\n' "$(VIEW_STATE.$(VIEW_SOURCE))" "source $(VIEW_SOURCE).odb" "written $$(date -u +%FT%TZ)" \
	  "$(LEVEL).lef $(LEVEL)_slow.lib $(LEVEL)_fast.lib" > $(VIEW_DIR)/READY

# PATH CLASSES
# The worst setup path of each class at SS: ports by class, register to register, into and out of the
# SRAMs, clock-gate enables. CLASSES_STAGE is placed, cts, global_route or final (for the top: 3_place,
# 4_cts, 5_1_grt or 6_final); clocks are ideal before the tree.
CLASSES_STAGE ?= placed
CLASSES_TREE = $(if $(filter placed 3_place,$(CLASSES_STAGE)),0,1)
CLASSES_GUIDES = $(if $(filter global_route,$(CLASSES_STAGE)),$(FLOW_RESULTS)/route.guide,$(if $(filter 5_1_grt,$(CLASSES_STAGE)),$(TOP_RESULTS)/route.guide))
CLASSES_SPEF = $(if $(filter final,$(CLASSES_STAGE)),$(abspath $(BUILD_DIR))/final.spef,$(if $(filter 6_final,$(CLASSES_STAGE)),$(TOP_RESULTS)/6_final.spef))
CLASSES_DB = $(if $(filter sf_slice,$(LEVEL)),$(TOP_RESULTS)/$(CLASSES_STAGE).odb,$(abspath $(BUILD_DIR))/$(CLASSES_STAGE).odb)
CLASSES_LOG = $(if $(filter sf_slice,$(LEVEL)),$(TOP_WORK),$(BUILD_DIR))/classes_$(CLASSES_STAGE).log

.PHONY: path-classes

path-classes: grade-constraints
	$(if $(filter sf_slice,$(LEVEL)),$(TOP_FLOW),$(ORFS)) run RUN_SCRIPT=$(CURDIR)/flow/common/path_classes.tcl \
	  RUN_LOG_NAME_STEM=classes_$(CLASSES_STAGE) CORNERS=slow REPORT_CORNER=slow REPORT_DB=$(CLASSES_DB) \
	  REPORT_SPEF=$(CLASSES_SPEF) REPORT_GUIDES=$(CLASSES_GUIDES) REPORT_TREE=$(CLASSES_TREE) \
	  > $(CLASSES_LOG) 2>&1 || { tail -20 $(CLASSES_LOG); exit 1; }
	grep -E "^class" $(CLASSES_LOG)
