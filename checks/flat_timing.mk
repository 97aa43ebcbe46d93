# FLAT TIMING ACROSS BOTH LEVELS
# The tile is linked flat with all four partition copies, from the netlists
# and extractions of the last whole sign-off run of each level. For a trial
# before routing, point the netlists elsewhere and set both parasitics to none.
.PHONY: own-flat-timing own-insertion

FLAT_STA ?= sta
FLAT_THREADS ?= 4
FLAT_DIR ?= build/flat_timing
FLAT_HANDOFF ?= build/handoff/timing

FLAT_TILE_RUN ?= build/signoff/afft_tile
FLAT_COSET_RUN ?= build/signoff/afft_coset
FLAT_TILE_NETLIST ?= $(FLAT_TILE_RUN)/layout/final.v
FLAT_COSET_NETLIST ?= $(FLAT_COSET_RUN)/layout/final.v
FLAT_TILE_PARASITICS ?= $(FLAT_TILE_RUN)/parasitics
FLAT_COSET_PARASITICS ?= $(FLAT_COSET_RUN)/parasitics
FLAT_SENSOR_VIEWS ?= views
FLAT_SDC_DIR ?= constraints

FLAT_MODES ?= func shift
FLAT_TIMING_CORNERS ?= slow fast
FLAT_INSERTION_CORNERS ?= slow typical fast
FLAT_PATHS ?= 50
FLAT_DETAIL ?= 5

# Clock targets of the tile, port to any flop or SRAM clock pin
FLAT_INSERTION_MAX_PS ?= 595
FLAT_SKEW_MAX_PS ?= 100

FLAT_ENV = FLAT_DIR=$(FLAT_DIR) FLAT_HANDOFF=$(FLAT_HANDOFF) FLAT_LIBERTY=$(FLAT_DIR)/liberty \
	FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_COSET_NETLIST=$(FLAT_COSET_NETLIST) \
	FLAT_TILE_PARASITICS=$(FLAT_TILE_PARASITICS) FLAT_COSET_PARASITICS=$(FLAT_COSET_PARASITICS) \
	FLAT_SENSOR_VIEWS=$(FLAT_SENSOR_VIEWS) FLAT_PATHS=$(FLAT_PATHS) FLAT_DETAIL=$(FLAT_DETAIL) \
	FLAT_INSERTION_MAX_PS=$(FLAT_INSERTION_MAX_PS) FLAT_SKEW_MAX_PS=$(FLAT_SKEW_MAX_PS)

# SEQUENTIAL VIEWS
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in
# shift mode every gated register would go untimed. The copies drop the
# condition on the CLK to GCLK arc, as the sign-off run does.
FLAT_KIT_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_SEQUENTIAL = $(foreach vt,RVT LVT SLVT,$(foreach tag,SS FF TT,$(FLAT_DIR)/liberty/asap7sc7p5t_SEQ_$(vt)_$(tag)_nldm_220123.lib))

# The port budget targets (checks/budgets.mk) read the same views.
partition-budgets budget-check: $(FLAT_SEQUENTIAL)

$(FLAT_DIR)/liberty/%.lib: $(FLAT_KIT_LIB)/%.lib
	@mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@.new
	@if grep -q 'when : "(ENA)' $@.new; then echo "$@: clock gate condition left in"; exit 1; fi
	@mv $@.new $@

# TIMING
# One session for each mode and corner. Every session runs, and the target
# fails afterwards if any of them missed or could not run, or if one of its
# hand-off reports is missing.
FLAT_TIMING_REPORTS = setup hold summary ports sensor crossings u_coset0 u_coset1 u_coset2 u_coset3

own-flat-timing: $(FLAT_SEQUENTIAL)
	@mkdir -p $(FLAT_DIR) $(FLAT_HANDOFF)
	@status=0; \
	for mode in $(FLAT_MODES); do \
		for corner in $(FLAT_TIMING_CORNERS); do \
			rm -f $(FLAT_DIR)/timing_$${mode}_$$corner.txt $(FLAT_HANDOFF)/afft_tile_flat_$${mode}_$$corner.*.rpt; \
			echo "flat timing $$mode $$corner: log in $(FLAT_DIR)/timing_$${mode}_$$corner.log"; \
			env $(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$(FLAT_SDC_DIR)/afft_tile.$$mode.sdc \
				$(FLAT_STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit checks/flat_timing/timing.tcl \
				> $(FLAT_DIR)/timing_$${mode}_$$corner.log 2>&1 || status=1; \
			if [ ! -s $(FLAT_DIR)/timing_$${mode}_$$corner.txt ]; then \
				grep -E "^Error|^FLAT" $(FLAT_DIR)/timing_$${mode}_$$corner.log | tail -5; \
				printf "%-5s %-7s did not finish  FAIL\n" $$mode $$corner > $(FLAT_DIR)/timing_$${mode}_$$corner.txt; \
				status=1; \
			fi; \
			for report in $(FLAT_TIMING_REPORTS); do \
				if [ ! -s $(FLAT_HANDOFF)/afft_tile_flat_$${mode}_$$corner.$$report.rpt ]; then \
					printf "%-5s %-7s report %s missing  FAIL\n" $$mode $$corner $$report >> $(FLAT_DIR)/timing_$${mode}_$$corner.txt; \
					status=1; \
				fi; \
			done; \
		done; \
	done; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_TIMING_CORNERS); do \
		cat $(FLAT_DIR)/timing_$${mode}_$$corner.txt; \
	done; done | tee $(FLAT_HANDOFF)/afft_tile_flat_summary.txt; \
	if [ $$status -ne 0 ]; then echo "FLAT TIMING FAIL"; else echo "FLAT TIMING PASS"; fi; \
	exit $$status

# CLOCK INSERTION AND SKEW
# The tree is the same in both modes, so the functional SDC serves.
own-insertion: $(FLAT_SEQUENTIAL)
	@mkdir -p $(FLAT_DIR) $(FLAT_HANDOFF)
	@status=0; \
	for corner in $(FLAT_INSERTION_CORNERS); do \
		rm -f $(FLAT_DIR)/insertion_$$corner.txt $(FLAT_HANDOFF)/afft_tile_flat_insertion_$$corner.rpt; \
		echo "flat insertion $$corner: log in $(FLAT_DIR)/insertion_$$corner.log"; \
		env $(FLAT_ENV) FLAT_CORNER=$$corner FLAT_SDC=$(FLAT_SDC_DIR)/afft_tile.func.sdc \
			$(FLAT_STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit checks/flat_timing/insertion.tcl \
			> $(FLAT_DIR)/insertion_$$corner.log 2>&1 || status=1; \
		if [ ! -s $(FLAT_DIR)/insertion_$$corner.txt ]; then \
			grep -E "^Error|^FLAT" $(FLAT_DIR)/insertion_$$corner.log | tail -5; \
			printf "insertion %-7s did not finish  FAIL\n" $$corner > $(FLAT_DIR)/insertion_$$corner.txt; \
			status=1; \
		fi; \
		if [ ! -s $(FLAT_HANDOFF)/afft_tile_flat_insertion_$$corner.rpt ]; then \
			printf "insertion %-7s report missing  FAIL\n" $$corner >> $(FLAT_DIR)/insertion_$$corner.txt; \
			status=1; \
		fi; \
	done; \
	for corner in $(FLAT_INSERTION_CORNERS); do \
		cat $(FLAT_DIR)/insertion_$$corner.txt; \
	done | tee $(FLAT_HANDOFF)/afft_tile_flat_insertion.txt; \
	if [ $$status -ne 0 ]; then echo "FLAT INSERTION FAIL"; else echo "FLAT INSERTION PASS"; fi; \
	exit $$status
