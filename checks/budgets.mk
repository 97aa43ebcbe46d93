# PARTITION PORT BUDGETS
# The partition's port delays come from the routed tile, read flat with all
# four copies, against the partition alone with its present delays. The
# netlists and extractions are those of the flat timing run.
.PHONY: partition-budgets

BUDGET_DIR ?= build/budgets
BUDGET_MODES ?= func shift
BUDGET_ORIGIN ?= tile run T5 with partition run P7
# Each figure leaves the partition alone this much less slack than the worst
# copy reads flat, at the corner that binds its side.
BUDGET_MARGIN_PS ?= 5

BUDGET_ENV = BUDGET_DIR=$(BUDGET_DIR) FLAT_DIR=$(FLAT_DIR) FLAT_LIBERTY=$(FLAT_DIR)/liberty \
	FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_COSET_NETLIST=$(FLAT_COSET_NETLIST) \
	FLAT_TILE_PARASITICS=$(FLAT_TILE_PARASITICS) FLAT_COSET_PARASITICS=$(FLAT_COSET_PARASITICS) \
	FLAT_SENSOR_VIEWS=$(FLAT_SENSOR_VIEWS)

# One session for each level, mode and corner, the partition first, because
# the tile session reads its list of port pins. A session that stops leaves
# no table, and the writer then fails on the missing file.
# Both targets also need the sequential views of checks/flat_timing.mk, which
# names them there, since this file is read first.
partition-budgets:
	@mkdir -p $(BUDGET_DIR)
	@for mode in $(BUDGET_MODES); do \
		for corner in slow fast; do \
			for level in afft_coset afft_tile; do \
				echo "budgets $$level $$mode $$corner: log in $(BUDGET_DIR)/$${level}_$${mode}_$$corner.log"; \
				env $(BUDGET_ENV) BUDGET_LEVEL=$$level FLAT_MODE=$$mode FLAT_CORNER=$$corner \
					BUDGET_SDC=$(FLAT_SDC_DIR)/$$level.$$mode.sdc \
					$(FLAT_STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit flow/tcl/partition_budgets.tcl \
					> $(BUDGET_DIR)/$${level}_$${mode}_$$corner.log 2>&1 \
					|| { grep -E "^Error|^FLAT" $(BUDGET_DIR)/$${level}_$${mode}_$$corner.log | tail -5; exit 1; }; \
			done; \
		done; \
		tclsh flow/tcl/partition_budgets_write.tcl $(BUDGET_DIR) $$mode \
			constraints/afft_coset.$$mode.budgets.tcl "$(BUDGET_ORIGIN)" $(BUDGET_MARGIN_PS) || exit 1; \
		cat $(BUDGET_DIR)/budgets_$$mode.txt; \
	done

# BUDGETS AGAINST FLAT TIMING
# The partition alone, timed again with the committed budgets files, against
# the tile's tables of the last partition-budgets run: each port's slack at
# the corner that binds its side must stay at least the budgets' margin below
# the worst copy's flat slack (flow/tcl/partition_budgets_check.tcl).
.PHONY: budget-check
BUDGET_CHECK_DIR ?= $(BUDGET_DIR)/check

budget-check:
	@mkdir -p $(BUDGET_CHECK_DIR)
	@status=0; \
	for mode in $(BUDGET_MODES); do \
		for corner in slow fast; do \
			echo "budget check afft_coset $$mode $$corner: log in $(BUDGET_CHECK_DIR)/afft_coset_$${mode}_$$corner.log"; \
			env $(BUDGET_ENV) BUDGET_DIR=$(BUDGET_CHECK_DIR) BUDGET_LEVEL=afft_coset FLAT_MODE=$$mode FLAT_CORNER=$$corner \
				BUDGET_SDC=$(FLAT_SDC_DIR)/afft_coset.$$mode.sdc \
				$(FLAT_STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit flow/tcl/partition_budgets.tcl \
				> $(BUDGET_CHECK_DIR)/afft_coset_$${mode}_$$corner.log 2>&1 \
				|| { grep -E "^Error|^FLAT" $(BUDGET_CHECK_DIR)/afft_coset_$${mode}_$$corner.log | tail -5; exit 1; }; \
		done; \
		tclsh flow/tcl/partition_budgets_check.tcl $(BUDGET_DIR) $(BUDGET_CHECK_DIR) $$mode $(BUDGET_MARGIN_PS) \
			$(BUDGET_CHECK_DIR)/budget_check_$$mode.txt || status=1; \
		cat $(BUDGET_CHECK_DIR)/budget_check_$$mode.txt; \
	done; \
	exit $$status
