# OWN LAYOUT CHECKS
# Each judges the final layouts and fails on a missed target or a missing
# input. own-layout runs all of them and fails if any does.
.PHONY: own-layout own-slvt own-keepout own-utilization own-ir own-pin-map

OPENROAD ?= openroad
PYTHON ?= python3
THREADS ?= 4
LAYOUT_COSET_ODB ?= build/afft_coset/final.odb
LAYOUT_TILE_ODB ?= build/afft_tile/final.odb
LAYOUT_COSET_RUN ?= build/signoff/afft_coset
LAYOUT_TILE_RUN ?= build/signoff/afft_tile
LAYOUT_BUMPS ?= build/afft_tile/bumps.csv
LAYOUT_TILE_DEF ?= build/afft_tile/final.def
LAYOUT_TILE_LEF ?= build/afft_tile/views/afft_tile.lef
LAYOUT_NOTES ?= doc/integration.rst
LAYOUT_PYTHON = $(OPENROAD) -python -no_init -no_splash -threads $(THREADS) -exit

own-layout:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k own-slvt own-keepout own-utilization own-ir own-pin-map

own-slvt:
	$(LAYOUT_PYTHON) checks/layout/slvt_share.py $(LAYOUT_COSET_ODB) $(LAYOUT_TILE_ODB)

own-keepout:
	$(LAYOUT_PYTHON) checks/layout/sensor_keepout.py $(LAYOUT_TILE_ODB)

own-utilization:
	$(LAYOUT_PYTHON) checks/layout/floorplan.py $(LAYOUT_COSET_ODB) $(LAYOUT_TILE_ODB)

own-ir:
	$(PYTHON) checks/layout/ir_drop.py $(LAYOUT_COSET_RUN) $(LAYOUT_TILE_RUN) $(LAYOUT_BUMPS)

# The pin map in the integration notes against the tile's final DEF and the
# LEF of its view stage.
own-pin-map: views-afft_tile
	$(PYTHON) checks/layout/pin_map.py $(LAYOUT_NOTES) $(LAYOUT_TILE_DEF) $(LAYOUT_TILE_LEF)
