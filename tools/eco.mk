# ECO
# ECO names a change taken on the signed-off databases: eco1 is release 1.2's drop limit. Its RTL and bench
# patches (eco/ECO/*.patch) apply to copies under build/ECO/src. The ECO'd layouts stand in an overlay of
# the grade's build folder, BASE_BUILD/ECO, beside copies of the levels that the ECO leaves alone, so that
# every later step reads the overlay as it reads a grade's build folder.
ECO ?=
ECO_SUFFIX = $(if $(ECO),_$(ECO))
BASE_BUILD = build$(if $(GRADE),/$(GRADE))
ECO_SOURCES = build/$(ECO)/src
ECO_BUILD = $(BASE_BUILD)/$(ECO)
ECO_BANK = $(ECO_BUILD)/sf_bank
ECO_RTL = $(patsubst %,$(ECO_SOURCES)/%,$(RTL_FILES.sf_bank))
ECO_ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/sf_bank/config.mk) \
  SDC_FILE=$(abspath $(BASE_BUILD)/constraints/sf_bank/func.sdc) \
  BUILD_DIR=$(abspath $(ECO_BANK)) \
  WORK_HOME=$(abspath $(ECO_BANK))/orfs \
  OPENROAD_EXE=$(ROUTER) \
  NUM_CORES=$(THREADS)
ECO_RESULTS = $(abspath $(ECO_BANK))/orfs/results/asap7/sf_bank/base
ECO_START = $(BASE_BUILD)/sf_bank
ECO_START_RESULTS = $(abspath $(ECO_START))/orfs/results/asap7/sf_bank/base
ECO_TOP_GDS = $(BASE_BUILD)/sf_slice/final.gds
ECO_TOP_LAYER = $(shell sed -n "s/^export MAX_ROUTING_LAYER = //p" flow/sf_bank/config.mk)
ECO_STAGE_INPUTS = $(ECO_START)/final.odb $(ECO_START)/final.v $(ECO_BANK)/synth.v scripts/$(ECO)_drop_limit.py \
  scripts/netlist_sim.py scripts/eco_context.py $(ECO_TOP_GDS) flow/sf_bank/$(ECO).tcl $(FLOW_CONFIG)

.PHONY: eco eco-sources eco-overlay eco-synth eco-start eco-bank run-eco-synth run-eco-bank

eco: eco-sources eco-overlay eco-start
	$(MAKE) --no-print-directory grade-constraints GRADE_BUILD=$(ECO_BUILD)
	$(MAKE) --no-print-directory eco-bank
	$(MAKE) --no-print-directory eco-top-gds GRADE_BUILD=$(ECO_BUILD)
	$(MAKE) --no-print-directory top-typical-views GRADE_BUILD=$(ECO_BUILD)

# PATCHED SOURCES
# Release 2.1's patches apply on top of release 1.2's, and the third base's on top of both. The copy is
# replaced only when the patched text differs, so that the stages behind it stay up to date.
ECO_PATCHES = $(if $(filter eco2,$(ECO)),eco1)$(if $(filter base3,$(ECO)),eco1 eco2) $(ECO)
eco-sources:
	rm -rf $(ECO_SOURCES).new && mkdir -p $(ECO_SOURCES).new
	cp -r rtl tb model $(ECO_SOURCES).new/
	set -e; for patch in $(foreach change,$(ECO_PATCHES),eco/$(change)/*.patch); do \
	  patch -s -p1 -d $(ECO_SOURCES).new < $$patch; done
	if diff -r -q $(ECO_SOURCES).new $(ECO_SOURCES) > /dev/null 2>&1; then rm -rf $(ECO_SOURCES).new; \
	else rm -rf $(ECO_SOURCES) && mv $(ECO_SOURCES).new $(ECO_SOURCES); fi

# OVERLAY
# Discovery and the top are the release's, copied whenever the release's final layout changes.
eco-overlay:
	set -e; for level in sf_discovery sf_slice; do \
	  if ! cmp -s $(BASE_BUILD)/$$level/final.def $(ECO_BUILD)/$$level/final.def; then \
	    rm -rf $(ECO_BUILD)/$$level && mkdir -p $(ECO_BUILD) && cp -a $(BASE_BUILD)/$$level $(ECO_BUILD)/$$level; \
	    echo "$$level: copied from $(BASE_BUILD)"; \
	  fi; \
	done

# START DATABASES
# The rebuilt final DEF and GDS of every level against the release's, whose hashes the run records keep.
eco-start:
	@python3 scripts/release_hashes.py --build $(BASE_BUILD) --grade "$(GRADE)" --record runs/release_hashes.csv

# PATCHED SYNTHESIS
# The patched bank is synthesized as the release was. Its netlist is what equivalence checking holds the
# ECO'd layout against, and it names the new registers.
eco-synth: grade-constraints eco-sources
	$(MAKE) --no-print-directory run-eco-stage STAGE_STAMP=$(ECO_BANK)/synth.stamp \
	  STAGE_INPUTS="$(ECO_RTL) tools/synth.tcl $(FLOW_SDC)" STAGE_TARGET=run-eco-synth LEVEL=sf_bank BUILD_DIR=$(ECO_BANK)

run-eco-synth:
	mkdir -p $(ECO_BANK)
	$(SYNTHESIS) tools/synth.tcl sf_bank $(ECO_BANK)/synth.v $(FLOW_SDC) $(ECO_RTL) \
	  > $(ECO_BANK)/synth.log 2>&1 || (tail -30 $(ECO_BANK)/synth.log; false)
	grep -E "Chip area|^wns|^tns" $(ECO_BANK)/synth.log

run-eco-stage:
	$(call content_stage,$(STAGE_STAMP),$(STAGE_INPUTS),$(STAGE_TARGET))

# ECO ON THE ROUTED BANK
# The query of the start netlist writes the edits, the layout script makes them on the signed-off
# database and routes the touched nets, and the flow's final steps extract, report and stream the GDS.
eco-bank: eco-synth
	$(MAKE) --no-print-directory final views LEVEL=sf_bank GRADE=$(GRADE)
	$(MAKE) --no-print-directory run-eco-stage STAGE_STAMP=$(ECO_BANK)/final.stamp \
	  STAGE_INPUTS="$(ECO_STAGE_INPUTS)" STAGE_TARGET=run-eco-bank LEVEL=sf_bank BUILD_DIR=$(ECO_BANK)
	$(MAKE) --no-print-directory views LEVEL=sf_bank BUILD_DIR=$(ECO_BANK) GRADE_BUILD=$(ECO_BUILD)

run-eco-bank:
	mkdir -p $(ECO_RESULTS) $(ECO_BANK)/reports
	python3 scripts/$(ECO)_drop_limit.py --start $(ECO_START)/final.v --patched $(ECO_BANK)/synth.v \
	  --library $(FLOW_HOME)/platforms/asap7/lib/NLDM --tcl $(ECO_BANK)/edits.tcl > $(ECO_BANK)/query.log 2>&1 \
	  || { cat $(ECO_BANK)/query.log; exit 1; }
	cat $(ECO_BANK)/query.log
	python3 scripts/eco_context.py --gds $(ECO_TOP_GDS) --cell sf_bank --def $(ECO_START)/final.def \
	  --layer-map $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --top-layer $(ECO_TOP_LAYER) --tcl $(ECO_BANK)/context.tcl
	cp $(ECO_START_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	rm -f $(ECO_BANK)/eco_try*.log
	set -e; for band in 0 1; do \
	  if $(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/sf_bank/$(ECO).tcl) RUN_LOG_NAME_STEM=eco ECO_HOLD_BAND=$$band \
	    ECO_START_DB=$(abspath $(ECO_START))/final.odb ECO_START_SPEF=$(abspath $(ECO_START))/final.spef \
	    ECO_SDC=$(ECO_START_RESULTS)/5_route.sdc ECO_EDITS=$(abspath $(ECO_BANK))/edits.tcl \
	    ECO_CONTEXT=$(abspath $(ECO_BANK))/context.tcl \
	    ECO_OUTPUT=$(ECO_RESULTS)/5_route.odb ECO_REPORTS=$(abspath $(ECO_BANK))/reports \
	    > $(ECO_BANK)/eco_try$$band.log 2>&1; then cp $(ECO_BANK)/eco_try$$band.log $(ECO_BANK)/eco.log; break; fi; \
	  grep -E "^eco route: [0-9]+ marks|Error" $(ECO_BANK)/eco_try$$band.log | tail -2; \
	  if [ $$band = 1 ]; then tail -30 $(ECO_BANK)/eco_try$$band.log; exit 1; fi; \
	done
	grep -E "^eco |DRT-0199|Number of violations" $(ECO_BANK)/eco.log
	$(ECO_ORFS) do-finish do-gds > $(ECO_BANK)/final.log 2>&1 || (tail -30 $(ECO_BANK)/final.log; false)
	set -e; for file in odb def v spef gds; do cp $(ECO_RESULTS)/6_final.$$file $(ECO_BANK)/final.$$file; done
	$(MAKE) --no-print-directory report-stage scan-check picture LEVEL=sf_bank BUILD_DIR=$(ECO_BANK) \
	  GRADE_BUILD=$(ECO_BUILD) REPORT_STAGE=final

# SLICE GDS
# The top keeps its layout. Its GDS is streamed again from the same final DEF with the ECO'd bank's GDS
# merged in, so that the slice's GDS holds the bank that its views describe; the top cell's shapes and
# instances and discovery are then compared with the release's GDS.
eco-top-gds:
	$(MAKE) --no-print-directory run-eco-stage STAGE_STAMP=$(ECO_BUILD)/sf_slice/eco_gds.stamp \
	  STAGE_INPUTS="$(ECO_BANK)/final.gds $(ECO_BUILD)/sf_discovery/final.gds $(ECO_BUILD)/sf_slice/final.def scripts/top_gds_unchanged.py" \
	  STAGE_TARGET=run-eco-top-gds LEVEL=sf_slice BUILD_DIR=$(ECO_BUILD)/sf_slice

run-eco-top-gds:
	rm -f $(TOP_RESULTS)/6_final.gds
	$(TOP_FLOW) do-gds > $(TOP_WORK)/eco_gds.log 2>&1 || (tail -30 $(TOP_WORK)/eco_gds.log; false)
	cp $(TOP_RESULTS)/6_final.gds $(TOP_WORK)/final.gds
	python3 scripts/top_gds_unchanged.py $(CURDIR)/$(BASE_BUILD)/sf_slice/final.gds $(TOP_WORK)/final.gds \
	  --same sf_discovery --changed sf_bank > $(TOP_WORK)/eco_gds_check.log 2>&1 || { cat $(TOP_WORK)/eco_gds_check.log; exit 1; }
	tail -1 $(TOP_WORK)/eco_gds_check.log

# ECO PICTURE
# The ECO's corner of the bank, with the new cells and the top's shapes that stood as obstructions.
ECO_PICTURE = doc/images/sf_bank$(GRADE_SUFFIX)_$(ECO).png

eco-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_BANK)/final.def PICTURE_GDS=$(ECO_BANK)/final.gds \
	  PICTURE_LEFS="$(filter %_1x_220121a.lef,$(PICTURE_LEFS))" PICTURE_CONTEXT=$(ECO_BANK)/context.tcl \
	  PICTURE_TITLE="sf_bank, $(if $(GRADE),833,943) ps" PICTURE=$(ECO_PICTURE) PICTURE_WIDTH=800 \
	  klayout -z -nc -rx -r scripts/eco_picture.py
