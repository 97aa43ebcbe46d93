# SYNTHESIS
# Each level runs the stock synthesis step with its own configuration. Results
# land in build/LEVEL/synth, the rest of the work area in build/LEVEL/orfs.
# The stock rules don't follow the configuration or the SDC, so a rerun starts
# clean.
.PHONY: synth synth-afft_coset synth-afft_tile

ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile

# The platform's list is replaced on the command line, so it is repeated here.
# DFFHQx4 has no scan twin.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

RTL_FILES = $(wildcard rtl/*.sv)
SENSOR_VIEWS = views/thermal_voltage_sensor.lef views/thermal_voltage_sensor_ss.lib

orfs_synth = $(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/$(1)/orfs RESULTS_DIR=$(CURDIR)/build/$(1)/synth \
	NUM_CORES=$(THREADS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' $(2)

synth: synth-afft_coset synth-afft_tile

synth-afft_coset: build/afft_coset/synth/1_synth.v

synth-afft_tile: build/afft_tile/synth/1_synth.v

build/afft_coset/synth/1_synth.v: flow/afft_coset/config.mk constraints/afft_coset.func.sdc $(RTL_FILES)
	$(call orfs_synth,afft_coset,clean_synth)
	$(call orfs_synth,afft_coset,synth)
	cp build/afft_coset/synth/1_2_yosys.v $@

# The tile's database needs the partition's abstract. Until the partition's
# flow has written it, only the tile's netlist is made.
TILE_SYNTH_GOAL = $(if $(wildcard build/afft_coset/views/afft_coset.lef),synth,$(CURDIR)/build/afft_tile/synth/1_2_yosys.v)

build/afft_tile/synth/1_synth.v: flow/afft_tile/config.mk flow/scripts/tile_canonicalize.tcl constraints/afft_tile.func.sdc \
		$(RTL_FILES) $(SENSOR_VIEWS)
	$(call orfs_synth,afft_tile,clean_synth)
	$(call orfs_synth,afft_tile,$(TILE_SYNTH_GOAL))
	cp build/afft_tile/synth/1_2_yosys.v $@
