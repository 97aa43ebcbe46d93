# PHYSICAL STAGES
# Each stage runs one script in OpenROAD and leaves build/LEVEL/STAGE.odb for
# the next. A stage reruns when the content of its inputs changes: its stamp
# holds a hash of every input and of the previous stage's stamp, and is
# rewritten only when that hash differs, because a fresh checkout gives every
# source file a new timestamp.
.PHONY: floorplan-afft_coset pdn-afft_coset place-afft_coset abstract-afft_coset \
	floorplan-afft_tile pdn-afft_tile place-afft_tile \
	check-floorplan check-floorplan-afft_coset check-floorplan-afft_tile FORCE

OPENROAD ?= openroad
THREADS ?= 4
TCL = flow/tcl
COMMON_TCL = $(TCL)/setup.tcl

BUILD_ROOT ?= build
COSET = $(BUILD_ROOT)/afft_coset
TILE = $(BUILD_ROOT)/afft_tile
PARTITION_VIEWS = $(COSET)/views
SENSOR_VIEWS = views

COSET_NETLIST ?= $(COSET)/synth/1_synth.v
TILE_NETLIST ?= $(TILE)/synth/1_synth.v

# Pictures are drawn without a display
export QT_QPA_PLATFORM = offscreen

define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run_stage LEVEL, STAGE, SCRIPT, extra environment
define run_stage
	@mkdir -p $(BUILD_ROOT)/$(1)
	@echo "$(1) $(2): log in $(BUILD_ROOT)/$(1)/$(2).log"
	@env LEVEL=$(1) BUILD_DIR=$(BUILD_ROOT)/$(1) $(4) /usr/bin/time -f "STAGE TIME %e s" \
		$(OPENROAD) -threads $(THREADS) -no_init -exit $(TCL)/$(3) > $(BUILD_ROOT)/$(1)/$(2).log 2>&1 \
		|| { tail -20 $(BUILD_ROOT)/$(1)/$(2).log; exit 1; }
	@grep -E "^(FLOORPLAN|PDN|PLACE|SCAN|STAGE)" $(BUILD_ROOT)/$(1)/$(2).log
endef

# place_timing LEVEL, environment: worst slack of the placed level in each
# mode, each from its own SDC as written and in a session of its own, added to
# the stage's log and to place_timing.txt
define place_timing
	@rm -f $(BUILD_ROOT)/$(1)/place_timing.txt
	@for mode in func shift; do \
		env LEVEL=$(1) BUILD_DIR=$(BUILD_ROOT)/$(1) $(2) MODE=$$mode SDC=constraints/$(1).$$mode.sdc \
			$(OPENROAD) -threads $(THREADS) -no_init -exit $(TCL)/place_timing.tcl >> $(BUILD_ROOT)/$(1)/place.log 2>&1 \
			|| { tail -20 $(BUILD_ROOT)/$(1)/place.log; exit 1; }; \
	done
	@cat $(BUILD_ROOT)/$(1)/place_timing.txt
endef

COSET_ENV = NETLIST=$(COSET_NETLIST) SDC=constraints/afft_coset.func.sdc
TILE_ENV = NETLIST=$(TILE_NETLIST) SDC=constraints/afft_tile.func.sdc \
	PARTITION_VIEWS=$(PARTITION_VIEWS) SENSOR_VIEWS=$(SENSOR_VIEWS)

# PARTITION
floorplan-afft_coset: $(COSET)/floorplan.odb
pdn-afft_coset: $(COSET)/pdn.odb
place-afft_coset: $(COSET)/place.odb
abstract-afft_coset: $(PARTITION_VIEWS)/afft_coset.lef

$(COSET)/floorplan.stamp: $(COMMON_TCL) $(TCL)/coset_floorplan.tcl $(TCL)/scan_swap.tcl $(COSET_NETLIST) FORCE
	$(hash_inputs)
$(COSET)/floorplan.odb: $(COSET)/floorplan.stamp
	$(call run_stage,afft_coset,floorplan,coset_floorplan.tcl,$(COSET_ENV))

$(COSET)/pdn.stamp: $(COMMON_TCL) $(TCL)/coset_pdn.tcl $(COSET)/floorplan.stamp FORCE
	$(hash_inputs)
$(COSET)/pdn.odb: $(COSET)/pdn.stamp $(COSET)/floorplan.odb
	$(call run_stage,afft_coset,pdn,coset_pdn.tcl,$(COSET_ENV))

$(COSET)/place.stamp: $(COMMON_TCL) $(TCL)/place.tcl $(TCL)/place_timing.tcl $(TCL)/scan_stitch.tcl \
		constraints/afft_coset.func.sdc constraints/afft_coset.shift.sdc $(COSET)/pdn.stamp FORCE
	$(hash_inputs)
$(COSET)/place.odb: $(COSET)/place.stamp $(COSET)/pdn.odb
	$(call run_stage,afft_coset,place,place.tcl,$(COSET_ENV) SDC_FREE_TEST=1)
	$(call place_timing,afft_coset,$(COSET_ENV))

# The views come from the placed partition until it is routed. Each corner is
# written in a session of its own. The typical view serves power analysis at
# the tile.
$(COSET)/abstract.stamp: $(COMMON_TCL) $(TCL)/abstract.tcl $(COSET)/place.stamp FORCE
	$(hash_inputs)
$(PARTITION_VIEWS)/afft_coset.lef: $(COSET)/abstract.stamp $(COSET)/place.odb
	$(call run_stage,afft_coset,abstract_slow,abstract.tcl,$(COSET_ENV) VIEWS_DIR=$(PARTITION_VIEWS) CORNERS=slow SDC_OMIT_DRIVERS=1)
	$(call run_stage,afft_coset,abstract_fast,abstract.tcl,$(COSET_ENV) VIEWS_DIR=$(PARTITION_VIEWS) CORNERS=fast SDC_OMIT_DRIVERS=1)
	$(call run_stage,afft_coset,abstract_typical,abstract.tcl,$(COSET_ENV) VIEWS_DIR=$(PARTITION_VIEWS) CORNERS=typical SDC_OMIT_DRIVERS=1)

# The tree and its repair start from the placed partition. Global routing
# stops ahead of detailed routing, so congestion and timing are judged there
# first.
.PHONY: cts-afft_coset groute-afft_coset
cts-afft_coset: $(COSET)/cts.odb
groute-afft_coset: $(COSET)/groute.odb

$(COSET)/cts.stamp: $(COMMON_TCL) $(TCL)/cts.tcl $(TCL)/stage_reports.tcl $(TCL)/stage_timing.tcl \
		constraints/afft_coset.func.sdc constraints/afft_coset.shift.sdc $(COSET)/place.stamp FORCE
	$(hash_inputs)
$(COSET)/cts.odb: $(COSET)/cts.stamp $(COSET)/place.odb
	$(call run_stage,afft_coset,cts,cts.tcl,$(COSET_ENV))
	@for mode in func shift; do \
		env LEVEL=afft_coset BUILD_DIR=$(COSET) STAGE=cts MODE=$$mode SDC=constraints/afft_coset.$$mode.sdc \
			$(OPENROAD) -threads $(THREADS) -no_init -exit $(TCL)/stage_timing.tcl >> $(COSET)/cts.log 2>&1 \
			|| { tail -20 $(COSET)/cts.log; exit 1; }; \
	done
	@cat $(COSET)/cts_report.txt

$(COSET)/groute.stamp: $(COMMON_TCL) $(TCL)/groute.tcl $(TCL)/stage_reports.tcl $(COSET)/cts.stamp FORCE
	$(hash_inputs)
$(COSET)/groute.odb: $(COSET)/groute.stamp $(COSET)/cts.odb
	$(call run_stage,afft_coset,groute,groute.tcl,$(COSET_ENV))
	@cat $(COSET)/groute_report.txt

# TILE
floorplan-afft_tile: $(TILE)/floorplan.odb
pdn-afft_tile: $(TILE)/pdn.odb
place-afft_tile: $(TILE)/place.odb

TILE_VIEWS = $(PARTITION_VIEWS)/afft_coset.lef $(SENSOR_VIEWS)/thermal_voltage_sensor.lef \
	$(SENSOR_VIEWS)/thermal_voltage_sensor_ss.lib $(SENSOR_VIEWS)/thermal_voltage_sensor_ff.lib

$(TILE)/floorplan.stamp: $(COMMON_TCL) $(TCL)/tile_floorplan.tcl $(TCL)/scan_swap.tcl $(TILE_NETLIST) \
		$(TILE_VIEWS) $(COSET)/abstract.stamp FORCE
	$(hash_inputs)
$(TILE)/floorplan.odb: $(TILE)/floorplan.stamp
	$(call run_stage,afft_tile,floorplan,tile_floorplan.tcl,$(TILE_ENV))

$(TILE)/pdn.stamp: $(COMMON_TCL) $(TCL)/tile_pdn.tcl $(TILE)/floorplan.stamp FORCE
	$(hash_inputs)
$(TILE)/pdn.odb: $(TILE)/pdn.stamp $(TILE)/floorplan.odb
	$(call run_stage,afft_tile,pdn,tile_pdn.tcl,$(TILE_ENV))

$(TILE)/place.stamp: $(COMMON_TCL) $(TCL)/place.tcl $(TCL)/place_timing.tcl $(TCL)/scan_stitch.tcl \
		constraints/afft_tile.func.sdc constraints/afft_tile.shift.sdc $(TILE)/pdn.stamp FORCE
	$(hash_inputs)
$(TILE)/place.odb: $(TILE)/place.stamp $(TILE)/pdn.odb
	$(call run_stage,afft_tile,place,place.tcl,$(TILE_ENV) SDC_FREE_TEST=1)
	$(call place_timing,afft_tile,$(TILE_ENV))

# FLOORPLAN AND SCAN CHECK
check-floorplan: check-floorplan-afft_coset check-floorplan-afft_tile

check-floorplan-afft_coset: $(COSET)/place.odb
	env LEVEL=afft_coset BUILD_DIR=$(COSET) $(OPENROAD) -threads $(THREADS) -no_init -exit tests/check_floorplan.tcl

check-floorplan-afft_tile: $(TILE)/place.odb
	env LEVEL=afft_tile BUILD_DIR=$(TILE) $(OPENROAD) -threads $(THREADS) -no_init -exit tests/check_floorplan.tcl

FORCE:

# A stage that fails after writing its database must not leave it looking done.
.DELETE_ON_ERROR:
