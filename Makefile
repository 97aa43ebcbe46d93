.PHONY: all test model vectors rtl-package four-state view-patch units bench mutants front-end power-copies \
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

view-patch:
	tclsh tests/view_patch.tcl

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
# GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode of
# both levels with the partition's budgets, the sensor's views and the flat
# timing reports, collected under build/handoff with a MANIFEST of sha256
# sums. The SPEF comes from each level's sign-off extraction and the reports
# from own-flat-timing and own-insertion, so both must have run. A missing
# file fails the target.
HANDOFF = build/handoff
handoff: build/afft_tile/final.gds views-afft_tile
	rm -rf $(HANDOFF)/afft_coset $(HANDOFF)/afft_tile $(HANDOFF)/thermal_voltage_sensor $(HANDOFF)/MANIFEST
	mkdir -p $(HANDOFF)/afft_coset $(HANDOFF)/afft_tile $(HANDOFF)/thermal_voltage_sensor $(HANDOFF)/timing
	for level in afft_coset afft_tile; do \
		cp build/$$level/final.gds build/$$level/final.v $(HANDOFF)/$$level/ && \
		cp build/$$level/views/$$level.lef build/$$level/views/$${level}_budgets.sdc $(HANDOFF)/$$level/ && \
		for corner in slow typical fast; do \
			cp build/$$level/views/$${level}_$$corner.lib $(HANDOFF)/$$level/ || exit 1; \
		done && \
		for corner in SS TT FF; do \
			cp build/signoff/$$level/parasitics/$$corner.spef $(HANDOFF)/$$level/$${level}_$$corner.spef || exit 1; \
		done && \
		for mode in func shift; do \
			cp constraints/$$level.$$mode.sdc $(HANDOFF)/$$level/ || exit 1; \
			for budgets in $$(grep -o "$$level[.a-z]*budgets\.tcl" constraints/$$level.$$mode.sdc | sort -u); do \
				cp constraints/$$budgets $(HANDOFF)/$$level/ || exit 1; \
			done; \
		done || exit 1; \
	done
	cp views/thermal_voltage_sensor.lef views/thermal_voltage_sensor_ss.lib views/thermal_voltage_sensor_tt.lib \
		views/thermal_voltage_sensor_ff.lib models/thermal_voltage_sensor_model.sv $(HANDOFF)/thermal_voltage_sensor/
	for report in afft_tile_flat_summary.txt afft_tile_flat_insertion.txt \
		$(foreach corner,$(FLAT_INSERTION_CORNERS),afft_tile_flat_insertion_$(corner).rpt) \
		$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_TIMING_CORNERS),$(foreach report,$(FLAT_TIMING_REPORTS),afft_tile_flat_$(mode)_$(corner).$(report).rpt))); do \
		if [ ! -s $(FLAT_HANDOFF)/$$report ]; then echo "flat timing report $(FLAT_HANDOFF)/$$report missing"; exit 1; fi; \
		[ $(FLAT_HANDOFF)/$$report -ef $(HANDOFF)/timing/$$report ] || cp $(FLAT_HANDOFF)/$$report $(HANDOFF)/timing/ || exit 1; \
	done
	@{ \
		echo "# Ainslie-AFFT hand-off, from commit $$(git describe --always --dirty 2>/dev/null || echo unknown)"; \
		echo "# Check with: sha256sum -c MANIFEST"; \
		echo "#"; \
		echo "# The kit's SRAM and register file Liberty views are typical only. The Liberty"; \
		echo "# views of afft_tile and afft_coset time every path through an SRAM or register"; \
		echo "# file on them, at every corner, with a 10% derate, so those arcs and the flat"; \
		echo "# timing figures through them are estimates."; \
		for level in afft_coset afft_tile; do \
			if cmp -s build/signoff/$$level/parasitics/SS.spef build/signoff/$$level/parasitics/FF.spef && \
			   cmp -s build/signoff/$$level/parasitics/SS.spef build/signoff/$$level/parasitics/TT.spef; then \
				echo "# $$level: the SS, TT and FF SPEF files hold one extraction, since the kit has one set of rules."; \
			fi; \
		done; \
		echo "# Hold across the partition boundary: the model writer gives each clock-to-output"; \
		echo "# arc of a Liberty view its late delay only, so a tile timed with afft_coset's"; \
		echo "# views reads hold on paths that leave a partition output better than flat (by up"; \
		echo "# to 9.6 ps at FF and 22 ps at SS in runs T7 with P11 and T13 with P15). Judge hold"; \
		echo "# across the boundary with the flat reports under timing/: the section 'out of"; \
		echo "# u_cosetN' of afft_tile_flat_MODE_CORNER.u_cosetN.rpt, not the views."; \
		echo "# The SDC files source the sign-off command's sdc.tcl for at_mean_arrival, the"; \
		echo "# mean register clock arrival that every port budget counts from."; \
		ls $(HANDOFF)/afft_coset/afft_coset.*.budgets.tcl > /dev/null 2>&1 \
			|| echo "# afft_coset has no per-mode budgets file, so its SDC carries the budgets itself."; \
		echo "# The sensor's LEF, Liberty and model are the project's own, written from the"; \
		echo "# sensor's specified figures. Its layout comes from its owners, and the tile GDS"; \
		echo "# leaves the sensor cell empty."; \
		echo; \
		cd $(HANDOFF) && find afft_coset afft_tile thermal_voltage_sensor timing -type f | LC_ALL=C sort | xargs sha256sum; \
	} > $(HANDOFF)/MANIFEST.new
	@mv $(HANDOFF)/MANIFEST.new $(HANDOFF)/MANIFEST
	@grep -vc '^#' $(HANDOFF)/MANIFEST | xargs printf "%s lines in $(HANDOFF)/MANIFEST\n"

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

test: model four-state view-patch bench
	$(MAKE) -j 3 --no-print-directory mutants ci-flow COSET_VIEW_SOURCE=place

include flow/synth.mk
include flow/stages.mk
include $(wildcard checks/*.mk)

clean:
	rm -rf build/*
