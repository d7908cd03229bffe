# SETTINGS
HANDOFF_DIR ?= $(GRADE_BUILD)/handoff
HANDOFF_WORK ?= $(GRADE_BUILD)/handoff_work
# The steps after the build read the levels' routed files here. A copy elsewhere lets them be tried
# while a level is being rebuilt.
HANDOFF_SOURCE ?= $(GRADE_BUILD)
HANDOFF_THREADS ?= 4
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow fast
SLICE_VIEWS = $(HANDOFF_SOURCE)/sf_slice/views

# A hand-off SDC must not read the sign-off installation.
HANDOFF_SDC_FORBIDDEN = (^|[;[{[:space:]])source[[:space:]]|/opt/signoff

.PHONY: handoff handoff-build handoff-reports handoff-slice-views handoff-sdc handoff-gather handoff-sdc-broken

# Every level to its routed views (with ECO, then the ECO's overlay), then the flat run and the shares,
# then the slice's own views and the stand-alone constraints. Flat timing and the shares are reported, not
# enforced, so that a hand-off from the best routed database still goes out while sign-off items stay
# open. A report that is missing or holds no verdict fails the gather.
handoff:
	$(MAKE) handoff-build
	$(if $(ECO),$(MAKE) eco)
	$(MAKE) handoff-reports handoff-slice-views handoff-sdc handoff-gather $(if $(SPIN_SUFFIX),handoff-spares) GRADE_BUILD=$(CHECK_BUILD)

handoff-build:
	for level in $(PARTITIONS); do $(MAKE) final views LEVEL=$$level || exit 1; done
	$(MAKE) top-synth top-abstracts top-floorplan top-place top-cts top-route top-finish top-typical-views

handoff-reports:
	$(MAKE) flat-views
	$(MAKE) flat-timing || echo "flat timing reported failures, see $(HANDOFF_DIR)/reports"
	for level in $(PARTITIONS) sf_slice; do \
	  $(MAKE) shares LEVEL=$$level SHARES_DEF=$(GRADE_BUILD)/$$level/final.def || echo "$$level: shares reported failures"; \
	done

# SLICE TIMING MODELS
# One session a corner on the routed top, with each partition's view of that corner as its cell.
handoff-slice-views: grade-constraints
	mkdir -p $(SLICE_VIEWS)
	grep -v '^set_driving_cell' $(GRADE_CONSTRAINTS)/sf_slice/func.sdc > $(SLICE_VIEWS)/sf_slice_views.sdc
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner PLATFORM_DIR=$(HANDOFF_PLATFORM) PARTITION_VIEWS=$(SLICE_VIEWS) \
	  VIEW_DB=$(HANDOFF_SOURCE)/sf_slice/final.odb VIEW_SPEF=$(HANDOFF_SOURCE)/sf_slice/final.spef \
	  VIEW_SDC=$(SLICE_VIEWS)/sf_slice_views.sdc VIEW_DIR=$(SLICE_VIEWS) \
	  laypnr -threads $(HANDOFF_THREADS) -exit flow/sf_slice/slice_view.tcl \
	    > $(SLICE_VIEWS)/sf_slice_$$corner.log 2>&1 || { tail -20 $(SLICE_VIEWS)/sf_slice_$$corner.log; exit 1; }; \
	  test -s $(SLICE_VIEWS)/sf_slice_$$corner.lib || exit 1; \
	done

# STAND-ALONE CONSTRAINTS
# Each level, mode and sign-off corner is written in its own session, read back in another and timed
# again. The read-back must give the same worst slacks and the same slack sum over every endpoint.
define handoff_sdc_session
HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) PLATFORM_DIR=$(HANDOFF_PLATFORM) \
  HANDOFF_DB=$(HANDOFF_SOURCE)/$(1)/final.odb HANDOFF_SPEF=$(HANDOFF_SOURCE)/$(1)/final.spef \
  HANDOFF_PARTITION_VIEWS=$(SLICE_VIEWS) laypnr -threads $(HANDOFF_THREADS) -exit flow/common/handoff_sdc.tcl
endef

handoff-sdc: grade-constraints
	mkdir -p $(HANDOFF_WORK)/sdc
	set -e; for level in $(LEVELS); do mkdir -p $(HANDOFF_DIR)/$$level; \
	  for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    name=$${level}_$${mode}_$$corner; sdc=$(HANDOFF_DIR)/$$level/$$name.sdc; log=$(HANDOFF_WORK)/sdc/$$name; \
	    HANDOFF_SDC_SOURCE=$(GRADE_CONSTRAINTS)/$$level/$$mode.sdc HANDOFF_SDC=$$sdc \
	      $(call handoff_sdc_session,$$level,$$mode,$$corner) > $$log.write.log 2>&1 || { tail -20 $$log.write.log; exit 1; }; \
	    HANDOFF_SDC_READ=$$sdc \
	      $(call handoff_sdc_session,$$level,$$mode,$$corner) > $$log.read.log 2>&1 || { tail -20 $$log.read.log; exit 1; }; \
	    grep -E '^(slack|endpoints) ' $$log.write.log > $$log.write.txt; \
	    grep -E '^(slack|endpoints) ' $$log.read.log > $$log.read.txt; \
	    test $$(wc -l < $$log.write.txt) -eq 4 || { echo "$$name: no timing from the source constraints"; exit 1; }; \
	    diff $$log.write.txt $$log.read.txt || { echo "$$name: the hand-off SDC times differently"; exit 1; }; \
	    if grep -nE '$(HANDOFF_SDC_FORBIDDEN)' $$sdc; then echo "$$sdc reads the sign-off installation"; exit 1; fi; \
	    echo "$$name: $$(grep '^slack' $$log.read.txt | awk '{printf "%s %s ps  ", $$2, $$5}')read back alike"; \
	  done; done; done

# The checks above must reject the project's own constraints, which source the installation, and a
# hand-off SDC with its late derate removed.
handoff-sdc-broken:
	mkdir -p $(HANDOFF_WORK)/sdc
	if grep -qE '$(HANDOFF_SDC_FORBIDDEN)' constraints/sf_bank/func.sdc; then \
	  echo "the source check finds the installation in constraints/sf_bank/func.sdc, as it must"; \
	else echo "the source check passed constraints/sf_bank/func.sdc"; false; fi
	grep -v '^set_timing_derate -late' $(HANDOFF_DIR)/sf_bank/sf_bank_func_slow.sdc > $(HANDOFF_WORK)/sdc/broken.sdc
	! diff -q $(HANDOFF_DIR)/sf_bank/sf_bank_func_slow.sdc $(HANDOFF_WORK)/sdc/broken.sdc > /dev/null
	HANDOFF_SDC_READ=$(HANDOFF_WORK)/sdc/broken.sdc $(call handoff_sdc_session,sf_bank,func,slow) \
	  > $(HANDOFF_WORK)/sdc/broken.read.log 2>&1
	grep -E '^(slack|endpoints) ' $(HANDOFF_WORK)/sdc/broken.read.log > $(HANDOFF_WORK)/sdc/broken.read.txt
	if diff -q $(HANDOFF_WORK)/sdc/sf_bank_func_slow.write.txt $(HANDOFF_WORK)/sdc/broken.read.txt > /dev/null; then \
	  echo "the read-back passed an SDC without its late derate"; false; \
	else echo "the read-back rejects an SDC without its late derate, as it must"; fi

# GATHER
# The partitions' typical views come from the top's work area, where sign-off reads them. ASAP7 has one
# set of extraction rules, so each level's one SPEF stands under both corners' names.
handoff-gather:
	set -e; for level in $(LEVELS); do \
	  source=$(HANDOFF_SOURCE)/$$level; target=$(HANDOFF_DIR)/$$level; mkdir -p $$target; \
	  cp $$source/final.odb $$target/$$level.odb; \
	  cp $$source/final.gds $$target/$$level.gds; \
	  cp $$source/final.v $$target/$$level.v; \
	  cp $$source/final.spef $$target/$${level}_slow.spef; \
	  ln -f $$target/$${level}_slow.spef $$target/$${level}_fast.spef; \
	done
	set -e; for level in $(PARTITIONS); do \
	  views=$(HANDOFF_SOURCE)/$$level/views; target=$(HANDOFF_DIR)/$$level; \
	  cp $$views/$$level.lef $$views/$${level}_slow.lib $$views/$${level}_fast.lib $$target/; \
	  cp $(SLICE_VIEWS)/$${level}_typical.lib $$target/; \
	done
	cp $(SLICE_VIEWS)/sf_slice_slow.lib $(SLICE_VIEWS)/sf_slice_typical.lib $(SLICE_VIEWS)/sf_slice_fast.lib \
	  $(HANDOFF_DIR)/sf_slice/
	mkdir -p $(HANDOFF_DIR)/reports
	set -e; for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_SOURCE)/sf_slice/flat_$${mode}_$$corner.log $(HANDOFF_DIR)/reports/; \
	done; done
	set -e; for level in $(LEVELS); do \
	  cp $(CHECKS_BUILD)/shares_$$level/shares.log $(HANDOFF_DIR)/reports/shares_$$level.log; \
	done
	@$(MAKE) --no-print-directory handoff-verify

# VERIFY
# Each view holds its own level and corner, the netlists carry their scan flops, the abstracts their cut
# obstructions and the slice's GDS both partitions.
HANDOFF_VOLTAGE.slow = 0.63
HANDOFF_VOLTAGE.typical = 0.70
HANDOFF_VOLTAGE.fast = 0.77

.PHONY: handoff-verify

handoff-verify:
	@status=0; for level in $(LEVELS); do \
	  target=$(HANDOFF_DIR)/$$level; \
	  for file in $$level.odb $$level.gds $$level.v $${level}_slow.spef $${level}_fast.spef \
	    $(foreach corner,slow typical fast,$${level}_$(corner).lib) \
	    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$${level}_$(mode)_$(corner).sdc)); do \
	    test -s $$target/$$file || { echo "missing $$target/$$file"; status=1; }; \
	  done; \
	  grep -qE "^\*DESIGN \"$$level\"" $$target/$${level}_slow.spef || { echo "$$level: SPEF of another design"; status=1; }; \
	  grep -qE '\bSDF[HL]x[0-9]' $$target/$$level.v || { echo "$$level: netlist without scan flops"; status=1; }; \
	  $(foreach corner,slow typical fast,\
	    grep -qE 'cell \("?'$$level'"?\)' $$target/$${level}_$(corner).lib && \
	    grep -qE 'nom_voltage : $(HANDOFF_VOLTAGE.$(corner))' $$target/$${level}_$(corner).lib \
	    || { echo "$$level: $(corner) view is not of its level and corner"; status=1; };) \
	  if grep -lE '$(HANDOFF_SDC_FORBIDDEN)' $$target/*.sdc; then status=1; fi; \
	done; \
	for level in $(PARTITIONS); do \
	  test $$(grep -cE '^    LAYER V[0-9]' $(HANDOFF_DIR)/$$level/$$level.lef) -gt 0 \
	    || { echo "$$level: abstract without cut obstructions"; status=1; }; \
	  grep -qa $$level $(HANDOFF_DIR)/sf_slice/sf_slice.gds || { echo "sf_slice: GDS without $$level"; status=1; }; \
	done; \
	for log in $(HANDOFF_DIR)/reports/flat_*.log; do \
	  grep -qE '^FLAT (PASS|FAIL)' $$log || { echo "$$log: flat timing gave no verdict"; status=1; }; \
	done; \
	for level in $(LEVELS); do \
	  grep -qE '^(pass|FAIL): hold buffers' $(HANDOFF_DIR)/reports/shares_$$level.log \
	    || { echo "$$level: no hold buffer share"; status=1; }; \
	done; \
	grep -hE '^(slack|insertion|skew|FLAT)' $(HANDOFF_DIR)/reports/flat_*.log; \
	grep -hE '^(level|pass|FAIL)' $(HANDOFF_DIR)/reports/shares_*.log; \
	exit $$status
