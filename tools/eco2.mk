# RELEASE 2.1: METAL-ONLY ECO ON THE SECOND BASE (BASE=2 ECO=eco2)
# The patched sources (eco/eco1 and then eco/eco2, copied under build/eco2/src) are synthesized for the
# mapping's reference and for equivalence. The mapping (scripts/eco2_spares.py) writes the connection
# edits of the bank and the top, which are made in metal on the second base's routed layouts. The ECO'd
# levels stand in an overlay of the grade's second base, build[/GRADE]/base2/eco2, beside a copy of
# discovery, so that every later step reads the overlay as it reads a grade's build folder.
ECO2_SOURCES = build/eco2/src
ECO2_BUILD := $(BASE_BUILD)/base2/eco2
ECO2_LEVELS = sf_bank sf_slice
ECO2_LIBRARY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO2_BANK_RTL = $(subst $(SPIN_SOURCES)/,$(ECO2_SOURCES)/,$(RTL_FILES.sf_bank))
ECO2_TOP_RTL = $(subst /$(SPIN_SOURCES)/,/$(ECO2_SOURCES)/,$(TOP_RTL))
ECO2_VIEWS = $(GRADE_BUILD)/sf_bank/views/sf_bank_slow.lib $(GRADE_BUILD)/sf_discovery/views/sf_discovery_slow.lib

.PHONY: eco2 eco2-start eco2-overlay eco2-synth eco2-map run-eco2-bank-synth run-eco2-top-synth run-eco2-map

eco2: eco2-start eco2-overlay eco2-map
	$(MAKE) --no-print-directory grade-constraints GRADE_BUILD=$(ECO2_BUILD)
	$(MAKE) --no-print-directory eco2-layout
	$(MAKE) --no-print-directory views LEVEL=sf_bank GRADE_BUILD=$(ECO2_BUILD)
	$(MAKE) --no-print-directory top-typical-views GRADE_BUILD=$(ECO2_BUILD)

# START
# Metal must fit the base layers as released: any level whose rebuilt final DEF or GDS differs from the
# second base's record stops the ECO.
eco2-start:
	python3 scripts/release_hashes.py --build $(GRADE_BUILD) --grade "$(GRADE)" --record runs/base2_hashes.csv --strict

# OVERLAY
# Each level's folder is copied from the second base whenever the base's final layout changes. The bank's
# and the top's final files are then replaced by the ECO's.
eco2-overlay:
	set -e; for level in sf_bank sf_discovery sf_slice; do \
	  if ! cmp -s $(GRADE_BUILD)/$$level/final.def $(ECO2_BUILD)/$$level/start.def; then \
	    rm -rf $(ECO2_BUILD)/$$level && mkdir -p $(ECO2_BUILD) && cp -a $(GRADE_BUILD)/$$level $(ECO2_BUILD)/$$level; \
	    cp $(GRADE_BUILD)/$$level/final.def $(ECO2_BUILD)/$$level/start.def; \
	    echo "$$level: copied from $(GRADE_BUILD)"; \
	  fi; \
	done

# PATCHED SYNTHESIS
# The bank as the second base was synthesized, and the top with the partitions' slow views as cells.
eco2-synth: grade-constraints
	$(MAKE) --no-print-directory eco-sources ECO=eco2
	$(MAKE) --no-print-directory run-eco-stage STAGE_STAMP=$(ECO2_BUILD)/sf_bank/synth.stamp \
	  STAGE_INPUTS="$(ECO2_BANK_RTL) tools/synth.tcl $(GRADE_CONSTRAINTS)/sf_bank/func.sdc" \
	  STAGE_TARGET=run-eco2-bank-synth LEVEL=sf_bank BUILD_DIR=$(ECO2_BUILD)/sf_bank
	$(MAKE) --no-print-directory run-eco-stage STAGE_STAMP=$(ECO2_BUILD)/sf_slice/synth.stamp \
	  STAGE_INPUTS="$(ECO2_TOP_RTL) $(TOP_SDC) $(ECO2_VIEWS)" \
	  STAGE_TARGET=run-eco2-top-synth LEVEL=sf_slice BUILD_DIR=$(ECO2_BUILD)/sf_slice

run-eco2-bank-synth:
	mkdir -p $(ECO2_BUILD)/sf_bank
	$(SYNTHESIS) tools/synth.tcl sf_bank $(ECO2_BUILD)/sf_bank/synth.v $(GRADE_CONSTRAINTS)/sf_bank/func.sdc \
	  $(ECO2_BANK_RTL) > $(ECO2_BUILD)/sf_bank/synth.log 2>&1 || (tail -30 $(ECO2_BUILD)/sf_bank/synth.log; false)

run-eco2-top-synth:
	$(MAKE) --no-print-directory run-top-synth TOP_WORK=$(CURDIR)/$(ECO2_BUILD)/sf_slice/synth TOP_RTL="$(ECO2_TOP_RTL)"
	cp $(ECO2_BUILD)/sf_slice/synth/synth.v $(ECO2_BUILD)/sf_slice/synth.v

# MAPPING
# The edits, the used spares and the mapping report of each level, from the second base's routed
# netlist, DEF and spare list and the patched synthesis. Discovery uses no spare, and its empty list makes
# the spare check hold every one of its spares as inserted.
eco2-map: eco2-overlay eco2-synth
	set -e; for level in $(ECO2_LEVELS); do \
	  $(MAKE) --no-print-directory spare-report LEVEL=$$level; \
	  $(MAKE) --no-print-directory run-eco-stage STAGE_STAMP=$(ECO2_BUILD)/$$level/map.stamp \
	    STAGE_INPUTS="$(ECO2_BUILD)/$$level/start.def $(GRADE_BUILD)/$$level/final.v $(GRADE_BUILD)/$$level/spares.csv \
	      $(ECO2_BUILD)/$$level/synth.v scripts/eco2_spares.py scripts/netlist_sim.py" \
	    STAGE_TARGET=run-eco2-map LEVEL=$$level BUILD_DIR=$(ECO2_BUILD)/$$level; \
	done
	echo "instance,cell,function,pins" > $(ECO2_BUILD)/sf_discovery/spares_used.csv

run-eco2-map:
	python3 scripts/eco2_spares.py --level $(LEVEL) --start $(GRADE_BUILD)/$(LEVEL)/final.v \
	  --def $(GRADE_BUILD)/$(LEVEL)/final.def --spares $(GRADE_BUILD)/$(LEVEL)/spares.csv \
	  --patched $(BUILD_DIR)/synth.v --library $(ECO2_LIBRARY) $(if $(filter sf_slice,$(LEVEL)),--views $(ECO2_VIEWS)) \
	  --edits $(BUILD_DIR)/edits.tcl --used $(BUILD_DIR)/spares_used.csv --report $(BUILD_DIR)/mapping.txt \
	  > $(BUILD_DIR)/mapping.log 2>&1 || { cat $(BUILD_DIR)/mapping.log; exit 1; }
	grep -E "^eco2 (spares used|self-check)" $(BUILD_DIR)/mapping.log

# CHECKS ON THE PATCHED SOURCES
# The four-state run reads the slice's patched RTL.
ifeq ($(ECO),eco2)
SLICE_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/sf_slice_eco2.json'))['files']))")
endif
