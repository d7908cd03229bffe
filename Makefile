LEVELS = sf_bank sf_discovery sf_slice
PARTITIONS = sf_bank sf_discovery

.PHONY: all lint model ci ci-bench ci-flow ci-early ci-floorplan signoff signoff-levels handoff clean

all: place

include tools/flow.mk
include tools/flow_top.mk
include tools/checks.mk
include tools/equivalence.mk
include tools/ci.mk
include mk/model.mk

# LINT
SLICE_RTL = $(RTL_FILES.sf_slice)
SIM_MODELS = $(wildcard tb/models/*.sv)

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module sf_slice $(SLICE_RTL) $(SIM_MODELS)

# CONTINUOUS INTEGRATION
# Sign-off's source checks at every level, the bank placed and proved equal to its RTL, the early
# constraint checks at every level and the floorplan check on the placed bank.
ci: ci-bench ci-flow ci-early ci-floorplan

CI_CHECKS ?= lock,design,bench

ci-bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only $(CI_CHECKS) --out build/signoff/$$level.ci || exit 1; \
	done

ci-flow:
	$(MAKE) place LEVEL=sf_bank
	$(MAKE) equivalence LEVEL=sf_bank

ci-early:
	signoff run signoff/sf_bank.toml --early build/sf_bank/placed.def
	$(MAKE) synth LEVEL=sf_discovery
	signoff run signoff/sf_discovery.toml --early build/sf_discovery/synth.v
	$(MAKE) top-synth
	signoff run signoff/sf_slice.toml --early build/sf_slice/synth.v

ci-floorplan:
	LEVEL=sf_bank DEF=build/sf_bank/placed.def openroad -no_splash -exit scripts/check_floorplan.tcl

# SIGN-OFF
# Every level from a clean checkout to GDS, then the command and the project's own checks.
signoff:
	for level in $(PARTITIONS); do $(MAKE) final LEVEL=$$level || exit 1; done
	$(MAKE) top-final
	for level in $(LEVELS); do signoff run signoff/$$level.toml; done
	$(MAKE) flat-timing

clean:
	rm -rf build/*
