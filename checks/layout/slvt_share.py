import re
import sys

from common import Verdict, is_supply, read_block

LIMIT = 35.0  # percent of standard cells
PARTITION = "afft_coset"


def count_cells(block):
    """Standard cells with a signal pin, by threshold voltage. Taps, fillers and decaps have none."""
    counts = {"R": 0, "L": 0, "SL": 0, "other": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if all(is_supply(mterm.getSigType()) for mterm in master.getMTerms()):
            continue
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master.getName())
        counts[match.group(1) if match else "other"] += 1
    return counts


def share(counts):
    total = sum(counts.values())
    return 100.0 * counts["SL"] / total if total else float("nan"), total


def describe(counts):
    value, total = share(counts)
    return (f"{value:.1f}% SLVT, {counts['SL']} of {total} cells "
            f"(RVT {counts['R']}, LVT {counts['L']}, other {counts['other']}), at most {LIMIT:.0f}%")


verdict = Verdict()
coset_path, tile_path = sys.argv[1], sys.argv[2]
_, coset_block = read_block(verdict, coset_path)
_, tile_block = read_block(verdict, tile_path)

# PARTITION
coset = count_cells(coset_block)
value, total = share(coset)
verdict.check("slvt_afft_coset", total > 0 and value <= LIMIT, describe(coset))

# TILE, OWN CELLS
tile = count_cells(tile_block)
value, total = share(tile)
verdict.check("slvt_afft_tile", total > 0 and value <= LIMIT, describe(tile))

# TILE WITH ITS PARTITIONS
copies = sum(1 for inst in tile_block.getInsts() if inst.getMaster().getName() == PARTITION)
flat = {key: tile[key] + copies * coset[key] for key in tile}
value, total = share(flat)
verdict.check("slvt_flat", copies == 4 and total > 0 and value <= LIMIT,
              f"{describe(flat)}, with {copies} partition copies (4 expected)")

verdict.finish()
