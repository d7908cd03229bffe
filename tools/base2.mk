# SECOND BASE (release 2.0)
# BASE=2 builds the second base: release 1.2's sources (the drop-limit patches of eco/eco1 applied to copies
# under build/eco1/src) synthesized and laid out afresh in a build folder of its own, build[/GRADE]/base2,
# with the settings of flow/LEVEL/base2.mk read after the level's and the grade's. Every change of the
# second base lives in those files and in the variables below, which are left alone when BASE is unset,
# so that the releases' flows and layouts stay as they were.
#
# BASE=3 builds the third base (release 3.0) the same way and with the same settings, from the sources of
# release 2.1 with the third base's patches (eco/base3), under build[/GRADE]/base3.
BASE ?=
SPIN_SUFFIX = $(if $(filter 2 3,$(BASE)),_base$(BASE))
SPIN_PATCHES = $(if $(filter 3,$(BASE)),base3,eco1)
SPIN_SOURCES = build/$(SPIN_PATCHES)/src

ifneq ($(filter 2 3,$(BASE)),)
GRADE_BUILD = build$(if $(GRADE),/$(GRADE))/base$(BASE)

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

TOP_CONFIG = $(CURDIR)/flow/sf_slice/base$(BASE).mk
TOP_STAGE_COMMON += $(CURDIR)/flow/sf_slice/config.mk $(CURDIR)/flow/common/base2.mk \
  $(CURDIR)/flow/sf_slice/base2_place.tcl $(CURDIR)/flow/common/spares.tcl \
  $(if $(filter 3,$(BASE)),$(CURDIR)/flow/sf_slice/base2.mk $(CURDIR)/flow/sf_slice/route_repair.tcl)

SLICE_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/sf_slice$(SPIN_SUFFIX).json'))['files']))")

include flow/common/base2.mk
endif

# SPARE CELLS
# Clusters, cells by type, shares and the farthest register from a cluster on a level's routed DEF, with
# the spare list (instance, cell, location) that the hand-off carries. Two bad layouts must fail: the
# release's, which has no spares, and a copy of the second base's with one tie cell moved 40 um away from
# its cluster.
SPARE_DEF ?= $(GRADE_BUILD)/$(LEVEL)/final.def
SPARE_BUILD = $(CHECKS_BUILD)/spares_$(LEVEL)
SPARE_LIST ?= $(GRADE_BUILD)/$(LEVEL)/spares.csv
RELEASE_DEF = build$(if $(GRADE),/$(GRADE))/$(LEVEL)/final.def

# SPARE_USED names release 2.1's list of used spares, with % standing for the level, so that one setting
# serves every level of the hand-off. Those spares are then held to their listed pins, and the spare list
# gains a column used. Left empty, the report and the list are release 2.0's.
SPARE_USED ?=

.PHONY: spare-report spare-report-bare spare-report-moved

spare-report:
	mkdir -p $(SPARE_BUILD)
	LEVEL=$(LEVEL) SPARE_DEF=$(SPARE_DEF) SPARE_LEFS="$(SHARES_LEFS)" SPARE_LIST=$(SPARE_LIST) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SPARE_USED="$(subst %,$(LEVEL),$(SPARE_USED))" \
	  laypnr -no_splash -threads 1 -exit scripts/spare_report.tcl > $(SPARE_BUILD)/spares.log 2>&1; \
	status=$$?; grep -E "^(level|share|spread|reach|used|FAIL|pass)|ERROR|Error" $(SPARE_BUILD)/spares.log; exit $$status

spare-report-bare:
	test -s $(RELEASE_DEF)
	if $(MAKE) --no-print-directory spare-report SPARE_DEF=$(RELEASE_DEF) SPARE_LIST=$(SPARE_BUILD)/bare.csv; then \
	  echo "spare report passed a layout without spares"; false; else echo "spare report fails on a layout without spares, as it must"; fi

spare-report-moved:
	mkdir -p $(SPARE_BUILD)
	awk '$$1 == "-" && $$2 == "spare_c00_tie" { for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 1) += 40000; break } } { print }' \
	  $(SPARE_DEF) > $(SPARE_BUILD)/moved.def
	! cmp -s $(SPARE_DEF) $(SPARE_BUILD)/moved.def
	if $(MAKE) --no-print-directory spare-report SPARE_DEF=$(SPARE_BUILD)/moved.def SPARE_LIST=$(SPARE_BUILD)/moved.csv; then \
	  echo "spare report passed a cluster pulled apart"; false; else echo "spare report fails on a cluster pulled apart, as it must"; fi

# HAND-OFF SPARE LISTS
# Each level's spare list (instance, cell, location) stands beside its views, with the report that checked it.
.PHONY: handoff-spares

handoff-spares:
	mkdir -p $(HANDOFF_DIR)/reports
	set -e; for level in $(LEVELS); do \
	  list=$(HANDOFF_DIR)/$$level/$${level}_spares.csv; \
	  $(MAKE) --no-print-directory spare-report LEVEL=$$level SPARE_DEF=$(HANDOFF_SOURCE)/$$level/final.def SPARE_LIST=$$list; \
	  cp $(CHECKS_BUILD)/spares_$$level/spares.log $(HANDOFF_DIR)/reports/spares_$$level.log; \
	  test $$(grep -c '^spare_' $$list) -gt 0 || { echo "$$list: no spare cell"; exit 1; }; \
	  echo "$$list: $$(grep -c '^spare_' $$list) spare cells"; \
	done
