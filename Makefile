.PHONY: all test model vectors rtl-package four-state units bench mutants front-end power-copies \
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
# Both levels share the tile's bench; the partition's power comes from u_coset2,
# the copy with the highest workload power (make power-copies).
# Coverage runs with the bench from the RTL freeze on.
bench:
	signoff run signoff/afft_tile.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out build/signoff/afft_tile.bench
	signoff run signoff/afft_coset.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out build/signoff/afft_coset.bench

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

# SIGN-OFF, FULL
# Every level is built to GDS and judged in full, the partition first, then
# the project's own checks run on the final layouts. The verdicts are
# collected, so that one failing level does not hide the others.
.PHONY: signoff signoff-afft_coset signoff-afft_tile own-checks handoff record
signoff-afft_coset: build/afft_coset/final.gds abstract-afft_coset
	signoff run signoff/afft_coset.toml -j $(SIGNOFF_CORES) --out build/signoff/afft_coset $(SIGNOFF_FLAGS)

signoff-afft_tile: build/afft_tile/final.gds
	signoff run signoff/afft_tile.toml -j $(SIGNOFF_CORES) --out build/signoff/afft_tile $(SIGNOFF_FLAGS)

own-checks: four-state own-scan_shift own-flat-timing own-insertion own-layout

signoff:
	@status=0; \
	for target in signoff-afft_coset signoff-afft_tile own-checks handoff; do \
		$(MAKE) --no-print-directory -k $$target || { echo "FAILED: $$target"; status=1; }; \
	done; \
	exit $$status

# Figures of a full run, kept in runs/signoff.csv
record:
	$(MAKE) --no-print-directory signoff-afft_coset SIGNOFF_FLAGS=--record
	$(MAKE) --no-print-directory signoff-afft_tile SIGNOFF_FLAGS=--record

# HAND-OFF VIEWS
# GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels, and the
# sensor's views, collected under build/handoff.
HANDOFF = build/handoff
handoff: build/afft_tile/final.gds views-afft_tile
	rm -rf $(HANDOFF)/afft_coset $(HANDOFF)/afft_tile $(HANDOFF)/thermal_voltage_sensor
	mkdir -p $(HANDOFF)/afft_coset $(HANDOFF)/afft_tile $(HANDOFF)/thermal_voltage_sensor
	for level in afft_coset afft_tile; do \
		cp build/$$level/final.gds build/$$level/final.v build/$$level/final.spef $(HANDOFF)/$$level/ && \
		cp build/$$level/views/$$level.lef build/$$level/views/$${level}_*.lib build/$$level/views/$${level}_budgets.sdc $(HANDOFF)/$$level/ && \
		cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF)/$$level/ || exit 1; \
	done
	cp views/thermal_voltage_sensor.lef views/thermal_voltage_sensor_*.lib models/thermal_voltage_sensor_model.sv $(HANDOFF)/thermal_voltage_sensor/
	ls -l $(HANDOFF)/*

# WORKLOAD POWER OF EACH PARTITION COPY
# The partition's power comes from u_coset2; each copy is run once through
# sign-off's power check with the bench instance pointed at it.
POWER_COPIES = build/power_copies
power-copies: build/afft_coset/final.gds
	mkdir -p $(POWER_COPIES)
	for copy in 0 1 2 3; do \
		sed "s/dut.u_coset2/dut.u_coset$$copy/" designs/afft_coset.json > $(POWER_COPIES)/afft_coset_u$$copy.json && \
		sed "s|designs/afft_coset.json|$(POWER_COPIES)/afft_coset_u$$copy.json|" signoff/afft_coset.toml \
			> $(POWER_COPIES)/afft_coset_u$$copy.toml && \
		signoff run $(POWER_COPIES)/afft_coset_u$$copy.toml --only power -j $(SIGNOFF_CORES) \
			--out $(POWER_COPIES)/u$$copy > $(POWER_COPIES)/u$$copy.log 2>&1 || exit 1; \
		echo "u_coset$$copy $$(grep -o 'power_mw=[0-9.]*' $(POWER_COPIES)/u$$copy.log)"; \
	done

# PICTURES OF THE ROUTED LEVELS
picture:
	for level in afft_coset afft_tile; do \
		env BUILD_DIR=build/$$level PICTURE=runs/$${level}_final.png QT_QPA_PLATFORM=offscreen \
			openroad -no_init -exit flow/tcl/picture.tcl > build/$$level/picture.log 2>&1 \
			|| { tail -5 build/$$level/picture.log; exit 1; }; \
	done

# CONTINUOUS INTEGRATION
# The flow runs through global placement of the partition; the tile is judged
# on its synthesized netlist.
ci-flow: place-afft_coset check-floorplan-afft_coset early

test: model four-state bench
	$(MAKE) -j 3 --no-print-directory mutants ci-flow COSET_VIEW_SOURCE=place

include flow/synth.mk
include flow/stages.mk
include $(wildcard checks/*.mk)

clean:
	rm -rf build/*
