TOP_THREADS ?= 4
TOP_WORK ?= $(CURDIR)/build/sf_slice
TOP_CONFIG = $(CURDIR)/flow/sf_slice/config.mk
TOP_RESULTS = $(TOP_WORK)/results/asap7/sf_slice/base
TOP_RTL ?= $(CURDIR)/rtl/sf_pkg.sv $(wildcard $(CURDIR)/rtl/common/*.sv) $(wildcard $(CURDIR)/rtl/top/*.sv)
TOP_SDC ?= $(CURDIR)/constraints/sf_slice/func.sdc
BANK_VIEWS ?= $(CURDIR)/build/sf_bank/views
DISCOVERY_VIEWS ?= $(CURDIR)/build/sf_discovery/views

ASAP7_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOP_SLOW_LIBS = $(foreach vt,LVT RVT,$(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120,\
  $(ASAP7_LIBS)/asap7sc7p5t_$(group).lib.gz))
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
  OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(TOP_THREADS) \
  SYNTH_NETLIST_FILES=$(TOP_WORK)/synth.v SDC_FILE=$(TOP_SDC) \
  BANK_VIEWS=$(BANK_VIEWS) DISCOVERY_VIEWS=$(DISCOVERY_VIEWS) DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: top-synth top-place top-image flat-timing

# The partitions are cells of their slow views here, so synthesis sees their pins and arcs only.
top-synth:
	mkdir -p $(TOP_WORK)
	gatesyn --top sf_slice $(foreach lib,$(TOP_SLOW_LIBS),--lib $(lib)) \
	  --lib $(BANK_VIEWS)/sf_bank_slow.lib --lib $(DISCOVERY_VIEWS)/sf_discovery_slow.lib \
	  --threads $(TOP_THREADS) $(foreach cell,$(TOP_DONT_USE),--dont-use '$(cell)') \
	  --sdc $(TOP_SDC) --sdc-dir /opt/signoff --same-polarity -o $(TOP_WORK)/synth.v $(TOP_RTL) \
	  > $(TOP_WORK)/synth.log 2>&1

top-place:
	$(TOP_FLOW) $(TOP_RESULTS)/3_3_place_gp.odb

top-image:
	QT_QPA_PLATFORM=offscreen TOP_DEF=$(TOP_RESULTS)/3_3_place_gp.def TOP_IMAGE=$(TOP_WORK)/place_gp.png \
	  BANK_VIEWS=$(BANK_VIEWS) DISCOVERY_VIEWS=$(DISCOVERY_VIEWS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -exit $(CURDIR)/flow/sf_slice/image.tcl > $(TOP_WORK)/image.log 2>&1

FLAT_VIEWS ?= $(CURDIR)/build/signoff

# One session a mode and corner; every run is reported before the target fails.
flat-timing:
	mkdir -p $(TOP_WORK)
	status=0; for mode in func shift; do for corner in slow fast; do \
	  FLAT_VIEWS=$(FLAT_VIEWS) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
	  laypnr -threads $(TOP_THREADS) -exit $(CURDIR)/scripts/flat_timing.tcl \
	    > $(TOP_WORK)/flat_$${mode}_$${corner}.log 2>&1 || status=1; \
	  grep -E "^(slack|insertion|skew|FLAT)" $(TOP_WORK)/flat_$${mode}_$${corner}.log; \
	done; done; exit $$status
