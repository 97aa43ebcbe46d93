.PHONY: all test model vectors rtl-package four-state units bench mutants front-end \
	early early-afft_coset early-afft_tile ci-flow picture clean

PYTHON ?= python3
THREADS ?= 4
SIGNOFF_CORES ?= 4
export THREADS

all: place-afft_coset place-afft_tile

# MODEL AND GENERATED FILES
model:
	$(PYTHON) model/test_model.py

rtl-package:
	$(PYTHON) model/gen_rtl_package.py

vectors:
	$(PYTHON) model/gen_vectors.py

# OWN SIMULATIONS
four-state:
	sh tests/four_state.sh

# SIGN-OFF, FRONT END
# Both levels share the tile's bench; the partition's power comes from u_coset3.
bench:
	signoff run signoff/afft_tile.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/afft_tile.bench
	signoff run signoff/afft_coset.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/afft_coset.bench

mutants-afft_tile:
	signoff run signoff/afft_tile.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff/afft_tile.mutants

mutants-afft_coset:
	signoff run signoff/afft_coset.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff/afft_coset.mutants

mutants: mutants-afft_tile mutants-afft_coset

# SIGN-OFF, CONSTRAINTS BEFORE ROUTING
early-afft_coset: build/afft_coset/place.odb
	signoff run signoff/afft_coset.toml --early build/afft_coset/place.odb -j $(SIGNOFF_CORES) --out build/signoff/afft_coset.early

early-afft_tile: build/afft_tile/synth/1_synth.v abstract-afft_coset
	signoff run signoff/afft_tile.toml --early build/afft_tile/synth/1_synth.v -j $(SIGNOFF_CORES) --out build/signoff/afft_tile.early

early: early-afft_coset early-afft_tile

# CONTINUOUS INTEGRATION
# The flow runs through global placement of the partition; the tile is judged
# on its synthesized netlist.
ci-flow: place-afft_coset check-floorplan-afft_coset early

test: model four-state bench
	$(MAKE) -j 3 --no-print-directory mutants ci-flow

include flow/synth.mk
include flow/stages.mk

clean:
	rm -rf build/*
