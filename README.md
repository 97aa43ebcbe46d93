# Ainslie-AFFT

Ainslie-AFFT is a Reed-Solomon encoder tile for a proof accelerator. It takes
rows of 1,024 coefficients of GF(2^64) on a 256-bit AXI4-Stream, converts each
row to the subspace-polynomial basis in a Taylor engine, broadcasts it to four
hardened partitions, and each partition evaluates the row on its own coset of
1,024 points with an additive FFT. The 4,096 symbols of the codeword (rate
1/4) leave on a 512-bit AXI4-Stream. Control, twiddle tables and a thermal and
voltage sensor sit behind APB on their own clock. The target is ASAP7 at
1.0 GHz at the slow corner.

![Partition after routing (run P4)](runs/afft_coset_final.png)

The picture is the routed partition of run P4 (commit 905c2c8): eight
register-file banks in pairs along the north and south edges, the twiddle
table beside the last south bank, the butterfly logic between them and the
pin band at the south end of the east edge. The placed tile of run T2 is in
runs/afft_tile_place.png.

**Status: not signed off.** The partition has been routed to GDS and
through a full `signoff run` in both modes (run P4): setup is met at every corner, and the
open items are one hold endpoint at -7.1 ps, 19 router markers in the pin
band (one a short to VSS), clock slew on 7 sinks, data slew on 5 pins and the
gate-level runs, which stop on an RTL assertion at the first clock edge from
a random start. The tile has its clock tree and global route (run T3) but
does not route: its strip overflows by 4,808 at global route, so the tile's
sign-off run, flat timing and the tile-level own checks are still open.
Coverage is 100% of lines and branches at both levels and runs in CI from
the RTL freeze (commit a4fc6b0). The partition's third full run gives
**SIGNOFF OPEN**: 21 checks pass, and gatesim, routing, drc, lvs, slack,
clocks and electrical are open on the pending list.

## Targets

Figures from commit 905c2c8: the partition's full sign-off run of P4,
the tile's run T3 (runs/first_pass.rst) and CI for the bench, coverage and
mutants.

| target | limit | measured | status |
|---|---|---|---|
| codeword period (bench, `out_tready` high) | at most 3,400 cycles | 3,348 | met |
| core clock at SS, setup, partition | 1.0 GHz | met at every corner in sign-off (routed, extracted) | met |
| core clock at SS, setup, tile | 1.0 GHz, `pclk` 200 MHz | -463.6 ps at global route without repair (T3) | open: tile not routed |
| hold at FF | 0 ps | partition -7.1 ps on 1 of 10,139 endpoints; tile -155.3 ps at global route | open |
| shift mode at SS | 100 MHz | partition setup met, hold as above | open |
| clock insertion, port to any sink | at most 595 ps | partition pin to sink 256.5 to 328.3 ps; trunk to the pins 235 to 275 ps; tile flops 460 to 575 ps after the tree, 528 to 822 ps at global route | open: flat not measured |
| clock skew | at most 100 ps | partition 71.8 ps; tile tree alone 114.8 ps | open: missed by the tile tree |
| clock slew at TT | at most 60 ps | partition 82.4 ps on 7 of 4,703 sinks | open |
| router markers and DRC | none | partition 19 markers, one M4 short to VSS | open |
| SLVT share | at most 35% | 0% (partition routed, tile placed) | met so far |
| static IR drop per rail | 1.5% tile, 0.5% partition | partition within sign-off's limit; own per-rail check not run | open |
| butterfly read to write-back | at most 6 cycles | 6 (RTL assertion, every bench run) | met |
| broadcast, Taylor register to partition SRAM write | at most 5, equal for all four | 4 for all four (RTL assertions) | met |
| partition utilization | 48% final | 47.69% (band 47.5% to below 48.5%) | met |
| plain channels | at most 12 um | 11.952 um | met |
| sensor keep-out | no cells, no signal shapes | no cells at placement | open: shapes after routing |
| line and branch coverage | at least 90% | 100% and 100% at both levels | met |
| partition size | about 26,000 cells | 35,838 | recorded in runs/trial_synthesis.rst |
| tile's own size | about 16,000 plus FIFO | 38,909 | recorded |
| all levels | about 120,000 cells, 40 SRAMs | 182,216 standard cells, 40 SRAMs | recorded |

## What is open

- The tile does not route. A first detailed route of 8 iterations leaves
  3,699 markers, nearly all in x 80 to 160 um of the strip. Its global route
  (run T3) leaves 4,808 overflow,
  nearly all in the strip west of the spine (x 100 to 160 um, y 0 to 100
  um), where the output FIFOs and the input stage sit between the row
  buffer SRAMs and the Taylor engine and their nets cross the SRAMs on M6.
  The detours bend the tile's clock tree (insertion 528 to 822 ps at global
  route, against 460 to 575 ps after the tree). The strip's floorplan needs
  rework before the tile can be routed, timed and signed off; until then
  flat timing, flat insertion and skew, the tile's sign-off run, keep-out
  wires, IR at the tile and power per bump stay open.
- The partition's detailed route leaves 19 router markers in the south end
  of its pin band (run P4), where pins, hold buffers and rails crowd M2 and
  M3; rerouting those nets made it worse.
- Clock insertion and skew. The partition's own tree spans 264 to 326 ps
  from its pin at global route, against its 270 ps share; with the trunk
  (235 to 275 ps at the pins, four BUFx12f from the port) the flat maximum
  is near the 595 ps limit, and the tile's register tree alone spreads
  115 ps, over the 100 ps skew limit.
- Power density. The partition's workload power in sign-off is 84.1 mW on
  15,847 um^2 (5.3 W/mm^2), above the 3.5 W/mm^2 that set the bump pitch of
  21.6 um. At that density a bump over a partition would feed about 4.9 mW
  against the 3.5 mW of DR-2; the bump plan needs the tile's power before it
  can be judged.
- Mutant survivors that no test can reach from the ports: tile 94 (a
  row-buffer flag that the input stage makes redundant), partition 95
  (reads that no output uses) and 110 (``coset_idle`` one cycle earlier,
  which the partition's contract allows).
- RTL assertions in afft_coset fire before reset from a random start state;
  no sign-off check runs them that way, but they are not yet gated on a
  known reset.
- Partition port budgets are still the flat 550 ps, not refined from the
  placed tile.
- The die is 372.288 x 305.04 um instead of the plan's 360 x 298 um, because
  the partition needs more room for 48% final utilization (design review
  R3-1).
- `make signoff` has not yet been run end to end from a clean checkout; the
  figures here come from stages run one by one in one build folder.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with
read_slang), the OpenSTA binary `sta` (flat timing), KLayout (GDS merge) and
its Python module (`$PYTHON_EXE`), Verilator, Icarus Verilog, and Python 3
with NumPy. Only the ASAP7 kit is used.

## Test command

    make test

It runs the model checks, the four-state reset simulation, the sign-off bench
and coverage at both levels with mutants, and the flow through placement of
the partition with the floorplan and scan check and `signoff run --early` on
both levels. `.ci/run` installs what is missing and calls it.

    make signoff

builds both levels from synthesis to GDS (partition first, then the tile
against the routed partition's views), runs `signoff run` in full on each,
then the project's own checks (`make own-checks`: four-state reset
simulation, scan shift through all 21 chains, flat timing and flat clock
insertion and skew across both levels, SLVT share, sensor keep-out,
utilization, channels, pins on track, IR per rail and power per bump) and
collects the hand-off views under build/handoff (`make handoff`). Each part
runs even when an earlier one fails, and the target fails if any did.
`make record` renews runs/signoff.csv. Thread counts are pinned in
flow/stages.mk.

## Layout

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| models/ | simulation models of the SRAM macros and the sensor |
| tb/ | the self-checking tile testbench |
| model/ | Python reference model and generators |
| tests/ | unit benches, the four-state simulation, the floorplan check; tests/cases/ holds generated vectors |
| checks/ | the project's own sign-off scripts: scan shift, flat timing, insertion and skew, layout targets |
| constraints/ | SDC per level and mode |
| flow/ | synthesis configurations and the project's own Tcl stages |
| views/ | sensor LEF and Liberty with their generators |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records and pictures |

`make all` places both levels; `make synth`, `make place-afft_coset`,
`make place-afft_tile`, `make check-floorplan`, `make bench`, `make mutants`
and `make early` run the pieces.
