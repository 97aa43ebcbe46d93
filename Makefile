.PHONY: all model vectors rtl-package bench ci early check-floorplan signoff views clean

PYTHON ?= python3
THREADS ?= 4
export THREADS

all: place-afft_coset place-afft_tile

# MODEL AND GENERATED FILES
model:
	$(PYTHON) model/test_model.py

rtl-package:
	$(PYTHON) model/gen_rtl_package.py

vectors:
	$(PYTHON) model/gen_vectors.py

# SIGN-OFF, FRONT END
bench:
	signoff run signoff/afft_tile.toml --only lock,design,bench --out build/signoff/afft_tile.bench
	signoff run signoff/afft_coset.toml --only lock,design,bench --out build/signoff/afft_coset.bench

include flow/synth.mk
include flow/stages.mk

ci:
	.ci/run

clean:
	rm -rf build/*
