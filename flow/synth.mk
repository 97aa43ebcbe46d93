# SYNTHESIS
# Each level runs the stock synthesis step with its own configuration and
# leaves build/LEVEL/synth/1_synth.v. As with the physical stages, a level is
# synthesized again only when the content of its inputs changes: its stamp
# holds a hash of the configuration, the SDC, every RTL file that the level
# uses and the cell exclusions, because a fresh checkout gives every file a
# new timestamp. The stock rules follow neither the configuration nor the SDC,
# so a rerun starts clean.
.PHONY: synth synth-afft_coset synth-afft_tile sources

ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile
PLATFORM_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The platform's list is replaced on the command line, so it is repeated here.
# DFFHQx4 has no scan twin.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

RTL_FILES = $(wildcard rtl/*.sv)
SENSOR_VIEWS = views/thermal_voltage_sensor.lef views/thermal_voltage_sensor_ss.lib

orfs_synth = $(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/$(1)/orfs RESULTS_DIR=$(CURDIR)/build/$(1)/synth \
	NUM_CORES=$(THREADS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' $(2)

# hash_synth_inputs LIST: the stamp's hash also covers every file that LIST
# names and the cell exclusions. hash_inputs is in stages.mk.
define hash_synth_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) $$(cat $(1)); echo '$(SYNTH_DONT_USE)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SOURCES
# One elaboration finds the files of each level's hierarchy and writes the
# partition's port list, which the tile reads in place of the partition's RTL.
COSET_SOURCES = build/afft_coset/sources.f
TILE_SOURCES = build/afft_tile/sources.f
COSET_STUB = build/afft_tile/afft_coset_stub.v
SOURCE_CELLS = $(PLATFORM_LIBS)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(PLATFORM_LIBS)/fakeram7_256x256.lib \
	$(PLATFORM_LIBS)/fakeregfile_128x64.lib $(PLATFORM_LIBS)/fakeregfile_64x64.lib

sources: $(COSET_SOURCES) $(TILE_SOURCES) $(COSET_STUB)

build/afft_tile/sources.stamp: flow/scripts/sources.tcl $(RTL_FILES) FORCE
	$(hash_inputs)

$(COSET_SOURCES) $(TILE_SOURCES) $(COSET_STUB) &: build/afft_tile/sources.stamp
	env CELL_LIBS='$(SOURCE_CELLS)' COSET_SOURCES=$(COSET_SOURCES) TILE_SOURCES=$(TILE_SOURCES) \
		COSET_STUB=$(COSET_STUB) yosys -q -l build/afft_tile/sources.log -c flow/scripts/sources.tcl \
		| grep ^SOURCES

# LEVELS
synth: synth-afft_coset synth-afft_tile

synth-afft_coset: build/afft_coset/synth/1_synth.v

synth-afft_tile: build/afft_tile/synth/1_synth.v

build/afft_coset/synth.stamp: flow/afft_coset/config.mk constraints/afft_coset.func.sdc constraints/afft_coset.func.budgets.tcl \
		$(COSET_SOURCES) FORCE
	$(call hash_synth_inputs,$(COSET_SOURCES))

build/afft_tile/synth.stamp: flow/afft_tile/config.mk flow/scripts/tile_canonicalize.tcl \
		constraints/afft_tile.func.sdc $(SENSOR_VIEWS) $(TILE_SOURCES) FORCE
	$(call hash_synth_inputs,$(TILE_SOURCES))

# Synthesis stops at the netlist, since the physical stages build their own
# databases.
build/%/synth/1_synth.v: build/%/synth.stamp
	$(call orfs_synth,$*,clean_synth)
	$(call orfs_synth,$*,$(CURDIR)/build/$*/synth/1_2_yosys.v)
	cp build/$*/synth/1_2_yosys.v $@
	@grep -E "^ +[0-9]+ .* cells$$" build/$*/orfs/reports/asap7/$*/base/synth_stat.txt | head -1
