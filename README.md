# Ainslie-AFFT

Ainslie-AFFT is a Reed-Solomon encoder tile for a proof accelerator. It takes
rows of 1,024 coefficients of GF(2^64) on a 256-bit AXI4-Stream, converts each
row to the subspace-polynomial basis in a Taylor engine, broadcasts it to four
hardened partitions, and each partition evaluates the row on its own coset of
1,024 points with an additive FFT. The 4,096 symbols of the codeword (rate
1/4) leave on a 512-bit AXI4-Stream. Control, twiddle tables and a thermal and
voltage sensor sit behind APB on their own clock. The target is ASAP7 at
1.0 GHz at the slow corner.

![Tile after placement (run T2)](runs/afft_tile_place.png)

The picture is the placed tile of run T2 (commit fbcb0e8): four partitions
(drawn as their abstracts) around the spine, the sensor and its keep-out in
the middle, the Taylor engine and four 256 x 256 SRAMs in the south strip.
The placed partition is in runs/afft_coset_place.png.

**Status: not signed off.** Both levels are synthesized, scan-stitched and
placed, and the partition has a first clock tree and global route (run P3).
Detailed routing, GDS and the full sign-off run are still to come, so every
layout, timing and deck check is open (signoff/pending).

## Targets

Figures from commit 06bec71 for the bench, mutants and coverage (the RTL
and bench of da53bf2, with the partition bench added), fbcb0e8 for synthesis
and placement (runs S1, P2 and T2 in runs/runs.rst) and 06bec71 for the
partition's tree and global route (run P3).

| target | limit | measured | status |
|---|---|---|---|
| codeword period (bench, `out_tready` high) | at most 3,400 cycles | 3,348 | met |
| core clock at SS, setup, partition | 1.0 GHz | +137.9 ps placed, ideal clocks | open: not routed |
| core clock at SS, setup, tile (clk and pclk) | 1.0 GHz, 200 MHz | +18.1 ps placed, ideal clocks | open: not routed |
| hold at FF | 0 ps | -13.1 ps (partition), -12.5 ps (tile) before hold repair | open |
| shift mode at SS | 100 MHz | +1,688 ps (partition), +460 ps (tile) placed | open: not routed |
| clock insertion, port to any sink | at most 595 ps | partition pin to sink 290 to 363 ps after its tree (P3), against its 270 ps share; no tile tree yet | open: missed in the partition |
| clock skew | at most 100 ps | 72.9 ps spread in the partition (P3) | open: no tile tree yet |
| partition after tree, func | setup and hold met | +61.5 ps setup, +10.0 ps hold (P3); -1.4 ps and -27.6 ps at global route, 234 overflow | open |
| SLVT share | at most 35% | 0% (LVT and RVT only) | open: judged on the final netlist |
| static IR drop per rail | 1.5% tile, 0.5% partition | not run | open |
| butterfly read to write-back | at most 6 cycles | 6 (RTL assertion, every bench run) | met |
| broadcast, Taylor register to partition SRAM write | at most 5, equal for all four | 4 for all four (RTL assertions) | met |
| partition utilization | 48% final | 43.3% at placement, 47.5% after the tree and repair (P3) | open: judged on the final layout |
| plain channels | at most 12 um | 11.952 um | met at placement |
| sensor keep-out | no cells, no signal shapes | no cells at placement | open: shapes after routing |
| partition size | about 26,000 cells | 35,838 | recorded in runs/trial_synthesis.rst |
| tile's own size | about 16,000 plus FIFO | 38,909 | recorded |
| all levels | about 120,000 cells, 40 SRAMs | 182,216 standard cells, 40 SRAMs | recorded |

Sign-off (`signoff run --only`): lock, design and bench pass at both levels;
mutants pass at both levels (tile 30 of 30 and 19 of 20, partition 30 of 30
and 18 of 20); line and branch coverage are 100% at both levels; the model's
20 checks and the four-state reset simulation pass.

## What is open

- Clock trees, hold repair, routing, GDS and the full sign-off at both levels
  and in both modes, the flat timing across levels and the project's own
  scripts for insertion and skew, IR drop per rail and the scan shift
  simulation (signoff/pending lists every item).
- The partition's workload power of all four copies is not compared yet; the
  partition's power is taken from `u_coset3`, whose twiddles are never zero.
- Mutant survivors that no test can reach from the ports: tile 94 (a
  row-buffer flag that the input stage makes redundant), partition 95
  (reads that no output uses) and 110 (``coset_idle`` one cycle earlier,
  which the partition's contract allows).
- The partition's clock tree misses its 270 ps share of the insertion
  limit, and its global route leaves 234 overflow in the pin band with a
  hold miss of -27.6 ps (runs/coset_tree.rst).
- Partition port budgets are still the flat 550 ps, not yet refined from the
  placed tile.
- The die is 372.288 x 305.04 um instead of the plan's 360 x 298 um, because
  the partition needs more room for 48% final utilization (design review
  R3-1).

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with
read_slang), Verilator, Icarus Verilog, KLayout's Python module
(`$PYTHON_EXE`), and Python 3 with NumPy. Only the ASAP7 kit is used.

## Test command

    make test

It runs the model checks, the four-state reset simulation, the sign-off bench
at both levels with mutants, and the flow through placement of the partition
with the floorplan and scan check and `signoff run --early` on both levels.
`.ci/run` installs what is missing and calls it.

## Layout

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| models/ | simulation models of the SRAM macros and the sensor |
| tb/ | the self-checking tile testbench |
| model/ | Python reference model and generators |
| tests/ | unit benches, the four-state simulation, the floorplan check; tests/cases/ holds generated vectors |
| constraints/ | SDC per level and mode |
| flow/ | synthesis configurations and the project's own Tcl stages |
| views/ | sensor LEF and Liberty with their generators |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records and pictures |

`make all` places both levels; `make synth`, `make place-afft_coset`,
`make place-afft_tile`, `make check-floorplan`, `make bench`, `make mutants`
and `make early` run the pieces.
