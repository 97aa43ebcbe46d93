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
edge and the pin band on the east edge, at 47.95% of its rows. T7's finished
tile (not signed off) is in runs/afft_tile_final.png, the routed tile of
run T6 in runs/afft_tile_route.png, P8's routed partition in
runs/afft_coset_p8_final.png and T5's finished tile in
runs/afft_tile_t5_final.png.

**Status: the design is not signed off.** The partition is: run P11 says
**SIGNOFF PASS** (setup +51.8 ps, hold +8.0 ps, clock slew 41.3 ps at TT,
port skew 22.0 ps, IR drop 0.487%, DRC and LVS clean), and `signoff run
--release` passes on it too. The tile is not: run T7's sign-off (commit
321e188, with P11's views) says **SIGNOFF FAIL** (24 checks pass; routing
and LVS fail, and slack, clocks and electrical are open on the pending
list). It leaves setup -13.8 ps at SS on `out_tready` into
a spare clock gate's enable, clock slew 110.6 ps at TT on 7 register clock
pins of the output FIFO, data slew up to 0.327 ns at FF on 21 pins, and
one M6 short where the tile's wire enters a partition pin (`res_data[30]`
of `u_coset0`), which fails LVS and routing; DRC passes, and its IR drop now passes
(0.945% VDD, 0.944% VSS, 0.756% VDDA against 1.5%, own per-rail check). Flat across both levels (T7 with P11) the clock
spans 481.7 to 635.1 ps at SS (skew 153.4 ps) against 595 and 100 ps, and
flat timing misses setup by 19.4 ps and hold by 9.3 ps at SS; FF passes.
Each miss is on signoff/pending with its cause. The last tile sign-off
before this pass is T5 (SIGNOFF OPEN, commit 9d1d71a). What changed in this
pass and why is in runs/fifth_pass.rst. CI (`make test` on a fresh clone
with an empty HOME) passed at commit 5b4b63d.

## Targets

Figures of the sign-off runs of P11 and T7 (recorded in runs/signoff.csv)
and of the project's own checks on their final layouts (flat timing and
insertion from the two sign-off extractions).

| target | limit | measured | status |
|---|---|---|---|
| codeword period (bench, `out_tready` high) | at most 3,400 cycles | 3,348 (P11 sign-off bench) | met |
| core clock at SS, setup | 1.0 GHz | partition +51.8 ps (P11 sign-off); tile -13.8 ps on `out_tready` to a spare clock gate (T7 sign-off); flat -19.4 ps on 8 endpoints | open at the tile |
| hold | 0 ps at every corner | partition +8.0 ps at FF (P11 sign-off); tile passes its sign-off (T7); flat -9.3 ps at SS on 43 endpoints from `u_coset2` into the output FIFO, +0.4 ps at FF | open flat |
| shift mode at SS | 100 MHz | partition setup +3.37 ns, hold as in func (P11) | met at the partition |
| clock insertion, port to any sink | at most 595 ps | flat at SS, T7 with P11: 481.7 to 635.1 ps; tile registers 494.0 to 635.1 ps, latest `u_stream_out.g_coset[1].g_entry[7].data_q[84]` | open |
| clock skew | at most 100 ps | flat 153.4 ps (T7 with P11); tile registers 141.2 ps; each partition copy 71.9 ps | open |
| clock slew at TT | at most 60 ps | partition 41.3 ps (P11 sign-off); tile 110.6 ps on 7 register clock pins of the output FIFO's leaves (T7 sign-off) | open at the tile |
| port skew | at most 50 ps | partition 22.0 ps (P11 sign-off); the tile's clocks check passes it (T7 sign-off) | met |
| data slew and port buffers | 0.32 ns, a buffer at every port | partition met (P11 sign-off); tile 0.327 ns at FF on 21 pins after its ECO stage's whole reroute, port buffers met (T7 sign-off) | open at the tile |
| router markers, DRC, LVS | none | P11: 0 markers, DRC and LVS pass; T7: 2 markers, both one M6 short at `u_coset0`'s pin `res_data[30]` (routing and LVS fail) | open at the tile |
| SLVT share | at most 35% | 110 of 208,279 cells flat, 0.1% (P11 and T7, own check) | met |
| static IR drop per rail | 1.5% tile, 0.5% partition | partition 0.487% (P11 sign-off, 3.41 mV); tile 0.945% VDD, 0.944% VSS, 0.756% VDDA (T7 sign-off ir passes; per rail from `make own-ir`) | met |
| partition utilization | 48% final (47.5% to 48.5%) | 47.95% of the rows (P11 final layout, own check) | met |
| outline goals | partition at most 15,650 um2, die at most 112,600 um2 | 15,490.6 um2 (P11 sign-off goals pass); die 371.904 x 300.768 um, 111,857 um2 | met |
| butterfly read to write-back | at most 6 cycles | 6 (RTL assertion, every bench run) | met |
| broadcast, Taylor register to partition SRAM write | at most 5, equal for all four | 4 for all four (RTL assertions) | met |
| plain channels | at most 12 um | 12.000 um (T7, own check) | met |
| sensor keep-out | no cells, no signal shapes | 0 cells, no signal shapes but the corridor to the sensor's own pins (T7, own check) | met |
| scan shift, 21 chains | every chain flushes | all flush on the T7 and P11 netlists | met |
| line and branch coverage | at least 90% | 100% and 100% (P11 sign-off) | met |
| partition size | about 26,000 cells | 35,850 synthesized, 38,567 placed (P11) | recorded |
| tile's own size | about 16,000 plus FIFO | 38,836 synthesized | recorded |
| all levels | about 120,000 cells, 40 SRAMs | 206,291 placed standard cells in T5, 40 SRAMs | recorded |

Power per bump is not a limit (design review F-3); the IR script reports it
beside the drop.

## What is open

- The tile's routed clock tree. At the tree stage T7 keeps its registers at
  489.4 to 546.4 ps; global routing stretches them to 508.8 to 613.4 ps and
  detailed routing to 491.1 to 635.3 ps. The latest subtrees are the output
  FIFO's entries of `u_stream_out.g_coset[1]`, along the south edge: each
  entry's gated subtree ends in leaves of 4 to 7 flops spread over about
  50 um (the builder's leaf diameter of 25 um does not hold there), and the
  wires on their way from the port each read slower once routed than the
  placement estimate that the balance used (555.9 against 601.8 ps at
  global route for one flop). The same leaves read clock slew up to
  120.1 ps at SS. Once routed, the north partitions' clock pins come about
  21 ps after the south ones (u_coset1 and u_coset3 start at 506.1 and
  503.1 ps against 484.9 and 483.4 ps). A balance of the tile's tree on
  global-route parasitics was tried and dropped: two global routes of one
  placement differ by up to 30 ps on a clock net (runs/fifth_pass.rst).
  Next: keep each FIFO entry's flops together (a region or cluster per
  entry), so that its leaves are short, and balance the trunk's two lanes
  on the routed layout.
- The tile's ECO stage. Round 1 edits 5,636 nets (hold on 722 endpoints at
  -62.6 ps, data slew, port buffers). Its incremental reroute stopped on a
  scan pin without access point and its retry held 2,578 markers after 25
  minutes, so a round over 2,000 nets now routes every net again at once
  (commit d60b0b8): T7's round 1 did so in 37 minutes with the 2 markers
  of detailed routing, hold +0.4 ps at FF. That whole reroute left 21 new
  data slew misses and the setup miss on `out_tready`, which no later
  round repairs; round 2 (hold only) was stopped for time.
- The M6 short at `u_coset0`'s pin `res_data[30]` (T6 had it at
  `res_data[1]`): the tile's wire into the pin touches the partition's VDD
  shape beside it. The partition's pins have to keep the track beside its
  M6 supply shapes free.
- Flat timing at SS: setup -19.4 ps (the `out_tready` paths) and hold
  -9.3 ps from `u_coset2`'s result registers into the output FIFO, whose
  subtree is the tile's latest. The partition's budgets still come from
  T5 with P7, not from T7.
- Mutant survivors that no test can reach from the ports: tile 94 (a
  row-buffer flag that the input stage makes redundant), partition 95
  (reads that no output uses) and 110 (``coset_idle`` one cycle earlier,
  which the partition's contract allows).
- How the build ran. P11 and T7 were built with make in a build folder of
  their own, starting from P8's and T6's databases where the inputs were
  unchanged by content (synthesis, the tile's floorplan and grid). The
  tile's placement, tree and routes read the partition's views written
  from P11's global route (`COSET_VIEW_SOURCE=groute`), and its ECO and
  final stages the views of P11's final layout, with the partition's and
  the tile's earlier stages held back by `make -o`; the partition's LEF is
  the same by content in both. The tile's ECO stage ran twice (the first
  stopped at its whole reroute, STA-0562); in the second, round 2 was
  stopped by hand and round 1's database was put back for the final stage. Two trials changed the global-route script
  for a while, so P11's global route ran three times; the script is back as
  it was, and the three runs' reports read the same. `make signoff` from a clean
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
