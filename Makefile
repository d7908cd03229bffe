LEVELS = sf_bank sf_discovery sf_slice
PARTITIONS = sf_bank sf_discovery

.PHONY: all lint model ci ci-bench ci-eco ci-base2 ci-base3 ci-flow ci-early ci-floorplan signoff own-checks power-sources release-pins handoff pictures clean

all: place

include tools/flow.mk
include tools/flow_top.mk
include tools/checks.mk
include tools/equivalence.mk
include tools/ci.mk
include tools/eco.mk
include mk/model.mk
include tools/base2.mk

# LINT
SLICE_RTL = $(RTL_FILES.sf_slice)
SIM_MODELS = $(wildcard tb/models/*.sv)

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module sf_slice $(SLICE_RTL) $(SIM_MODELS)

# CONTINUOUS INTEGRATION
# Sign-off's source checks at every level, the bank placed and proved equal to its RTL, the early
# constraint checks at every level and the floorplan check on the placed bank. The levels' source checks
# and the bank's flow run side by side (make -j 4 ci), four threads each.
ci: ci-bench ci-eco ci-base2 ci-base3 ci-early ci-floorplan

CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_THREADS ?= 4

ci-bench: $(addprefix ci-bench-,$(LEVELS))

ci-bench-%:
	signoff run signoff/$*.toml --only $(CI_CHECKS) -j $(CI_THREADS) --out build/signoff/$*.ci

# The ECO's patches apply to copies of the sources, and its configurations of both grades run their source
# checks on the patched RTL and bench.
ECO_CONFIGS = $(addsuffix _eco1,$(LEVELS) $(addsuffix _1200,$(LEVELS)))
ECO_CI_CHECKS ?= lock,design,bench

ci-eco:
	$(MAKE) eco-sources ECO=eco1
	$(MAKE) $(addprefix ci-eco-,$(ECO_CONFIGS))

ci-eco-%:
	signoff run signoff/$*.toml --only $(ECO_CI_CHECKS) -j $(CI_THREADS) --out build/signoff/$*.ci

# The second base's configurations read the same patched sources, so CI runs their checks that need no
# layout once the ECO's have written them.
BASE2_CONFIGS = $(addsuffix _base2,$(LEVELS) $(addsuffix _1200,$(LEVELS)))
BASE2_CI_CHECKS ?= lock,design

ci-base2: ci-eco
	$(MAKE) $(addprefix ci-base2-,$(BASE2_CONFIGS))

ci-base2-%:
	signoff run signoff/$*.toml --only $(BASE2_CI_CHECKS) -j $(CI_THREADS) --out build/signoff/$*.ci

# The third base's patches apply after release 2.1's, and its configurations of both grades run their lock,
# design and bench checks on the patched RTL and bench.
BASE3_CONFIGS = $(addsuffix _base3,$(LEVELS) $(addsuffix _1200,$(LEVELS)))

ci-base3:
	$(MAKE) eco-sources ECO=base3
	$(MAKE) $(addprefix ci-base3-,$(BASE3_CONFIGS))

ci-base3-%:
	signoff run signoff/$*.toml --only $(ECO_CI_CHECKS) -j $(CI_THREADS) --out build/signoff/$*.ci

ci-flow:
	$(MAKE) place LEVEL=sf_bank
	$(MAKE) equivalence LEVEL=sf_bank

ci-early: ci-flow
	signoff run signoff/sf_bank.toml --early build/sf_bank/placed.def
	$(MAKE) synth LEVEL=sf_discovery
	signoff run signoff/sf_discovery.toml --early build/sf_discovery/synth.v
	$(MAKE) early-top-synth
	signoff run signoff/sf_slice.toml --early build/early/sf_slice/synth.v

ci-floorplan: ci-flow
	LEVEL=sf_bank DEF=build/sf_bank/placed.def openroad -no_splash -exit scripts/check_floorplan.tcl

# SIGN-OFF
# Every level of the grade (GRADE, empty for the 943 ps release) from a clean checkout to GDS, then the
# command and the project's own checks. With ECO (eco1), the ECO is taken on the rebuilt databases and the
# ECO's configurations and checks judge its overlay. With BASE=2 or BASE=3 the second or third base is
# built from its patched sources. Each step runs even when an earlier one failed, so one pass shows every
# miss; the target fails at the end.
SIGNOFF_THREADS ?= 8
SIGNOFF_FLAGS ?= --record
CHECK_BUILD = $(if $(ECO),$(ECO_BUILD),$(GRADE_BUILD))
SIGNOFF_CONFIGS = $(foreach level,$(LEVELS),$(level)$(GRADE_SUFFIX)$(ECO_SUFFIX)$(SPIN_SUFFIX))

signoff:
	$(if $(SPIN_SUFFIX),$(MAKE) eco-sources ECO=$(SPIN_PATCHES))
	for level in $(PARTITIONS); do $(MAKE) final views LEVEL=$$level || exit 1; done
	$(MAKE) top-synth top-abstracts top-floorplan top-place top-cts top-route top-finish top-typical-views power-sources
	$(if $(ECO),$(MAKE) eco)
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) own-checks GRADE_BUILD=$(CHECK_BUILD) || status=1; \
	exit $$status

# The project's own checks on a grade's build folder or an ECO's overlay, and on a base with spares the
# spare clusters of every level.
own-checks:
	status=0; \
	$(MAKE) flat-views flat-timing || status=1; \
	for level in $(PARTITIONS); do \
	  $(MAKE) scan-shift LEVEL=$$level SCAN_DB=$(GRADE_BUILD)/$$level/final.odb || status=1; \
	  $(MAKE) shares LEVEL=$$level SHARES_DEF=$(GRADE_BUILD)/$$level/final.def || status=1; \
	done; \
	$(MAKE) scan-shift LEVEL=sf_slice SCAN_NETLIST=$(GRADE_BUILD)/sf_slice/final.v SCAN_BLOCK_STAGE=final || status=1; \
	$(MAKE) shares LEVEL=sf_slice SHARES_DEF=$(GRADE_BUILD)/sf_slice/final.def || status=1; \
	$(MAKE) four-state || status=1; \
	$(if $(SPIN_SUFFIX),for level in $(LEVELS); do \
	  $(MAKE) spare-report LEVEL=$$level || status=1; \
	done;) \
	exit $$status

# POWER SOURCES
# The bump sites follow the routed top's outline, and sign-off's power sources are rewritten from them.
power-sources:
	python3 flow/sf_slice/bump_sites.py $(GRADE_BUILD)/sf_slice/final.def signoff/sf_slice$(GRADE_SUFFIX)$(ECO_SUFFIX)$(SPIN_SUFFIX).toml

# RELEASE PIN POSITIONS
# The 1.2 GHz grade keeps the release's partition pins, so that a partition of either grade drops into the
# same slice. They are read from each partition's placed layout in a 943 ps build.
RELEASE_PINS_BUILD ?= build

release-pins:
	set -e; for level in $(PARTITIONS); do \
	  python3 scripts/release_pins.py $(RELEASE_PINS_BUILD)/$$level/placed.def $$level > flow/$$level/pins_release.tcl; \
	  echo "$$level: $$(grep -c '^place_pin ' flow/$$level/pins_release.tcl) pins"; \
	done

# HAND-OFF VIEWS
# Routed databases, GDS, abstracts, Liberty at SS, TT and FF, netlists, SPEF and stand-alone constraints
# of every level, with the flat reports, under build/handoff.
include tools/handoff.mk

clean:
	rm -rf build/*

# LAYOUT PICTURES
# Placement with SRAM and partition outlines, names and pin edges over the faint routing, drawn from each
# level's final DEF and GDS (with BASE=3 under names of their own). Qt draws the text, so KLayout runs with
# an offscreen display.
PICTURE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x128.lef fakeram7_256x32.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
DRAW_PICTURE = QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_WIDTH=640 \
  klayout -z -nc -rx -r scripts/layout_picture.py

PICTURE_SUFFIX = $(GRADE_SUFFIX)$(if $(filter 3,$(BASE)),_base3)

pictures: doc/images/kinloss_sf_slice$(PICTURE_SUFFIX).png doc/images/sf_bank$(PICTURE_SUFFIX).png \
  doc/images/sf_discovery$(PICTURE_SUFFIX).png

doc/images/kinloss_sf_slice$(PICTURE_SUFFIX).png: $(GRADE_BUILD)/sf_slice/final.def $(GRADE_BUILD)/sf_slice/final.gds \
  $(GRADE_BUILD)/sf_bank/final.def $(GRADE_BUILD)/sf_discovery/final.def scripts/layout_picture.py $(PICTURE_LEFS)
	mkdir -p doc/images
	PICTURE_DEF=$(GRADE_BUILD)/sf_slice/final.def PICTURE_GDS=$(GRADE_BUILD)/sf_slice/final.gds \
	  PICTURE_PARTITIONS="$(GRADE_BUILD)/sf_bank/final.def $(GRADE_BUILD)/sf_discovery/final.def" PICTURE=$@ $(DRAW_PICTURE)

doc/images/%$(PICTURE_SUFFIX).png: $(GRADE_BUILD)/%/final.def $(GRADE_BUILD)/%/final.gds scripts/layout_picture.py $(PICTURE_LEFS)
	mkdir -p doc/images
	PICTURE_DEF=$(GRADE_BUILD)/$*/final.def PICTURE_GDS=$(GRADE_BUILD)/$*/final.gds PICTURE=$@ $(DRAW_PICTURE)

# SPARE PICTURES
# Each level's spare clusters with their 30 um reach, drawn from the second base's routed DEF (BASE=2).
.PHONY: spare-pictures

spare-pictures: $(foreach level,$(LEVELS),doc/images/$(level)$(GRADE_SUFFIX)_spares.png)

doc/images/%$(GRADE_SUFFIX)_spares.png: $(GRADE_BUILD)/%/final.def scripts/spare_picture.py
	test -n "$(SPIN_SUFFIX)"
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen SPARE_DEF=$< PICTURE_LEFS="$(PICTURE_LEFS)" \
	  SPARE_PARTITION_LEFS="$(GRADE_BUILD)/sf_bank/views/sf_bank.lef $(GRADE_BUILD)/sf_discovery/views/sf_discovery.lef" \
	  PICTURE=$@ PICTURE_TITLE="$*, $(if $(GRADE),833,943) ps" PICTURE_WIDTH=800 klayout -z -nc -rx -r scripts/spare_picture.py

# VIEWS AGAINST THE RELEASE
# Each partition's abstract and Liberty views of the second base (BASE=2) against its grade's release, as
# an integrator who swaps them sees the change. A report, not a check.
.PHONY: view-diff

VIEW_DIFF_OLD ?= build$(if $(GRADE),/$(GRADE))

view-diff:
	set -e; for level in $(PARTITIONS); do \
	  python3 scripts/view_diff.py --old $(VIEW_DIFF_OLD)/$$level/views --new $(GRADE_BUILD)/$$level/views --level $$level; \
	done

# SCAN ORDER
# How each level's chains run through its routed layout (at the top its own chains alone): scan wire,
# links across clock gates, and the hold buffers that serve scan inputs alone (scripts/scan_order.py).
# A report, not a check.
.PHONY: scan-order

scan-order:
	set -e; for level in $(LEVELS); do \
	  python3 scripts/scan_order.py --netlist $(GRADE_BUILD)/$$level/final.v --def $(GRADE_BUILD)/$$level/final.def \
	    --label "$${level}$(GRADE_SUFFIX)$(SPIN_SUFFIX)"; \
	done

# SLACK AT CHOSEN REGISTERS
# Worst setup at SS and hold at FF into the data pins of the registers that ENDPOINT_REGEXP names, on a
# partition's routed layout, one corner a session.
ENDPOINT_REGEXP ?= ^u_regs\.rg_rdata\[[0-2]\]

.PHONY: endpoint-slack

endpoint-slack: grade-constraints
	for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/common/endpoint_slack.tcl) RUN_LOG_NAME_STEM=endpoint_$$corner \
	    CORNERS=$$corner REPORT_CORNER=$$corner REPORT_DB=$(abspath $(BUILD_DIR))/final.odb \
	    REPORT_SPEF=$(abspath $(BUILD_DIR))/final.spef REPORT_GUIDES= ENDPOINT_REGEXP='$(ENDPOINT_REGEXP)' \
	    > $(BUILD_DIR)/endpoint_$$corner.rpt 2>&1 || { tail -20 $(BUILD_DIR)/endpoint_$$corner.rpt; exit 1; }; \
	  grep -E "^(endpoint|FAIL)" $(BUILD_DIR)/endpoint_$$corner.rpt; \
	done
