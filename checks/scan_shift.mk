# SCAN SHIFT
# The partition alone is simulated whole. The tile, with the partition netlist
# under all four copies, is cut to its shift cone, which takes about 4 minutes
# in Icarus against 11 for the whole flat netlist (--full).
.PHONY: own-scan_shift own-scan_shift-afft_coset own-scan_shift-afft_tile

PYTHON ?= python3
SCAN_COSET_NETLIST ?= build/afft_coset/final.v
SCAN_TILE_NETLIST ?= build/afft_tile/final.v
SCAN_DIR ?= build/scan_shift
SCAN_SHIFT = $(PYTHON) checks/scan_shift/scan_shift.py

own-scan_shift:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k own-scan_shift-afft_coset own-scan_shift-afft_tile

own-scan_shift-afft_coset:
	$(SCAN_SHIFT) afft_coset --full --netlist $(SCAN_COSET_NETLIST) --out $(SCAN_DIR)/afft_coset

own-scan_shift-afft_tile:
	$(SCAN_SHIFT) afft_tile --netlist $(SCAN_TILE_NETLIST) --partition $(SCAN_COSET_NETLIST) --out $(SCAN_DIR)/afft_tile
