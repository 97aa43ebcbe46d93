# Ainslie-AFFT

Ainslie-AFFT is a Reed-Solomon encoder tile for a proof accelerator. It takes
rows of 1,024 coefficients of GF(2^64) on a 256-bit AXI4-Stream, converts each
row to the subspace-polynomial basis in a Taylor engine, broadcasts it to four
hardened partitions, and each partition evaluates the row on its own coset of
1,024 points with an additive FFT. The 4,096 symbols of the codeword (rate
1/4) leave on a 512-bit AXI4-Stream. Control, twiddle tables and a thermal and
voltage sensor sit behind APB on their own clock. The target is ASAP7 at
1.0 GHz at the slow corner.

![Partition after its ECO stage (run P11)](runs/afft_coset_final.png)

The picture is the finished partition of run P11 (flow at commit 7a827e5,
ECO stage at 265b4b2), which signs off: the register files along the west
edge and the pin band on the east edge, at 47.95% of its rows. The finished
tile of run T9 (not signed off) is in runs/afft_tile_final.png, T8's and
T9b's in runs/afft_tile_t8_final.png and runs/afft_tile_t9b_final.png; T7's is in
runs/afft_tile_t7_final.png, the routed tile of run T6 in
runs/afft_tile_route.png, P8's routed partition in
runs/afft_coset_p8_final.png and T5's finished tile in
runs/afft_tile_t5_final.png.

**Status: the design is not signed off.** The partition is: run P11 says
**SIGNOFF PASS** (setup +51.8 ps, hold +8.0 ps, clock slew 41.3 ps at TT,
port skew 22.0 ps, IR drop 0.487%, DRC and LVS clean), and `signoff run
--release` passes on it too; its ECO stage at commit ee025a0 gives the same
final database (run P12). The tile is not: run T9's sign-off (commit
ee025a0, with P11) says **SIGNOFF FAIL** on one item, clock slew 70.5 ps at
TT against 60 ps on 2 register clock pins of one Taylor group leaf. Its
slack (setup +15.2 ps at SS, hold +7.5 ps at FF), data slew, routing (no
marker), LVS, DRC, IR drop (0.945% VDD, 0.944% VSS, 0.756% VDDA), port skew
(20.3 ps) and the other checks pass; the sign-off reads FAIL rather than
OPEN only because the pending list still named the checks that now pass,
and runs/signoff.csv still holds T7's figures. The ECO rule that left that
leaf whole is mended (commit 4d7595d): run T9b, that ECO stage on T9's
routed database, passes clock slew (52.5 ps at TT, partial sign-off), but
its round 2 was dropped for one router marker beside the sensor keep-out,
which left setup at -0.7 ps and that marker, so no tile layout passes
everything yet. Flat across both levels (T9 with P11)
timing passes in both modes at SS and FF (func setup +5.3 ps and hold
+11.4 ps at SS, hold +0.3 ps at FF), and the clock spans 467.6 to 602.7 ps
at SS (skew 135.2 ps) against 595 and 100 ps, which stays open. Each miss
is on signoff/pending with its cause. What changed in this pass and why is
in runs/sixth_pass.rst. The figures below come from commit ee025a0 (T9) and
7a827e5/265b4b2 (P11). CI (`make test` on a fresh clone with an empty HOME)
passed at commits c596f41, 043b5ab and 9679c6f; the commit after 9679c6f
changes only this line.

## Targets

Figures of the sign-off runs of P11 and T9 (P11's recorded in
runs/signoff.csv) and of the project's own checks on their final layouts
(flat timing and insertion from the two sign-off extractions).

| target | limit | measured | status |
|---|---|---|---|
| codeword period (bench, `out_tready` high) | at most 3,400 cycles | 3,348 (P11 and T9 sign-off benches) | met |
| core clock at SS, setup | 1.0 GHz | partition +51.8 ps (P11 sign-off); tile +15.2 ps, `out_tready` to a spare clock gate (T9 sign-off); flat +5.3 ps (T9 with P11) | met |
| hold | 0 ps at every corner | partition +8.0 ps at FF (P11 sign-off); tile +7.5 ps at FF (T9 sign-off); flat +11.4 ps at SS and +0.3 ps at FF (T9 with P11) | met |
| shift mode at SS | 100 MHz | partition setup +3.37 ns (P11); tile setup +401.3 ps and hold +11.4 ps at SS (T9 sign-off); flat setup +401.3 ps, hold +11.4 ps (T9 with P11) | met |
| clock insertion, port to any sink | at most 595 ps | flat at SS, T9 with P11: 467.6 to 602.7 ps; tile registers 502.8 to 602.7 ps, latest `u_taylor.u_stream.group_word[117]` (T7: up to 635.1 ps) | open |
| clock skew | at most 100 ps | flat 135.2 ps (T9 with P11; T7 153.4 ps); tile registers 99.9 ps; each partition copy 71.9 ps; east copies' pins 34 to 50 ps after the west ones | open |
| clock slew at TT | at most 60 ps | partition 41.3 ps (P11 sign-off); tile 70.5 ps on 2 register clock pins of one Taylor group leaf (T9 sign-off; T7 110.6 ps) | open at the tile |
| port skew | at most 50 ps | partition 22.0 ps (P11 sign-off); tile 20.3 ps (T9 sign-off) | met |
| data slew and port buffers | 0.32 ns, a buffer at every port | partition met (P11 sign-off); tile worst 0.318 ns at SS, port buffers met (T9 sign-off) | met |
| router markers, DRC, LVS | none | P11 and T9: 0 markers, DRC and LVS pass (T7's M6 short at a partition pin is gone) | met |
| SLVT share | at most 35% | 111 of 208,564 cells flat, 0.1% (P11 and T9, own check) | met |
| static IR drop per rail | 1.5% tile, 0.5% partition | partition 0.487% (P11 sign-off, 3.41 mV); tile 0.945% VDD, 0.944% VSS, 0.756% VDDA (T9 sign-off ir passes; per rail from `make own-ir`) | met |
| partition utilization | 48% final (47.5% to 48.5%) | 47.95% of the rows (P11 final layout, own check) | met |
| outline goals | partition at most 15,650 um2, die at most 112,600 um2 | 15,490.6 um2 (P11 sign-off goals pass); die 371.904 x 300.768 um, 111,857 um2 | met |
| butterfly read to write-back | at most 6 cycles | 6 (RTL assertion, every bench run) | met |
| broadcast, Taylor register to partition SRAM write | at most 5, equal for all four | 4 for all four (RTL assertions) | met |
| plain channels | at most 12 um | 12.000 um (T9, own check) | met |
| sensor keep-out | no cells, no signal shapes | 0 cells, no signal shapes but the corridor to the sensor's own pins (T9, own check) | met |
| scan shift, 21 chains | every chain flushes | all flush on the T9 and P11 netlists | met |
| line and branch coverage | at least 90% | 100% and 100% (P11 sign-off) | met |
| partition size | about 26,000 cells | 35,850 synthesized, 38,567 placed (P11) | recorded |
| tile's own size | about 16,000 plus FIFO | 38,836 synthesized | recorded |
| all levels | about 120,000 cells, 40 SRAMs | 206,291 placed standard cells in T5, 40 SRAMs | recorded |

Power per bump is not a limit (design review F-3); the IR script reports it
beside the drop.

## What is open

- Clock slew at the tile (T9 sign-off): one Taylor group leaf of 13 flops
  over 69 um reads 70.5 ps at TT. The ECO stage moves a far flop to a
  nearer leaf of its clock source and splits a leaf that still misses into
  groups of 8, but left this leaf whole because it had given a far flop
  away. The rule is mended at commit 4d7595d (only a leaf that took a far
  flop stays whole). Run T9b, that ECO stage on T9's routed database, split
  both Taylor leaves and passes clock slew (52.5 ps at TT), but its round 2
  left 3 markers, all one net (`net5973`) against the east edge of the
  sensor keep-out's obstruction, against round 1's 1, so the stage dropped
  round 2 and its setup and hold repairs: setup -0.7 ps at SS and one M6
  spacing violation remain (partial sign-off). Next: keep that lane's edge
  clear of signal wires and let round 2 stand when its markers are of that
  kind only.
- Flat clock insertion and skew (T9 with P11): 467.6 to 602.7 ps at SS,
  skew 135.2 ps against 595 and 100 ps. The tile's registers spread
  99.9 ps once routed (54.4 ps at the tree stage) and each partition copy
  71.9 ps from its pin; the east copies' clock pins come 34 to 50 ps after
  the west ones. Missed by T5, T7 and T9, each a different approach (the
  matched trunk and one target latency, then leaf buffers at their flops'
  centre, then far flops moved to nearer leaves), so it stays on the
  pending list with T9's figure. Next would be a tile tree balanced on the
  routed layout rather than the placement estimate, and the two trunk
  lanes matched once routed.
- Partition budgets still come from T5 with P7; flat timing passes
  without renewing them (T9 with P11).
- The ECO stage's rounds of more than 2,000 edited nets route every net
  again (about 40 minutes at the tile), and a round whose reroute leaves
  more markers than it started with routes everything once more.
- The partition's Liberty views hold late delays only, so the tile alone
  reads hold on paths that leave a partition 15 to 22 ps (SS) and 7 to 9 ps
  (FF) better than flat timing; the tile's ECO stage covers that with a
  raised target on those paths, and flat timing is the check.
- Mutant survivors that no test can reach from the ports: tile 94 (a
  row-buffer flag that the input stage makes redundant), partition 95
  (reads that no output uses) and 110 (``coset_idle`` one cycle earlier,
  which the partition's contract allows).
- How the build ran. T8 and T9 were built with make in build folders of
  their own (build/ is a link to the folder of the run being judged). T8
  copied T7's folder and ran only the new ECO stage on T7's routed
  database. T9 started from T7's synthesis; its floorplan ran again (its inputs'
  hash differed from T7's), then the grid, placement, tree and routes ran at commits b8112f3 and 0dbb224 with P11's
  views as written then; its ECO stage ran at ee025a0 with P11's views
  rewritten without the output load (8f4c22e), which its sign-off reads. T9's
  first ECO run was stopped for the split rule of ee025a0 and started again.
  T8's sign-off ran from a second checkout without the locked limits beside
  it (lock N/A, levels failing for want of the partition's run). `make
  signoff` from a clean checkout has not been run on this pass.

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
