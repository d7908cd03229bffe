# SETTINGS
LEVEL ?= sf_bank
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= build/$(LEVEL)
SYNTHESIS ?= gatesyn
ROUTER ?= $(shell command -v laypnr)
VIEWER ?= openroad

RTL_FILES.sf_bank = rtl/sf_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/bank/*.sv)
RTL_FILES.sf_discovery = rtl/sf_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/discovery/*.sv)
RTL_FILES.sf_slice = rtl/sf_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/bank/*.sv) \
  $(wildcard rtl/discovery/*.sv) $(wildcard rtl/top/*.sv)
RTL_FILES ?= $(RTL_FILES.$(LEVEL))

FLOW_CONFIG = flow/$(LEVEL)/config.mk
FLOW_SDC = constraints/$(LEVEL)/func.sdc
FLOW_RESULTS = $(abspath $(BUILD_DIR))/orfs/results/asap7/$(LEVEL)/base
FLOW_REPORTS = $(abspath $(BUILD_DIR))/orfs/reports/asap7/$(LEVEL)/base
STAGE_HOOKS.floorplan = $(wildcard flow/$(LEVEL)/floorplan.tcl flow/$(LEVEL)/macro_place.tcl flow/$(LEVEL)/pdn.tcl) \
  flow/common/scan_swap.tcl flow/common/wire_rc.tcl
STAGE_HOOKS.place = flow/$(LEVEL)/pins.tcl flow/common/scan_stitch.tcl flow/common/wire_rc.tcl

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
  BUILD_DIR=$(abspath $(BUILD_DIR)) \
  WORK_HOME=$(abspath $(BUILD_DIR))/orfs \
  OPENROAD_EXE=$(ROUTER) \
  NUM_CORES=$(THREADS)

# A stage runs again only when the content of its inputs changes. $(1) is the stage's stamp, which holds
# the hash of its inputs, $(2) the inputs and $(3) the target that does the work.
define content_stage
	@mkdir -p $(BUILD_DIR)
	@hash=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$hash" ]; then \
	  echo "$(LEVEL): $(notdir $(basename $(1))) is up to date"; \
	else \
	  rm -f $(1) && $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(3) LEVEL=$(LEVEL) \
	    BUILD_DIR=$(BUILD_DIR) RTL_FILES="$(RTL_FILES)" && echo "$$hash" > $(1); \
	fi
endef

.PHONY: synth floorplan place run-synth run-floorplan run-place report-place

# SYNTHESIS
synth:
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
