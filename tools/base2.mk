# SECOND BASE (release 2.0)
# BASE=2 builds the second base: release 1.2's sources (the drop-limit patches of eco/eco1 applied to copies
# under build/eco1/src) synthesized and laid out afresh in a build folder of its own, build[/GRADE]/base2,
# with the settings of flow/LEVEL/base2.mk read after the level's and the grade's. Every change of the
# second base lives in those files and in the variables below, which are left alone when BASE is unset,
# so that the releases' flows and layouts stay as they were.
BASE ?=
SPIN_SUFFIX = $(if $(filter 2,$(BASE)),_base2)
SPIN_SOURCES = build/eco1/src

ifeq ($(BASE),2)
GRADE_BUILD = build$(if $(GRADE),/$(GRADE))/base2

RELEASE_RTL.sf_bank := $(RTL_FILES.sf_bank)
RELEASE_RTL.sf_discovery := $(RTL_FILES.sf_discovery)
RELEASE_TOP_RTL := $(TOP_RTL)
RTL_FILES.sf_bank = $(addprefix $(SPIN_SOURCES)/,$(RELEASE_RTL.sf_bank))
RTL_FILES.sf_discovery = $(addprefix $(SPIN_SOURCES)/,$(RELEASE_RTL.sf_discovery))
TOP_RTL = $(subst $(CURDIR)/rtl/,$(CURDIR)/$(SPIN_SOURCES)/rtl/,$(RELEASE_TOP_RTL))

# The partitions' flow reads base2.mk, which reads config.mk and the grade's settings first.
DESIGN_CONFIG_FILE = flow/$(LEVEL)/base2.mk
FLOW_CONFIG = flow/$(LEVEL)/config.mk $(if $(GRADE),flow/$(LEVEL)/grade_$(GRADE).mk) flow/$(LEVEL)/base2.mk \
  flow/common/base2.mk
STAGE_HOOKS.floorplan += $(wildcard flow/$(LEVEL)/pin_edge_keepout.tcl)
STAGE_HOOKS.place += flow/common/spares.tcl

TOP_CONFIG = $(CURDIR)/flow/sf_slice/base2.mk
TOP_STAGE_COMMON += $(CURDIR)/flow/sf_slice/config.mk $(CURDIR)/flow/common/base2.mk \
  $(CURDIR)/flow/sf_slice/base2_place.tcl $(CURDIR)/flow/common/spares.tcl

SLICE_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/sf_slice_base2.json'))['files']))")
endif

# SPARE CELLS
# Clusters, cells by type, shares and the farthest register from a cluster on a level's routed DEF, with
# the spare list (instance, cell, location) that the hand-off carries. A DEF without spares must fail.
SPARE_DEF ?= $(GRADE_BUILD)/$(LEVEL)/final.def
SPARE_BUILD = $(CHECKS_BUILD)/spares_$(LEVEL)
SPARE_LIST ?= $(GRADE_BUILD)/$(LEVEL)/spares.csv

.PHONY: spare-report spare-report-bare

spare-report:
	mkdir -p $(SPARE_BUILD)
	LEVEL=$(LEVEL) SPARE_DEF=$(SPARE_DEF) SPARE_LEFS="$(SHARES_LEFS)" SPARE_LIST=$(SPARE_LIST) PLATFORM_DIR=$(PLATFORM_DIR) \
	  laypnr -no_splash -exit scripts/spare_report.tcl > $(SPARE_BUILD)/spares.log 2>&1; \
	status=$$?; grep -E "^(level|share|spread|reach|FAIL|pass)|ERROR|Error" $(SPARE_BUILD)/spares.log; exit $$status

spare-report-bare:
	if $(MAKE) --no-print-directory spare-report SPARE_DEF=$(RELEASE_DEF) SPARE_LIST=$(SPARE_BUILD)/bare.csv; then \
	  echo "spare report passed a layout without spares"; false; else echo "spare report fails on a layout without spares, as it must"; fi
