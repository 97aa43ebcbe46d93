# Ainslie-AFFT

Ainslie-AFFT is a Reed-Solomon encoder tile for a proof accelerator. It takes
rows of 1,024 coefficients of GF(2^64) on a 256-bit AXI4-Stream, converts each
row to the subspace-polynomial basis in a Taylor engine, broadcasts it to four
hardened partitions, and each partition evaluates the row on its own coset of
1,024 points with an additive FFT. The 4,096 symbols of the codeword (rate
1/4) leave on a 512-bit AXI4-Stream. Control, twiddle tables and a thermal and
voltage sensor sit behind APB on their own clock. The target is ASAP7 at
1.0 GHz at the slow corner.

![Tile after detailed routing (run T6)](runs/afft_tile_route.png)

The picture is the routed tile of run T6 (commit 79ba979, before its ECO
stage, which was dropped): the four
partitions of the resized outline as abstracts, the sensor in its keep-out
on the spine, and the strip along the south edge with the row-buffer halves
facing each other across the row channel (west), the Taylor engine in the
middle and the intermediate SRAMs (east). The routed partition of run P8 is
in runs/afft_coset_final.png, that of P10 (after its ECO stage) in
runs/afft_coset_p10_final.png, and T5's routed tile in
runs/afft_tile_final.png.

**Status: the design is not signed off.** This pass took the plan changes
after the first full build into the flow (runs/fourth_pass.rst): the
partition outline resized for 48% utilization, a matched clock trunk with
the tile's register tree balanced to the partitions' latency, a new power
grid and bump plan, partition port budgets from the routed tile, and 10 ps
setup and hold margins. The revised specification was reviewed against the
requirements before the build. The partition (run P8, commit 02f97ff) was
built to GDS, but its ECO stage left router markers after its reroute
and kept the routed database without its repairs, so its sign-off run says
**SIGNOFF FAIL** (25 checks pass; slack -21.5 ps on configuration inputs,
clock slew 78.1 ps at TT on 14 pins, data slew 0.43 ns on 128 pins). Run
P7, the last signed-off partition (SIGNOFF PASS, commit ef35660), has the
old outline. The tile (run T6) reached detailed routing with no overflow
and 2 router markers, but its ECO stage left 2,179 markers after
rerouting 6,644 nets and fell back to the routed database, so T6 has no
final layout and no sign-off run. The last tile sign-off is T5 (SIGNOFF
OPEN, commit 9d1d71a). CI (`make test` on a fresh clone with an empty
HOME) passed at commit 4baf371.

## Targets

Figures of runs P8 (sign-off at commit 02f97ff, recorded in
runs/signoff.csv) and T6 (stage reports; no sign-off run yet), and of the
trials in runs/fourth_pass.rst where marked. The last full sign-off of the
tile is T5 (commit 9d1d71a), with the old outline, trunk and grid.

| target | limit | measured | status |
|---|---|---|---|
| codeword period (bench, `out_tready` high) | at most 3,400 cycles | 3,348 (P8 sign-off bench) | met |
| core clock at SS, setup | 1.0 GHz | partition -21.5 ps on 17 configuration-input endpoints (P8, ECO repairs not applied); tile +4.5 ps at global route (T6) | open |
| hold | 0 ps at every corner | partition +2.1 ps at FF (P8); tile -50.9 ps at FF once routed (T6, hold is repaired in the ECO stage, which was dropped) | open at the tile |
| shift mode at SS | 100 MHz | partition setup +3.37 ns, hold as in func (P8) | met at the partition |
| clock insertion, port to any sink | at most 595 ps | T6 at the tree stage: partition pins 203.7 to 206.0 ps, tile registers 491.1 to 551.4 ps; P8 tree 272.5 to 341.6 ps pin to sink, so about 476 to 548 ps flat; at global route the tile's registers reach 602.5 ps | open |
| clock skew | at most 100 ps | T6 tile registers 60.3 ps at the tree stage, 100.1 ps at global route; partition 69.2 ps (P8) | open |
| clock slew at TT | at most 60 ps | partition 78.1 ps on 14 pins (P8); 182.0 ps at SS on 77 register clock pins once routed (T6, ECO stage report) | open |
| port skew | at most 50 ps | partition 36.9 ps (P8); tile port registers within 18 ps of their mean at the tree stage (T6) | open at the tile |
| data slew and port buffers | 0.32 ns, a buffer at every port | partition 0.43 ns on 128 pins (P8, ECO repairs not applied) | open |
| router markers, DRC, LVS | none | P8: 0 markers, DRC and LVS pass; T6 2 markers after detailed routing, 2,179 after its ECO reroute (dropped) | open at the tile |
| SLVT share | at most 35% | 16 of 206,291 cells flat (T5); T6's routed tile holds 84 SLVT cells (the trunk's 10 and the tree's wire buffers among them) of 169,405 placed instances, fillers included; the flat check was not run on T6 | met (T5) |
| static IR drop per rail | 1.5% tile, 0.5% partition | partition 0.487% (P8 sign-off, 3.41 mV at the twiddle table register file); tile 0.95% VDD, 0.95% VSS, 0.40% VDDA on T6's routed layout with the new grid (own analysis, not sign-off; runs/fourth_pass.rst) | open at the tile |
| partition utilization | 48% final (47.5% to 48.5%) | 47.71% of the rows (P8, own check on the routed layout, without the ECO's repairs) | met |
| outline goals | partition at most 15,650 um2, die at most 112,600 um2 | 15,490.6 um2 (P8 sign-off goals pass); die 371.904 x 300.768 um, 111,857 um2 (T6) | met |
| butterfly read to write-back | at most 6 cycles | 6 (RTL assertion, every bench run) | met |
| broadcast, Taylor register to partition SRAM write | at most 5, equal for all four | 4 for all four (RTL assertions) | met |
| plain channels | at most 12 um | 12.000 um (T6 floorplan) | met |
| sensor keep-out | no cells, no signal shapes | 0 cells, no signal shapes but the corridor to the sensor's own pins (T5) | met (T5) |
| scan shift, 21 chains | every chain flushes | all flush on the T5 and P7 netlists | met (T5, P7) |
| line and branch coverage | at least 90% | 100% and 100% (P8 sign-off) | met |
| partition size | about 26,000 cells | 35,850 synthesized, 38,399 placed (P8) | recorded |
| tile's own size | about 16,000 plus FIFO | 38,836 synthesized | recorded |
| all levels | about 120,000 cells, 40 SRAMs | 206,291 placed standard cells in T5, 40 SRAMs | recorded |

Power per bump is not a limit (design review F-3); the IR script reports it
beside the drop.

## What is open

- The partition's ECO stage. In P8 its reroute stopped on a pin without
  access point (DRT-1231), routed that cell's nets again and left 57
  markers that the router held to its 40th iteration, so the stage kept the
  routed database without its repairs. The stage now also reroutes cells
  whose pins changed nets (setup repair swaps gate inputs in place); run
  again with that (P9), it rerouted 1,867 nets and left 191 markers, so the
  routed database stood again. The cause is not found: 19 of P8's 57
  markers lie between two nets that the ECO created. Until it is, the
  partition misses setup (-21.5 ps on configuration inputs, where the new
  hold budgets put a hold buffer on each input), clock slew (78.1 ps) and
  data slew (128 pins).
- The tile's clock after routing. At the tree stage T6 meets the plan:
  the four partition pins within 2.3 ps of each other at about 205 ps, the
  tile's registers at 491 to 551 ps, port registers within 18 ps of their
  mean. At global route the Taylor stream registers stretch to 602.5 ps,
  because the upper levels of their subtree are long wires that global
  routing makes slower than the placement estimate (one such net adds
  about 70 ps), and the routed tree reads clock slew up to 182 ps at SS on
  77 register clock pins. The ECO stage no longer splits the tile's leaves.
- The ECO stage's reroutes. Every ECO reroute of this pass stopped on a
  pin without access point and then left markers: P8 57, P9 191, T6 2,179,
  and the stage fell back to the routed database each time. With a free
  site kept on either side of each cell that a round moves (P10), the
  partition's first round routed clean, but the cells landed further from
  where the repairs put them, and the finished layout reads setup
  -60.0 ps, hold -62.2 ps at FF and insertion up to 435.2 ps pin to sink,
  worse than before the ECO; P10 was not taken to sign-off. The stage
  needs the padding on new cells without displacing the moved clock
  buffers, or a placement that leaves room around the flops whose scan
  pins lose their access point; that is the next step.
- Flat timing, flat insertion and skew, and the tile's IR drop on the new
  grid have not been measured by their checks on this build.
- The partition's ``-max`` budgets stay at 550 ps, above the 247 to 437 ps
  that the routed tile leaves, because the partition's sign-off port
  entries hold every functional port to at least 550 ps.
- Mutant survivors that no test can reach from the ports: tile 94 (a
  row-buffer flag that the input stage makes redundant), partition 95
  (reads that no output uses) and 110 (``coset_idle`` one cycle earlier,
  which the partition's contract allows).
- How the build ran. P8 and T6 were built with make in a build folder of
  their own, the synthesis of both levels taken over by content from the
  P7 and T5 build. The tile's stages were started from the partition's
  views of its routed database (P8), with the partition's LEF held back
  (make -o) while the partition's ECO stage ran again; the views came out
  the same by content, since that ECO was dropped. The ECO script changed
  between the partition's runs and during the tile's, so each ECO stage ran
  the commit named in runs/fourth_pass.rst. `make signoff` from a clean
  checkout has not been run on this pass.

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
