# Ainslie-AFFT

Ainslie-AFFT is a Reed-Solomon encoder tile for a proof accelerator. It takes
rows of 1,024 coefficients of GF(2^64) on a 256-bit AXI4-Stream, converts each
row to the subspace-polynomial basis in a Taylor engine, broadcasts it to four
hardened partitions, and each partition evaluates the row on its own coset of
1,024 points with an additive FFT. The 4,096 symbols of the codeword (rate
1/4) leave on a 512-bit AXI4-Stream. Control, twiddle tables and a thermal and
voltage sensor sit behind APB on their own clock. The target is ASAP7 at
1.0 GHz at the slow corner.

![Tile T15 after its ECO stage, from the release 1.1 build of commit 2d21089](runs/afft_tile_t15_final.png)

The picture is the finished tile of run T15: the four partition copies in
the corners above the south strip of SRAMs, the spine between them with the
sensor's keep-out, and the pin bands on the west, south and east edges.
The partition P17 is runs/afft_coset_p17_final.png; older layouts are under
runs/ with their run's name.

**Release 1.1 (doc/release.rst, runs/eleventh_pass.rst). Status: the design
is not signed off.** The partition signs off; the tile fails sign-off on
data slew at six pins of one net, and flat timing misses hold at SS by
0.1 ps on one path. Flat clock insertion and skew, open since release 1.0,
now pass. The figures below come from one `make signoff THREADS=4
ROUTE_THREADS=8 SIGNOFF_CORES=8` on a fresh clone of commit f1ea300 into an
empty build folder (partition P17, tile T15), moved during the build to
commit 2d21089, which renews P17's record and changes no stage input; the
hand-off's MANIFEST names 2d21089.

- Partition P17: **SIGNOFF PASS** (setup +29.6 ps, hold +8.3 ps, clock
  slew 35.1 ps at TT, port skew 18.4 ps, IR drop 0.487% of 0.70 V, DRC and
  LVS clean), after `--record` renewed its record (its first run failed
  `record` alone: setup moved from +51.8 ps); `signoff run --release` says
  SIGNOFF PASS (29 checks).
- Tile T15: **SIGNOFF FAIL** on `electrical` alone: 6 pins of one net over
  the 320 ps data slew limit at SS (worst 340.9 ps), left by the ECO
  stage's second whole reroute. The other 29 checks pass (setup +11.0 ps,
  hold +5.2 ps, clock slew 41.9 ps at TT, port skew 19.8 ps, IR drop 0.945%
  of 0.70 V, DRC, LVS, `levels` and `record`). `--release` was not run.
- Flat timing across both levels **fails**: hold at SS -0.1 ps on one path
  out of `u_coset0` (result data into the output stage), in both modes.
  Setup +7.7 ps at SS, hold +5.2 ps at FF, shift setup +467.4 ps.
- Flat clock insertion and skew **pass**: 470.7 to 568.0 ps at SS, skew
  97.2 ps, against 595 and 100 ps (80.3 ps at TT, 75.6 ps at FF). Each
  partition copy spreads 33.4 ps from its pin (P15: 71.9), the four pins
  arrive within 2.7 ps, and the tile's own registers set the skew.
- Every other project check passes on T15 with P17: four-state, scan
  shift (21 chains), SLVT (0.2%), keep-out, floorplan, partition
  utilization (48.44%), IR per rail and both levels together, pin map.

**After the release build (rebuild unfinished).** Commit ee0ab77 repairs
data slew within 30 ps of the limit in the ECO stage and adds a third
round; run again on T15's routed database it left no slew miss and routed
its second round incrementally (runs/eleventh_pass_trials.rst). Commit
6580169 makes the partition's port budgets follow flat slack less 5 ps,
with a check (`make budget-check`), and 2087589 commits budgets generated
from T15 with P17. A clean `make signoff` of commit d1d1345, which carries
both, did not finish (runs/twelfth_pass.rst). Its partition P18 signed off
(SIGNOFF PASS, 29 checks) and its tile T16 reached GDS with no slew miss
left by the ECO stage, but the build folder was lost before T16's sign-off,
the own checks and the hand-off ended, and no report from it was kept. T16's
own registers read up to 607.6 ps at SS, on a feeder chain that global
routing takes round the sensor keep-out, so HEAD's flow would miss flat
insertion and skew on that layout (the project's check did not run on it).

Release 1.0 (commit b35dd0c, P15 and T13) signed off at both levels with
flat insertion and skew missed (462.3 to 630.6 ps, 168.3 ps); doc/release.rst
keeps it.

CI (`make test` on a fresh clone with an empty HOME) passed at 2d21089 in
16.2 minutes, beside the release build, and at bdf3d52 (the ECO change, the
new budgets files, which CI's partition placement reads, and the records)
in 14.5 minutes. It passed again at 7d6b374 (the interface, specification
and integration notes, and the rebuild's records) in 23.4 minutes, alone on
a 15-core machine, and at 83b852a (records only) in 24.8 minutes; the
commit after it changes this README only.

## Targets

Figures of the sign-off runs of P17 and T15 (release 1.1 build) and of the
project's own checks on their final layouts (flat timing and insertion from
the two sign-off extractions), unless another run is named. runs/signoff.csv
holds P17's and T15's figures.

| target | limit | measured | status |
|---|---|---|---|
| codeword period (bench, `out_tready` high) | at most 3,400 cycles | 3,348 (P17 and T15 sign-off benches) | met |
| core clock at SS, setup | 1.0 GHz | partition +29.6 ps (P17); tile +11.0 ps (T15); flat +7.7 ps (T15 with P17) | met |
| hold | 0 ps at every corner | partition +8.3 ps at FF (P17); tile +5.2 ps at FF (T15); flat +5.2 ps at FF, **-0.1 ps at SS** on one path out of `u_coset0` (T15 with P17) | missed flat at SS |
| shift mode at SS | 100 MHz | tile setup +467.4 ps, hold +10.5 ps at SS (T15 sign-off); flat setup +467.4 ps, hold -0.1 ps at SS (the same path) | missed flat at SS |
| clock insertion, port to any sink | at most 595 ps | flat at SS 470.7 to 568.0 ps, latest `u_stream_out.g_coset[1].g_entry[2].data_q[68]` (T15 with P17); 1.0: 462.3 to 630.6 ps | met |
| clock skew | at most 100 ps | flat 97.2 ps at SS, 80.3 at TT, 75.6 at FF (T15 with P17); tile registers 97.2 ps; each partition copy 33.4 ps; 1.0: 168.3 ps | met |
| clock slew at TT | at most 60 ps | partition 35.1 ps (P17); tile 41.9 ps (T15) | met |
| port skew | at most 50 ps | partition 18.4 ps (P17); tile 19.8 ps (T15) | met |
| data slew and port buffers | 0.32 ns, a buffer at every port | partition met (P17); **tile: 6 pins over at SS, up to 0.341 ns** (T15); port buffers met | missed in T15 |
| router markers, DRC, LVS | none | P17 and T15: 0 markers, DRC and LVS pass | met |
| SLVT share | at most 35% | 368 of 211,466 cells flat, 0.2% (T15 with P17, own check) | met |
| static IR drop per rail | 1.5% tile, 0.5% partition, each of 0.70 V; both levels together at most 2% of the slow corner's 0.63 V | partition 0.487% VDD, 0.463% VSS of 0.70 V (P17; 0.541% and 0.514% of 0.63 V); tile 0.945% VDD, 0.944% VSS, 0.756% VDDA of 0.70 V (T15); together 1.591% VDD, 1.563% VSS, 0.840% VDDA of 0.63 V (`make own-ir`, T15 with P17) | met |
| partition utilization | 48% final (47.5% to 48.5%) | 48.44% of the rows (P17, own check) | met |
| outline goals | partition at most 15,650 um2, die at most 112,600 um2 | 15,490.6 um2; die 371.904 x 300.768 um, 111,857 um2 (sign-off goals pass) | met |
| butterfly read to write-back | at most 6 cycles | 6 (RTL assertion, every bench run) | met |
| broadcast, Taylor register to partition SRAM write | at most 5, equal for all four | 4 for all four (RTL assertions) | met |
| plain channels | at most 12 um | 12.000 um (T15, own check) | met |
| sensor keep-out | no cells, no signal shapes | 0 cells, no signal shapes but the corridor to the sensor's own pins (T15, own check) | met |
| scan shift, 21 chains | every chain flushes | all flush on the T15 and P17 netlists | met |
| line and branch coverage | at least 90% | 100% and 100% (P17 sign-off) | met |
| partition size | about 26,000 cells | 35,850 synthesized, 39,199 placed (P17) | recorded |
| tile's own size | about 16,000 plus FIFO | 38,836 synthesized, 54,670 placed (T15) | recorded |
| all levels | about 120,000 cells, 40 SRAMs | 167,202 cells over all levels, as the T15 sign-off counts them (its all_levels_cells figure); 211,466 placed cells flat with the four copies, taps included (T15 SLVT check); 40 SRAMs | recorded |

Power per bump is not a limit (design review F-3); the IR script reports it
beside the drop: at most 9.73 mW on a VDD pad and 9.74 mW on a VSS pad
(T15, `make own-ir`), the pads' currents within 0.1% of each rail's.

## Sensor

The thermal and voltage sensor is a black box in the tile's GDS. Its
targets, each from T15 with P17 (flat figures from the hand-off's summary
reports):

| target | measured | run |
|---|---|---|
| no cells and no signal shapes in the keep-out | 0 cells; no signal shape on M1 to M7 but the sensor's own nets in their corridor | T15, `make own-layout` |
| request inputs: 250 ps setup, 50 ps hold on `pclk` (sensor Liberty) | setup slack +4,380.9 ps at SS, hold slack +15.1 ps at FF (`func`) | T15 with P17, `make own-flat-timing` |
| outputs: 1.2 ns from `pclk` (sensor Liberty) | into the APB result registers, setup slack +3,263.4 ps at SS, hold slack +1,157.3 ps at FF (`func`) | T15 with P17, `make own-flat-timing` |
| VDDA connected, LVS clean | sign-off grid finds VDDA fed and connected; LVS passes | T15 sign-off |
| VDDA static IR drop, at most 1.5% | 0.756% (5.29 mV at the sensor), read for 1.00 mW where the sensor draws 0.5 mW (What is open) | T15 sign-off |

## What is open

- Tile data slew (signoff/pending, tile_data_slew). T15 fails sign-off's
  `electrical` check on six pins of the net `_03889_` (from
  `u_taylor.u_stream.store_rotate[0]` to four placement buffers and a hold
  buffer), up to 340.9 ps against 320 ps at SS. The net read 301.6 ps once
  routed; the ECO stage's second whole reroute moved it over, and no round
  followed. Commit ee0ab77 repairs nets within 30 ps of the limit and adds a
  third round; on T15's routed database it left no miss, and T16's ECO
  stage read no miss after its second round. No tile built with it has a
  sign-off verdict.
- Flat hold at SS (signoff/pending, flat_timing_hold): -0.1 ps on
  `u_coset0/u_drain.result_data[105]` to
  `u_stream_out.g_coset[0].arrive_data[105]`. The tile's sign-off times the
  path through the partition's late-only view (+10.5 ps worst hold at SS),
  and the ECO stage left 31 endpoints under their target at SS. The
  partition's result hold budget, still from T5 with P7, let the partition
  read up to 25.5 ps more slack alone than flat; the regenerated budgets
  (2087589) ask 17 ps more on those ports. P18 was built with them; flat
  timing has not run on a build that uses them.
- Budgets per mode from the tile as built: generated from T15 with P17 and
  committed (they pass `make budget-check` in both modes, and P17 as built
  keeps +22.1 ps setup and +0.1 ps hold under them). P18, built with them,
  signed off, but no report of that run was kept, so "the partition closes
  against its budgets" stands on P17 as built in the records. Where the
  partition's port limits bind (550 ps, 300 ps on configuration, 0 ps for
  hold), the budgets stay far more pessimistic than flat: up to 494 ps of
  setup on the result outputs (runs/eleventh_pass_trials.rst).
- Clock skew margin. The flat skew at SS (97.2 ps) is inside the 100 ps
  limit but over the plan's 85 ps; the tile's registers set it, spreading
  46.4 ps at the tree stage, 83.5 at global route and 97.2 after the ECO
  stage's whole reroutes.
- Tile clock wires round obstacles (signoff/pending, flat_insertion_skew).
  The tree stage balances the tile's registers on the placement estimate,
  which sees no keep-out, SRAM or partition in a wire's way. In T16 one
  feeder chain crossed the sensor keep-out, global routing took it round,
  and 56 sinks of `u_control.g_cfg[0]` came out past 595 ps (tile alone
  463.1 to 607.6 ps at SS). Balancing on global-route parasitics (trial g1)
  moved the detour to another group (runs/twelfth_pass_trials.rst). Clock
  wires planned round obstacles at the tree stage, or routed ahead of the
  signal nets as the trunk is, are not written.
- ECO rounds. T15's two rounds listed 5,812 and 2,524 nets and each routed
  every net again (74 minutes); T16's listed 8,204 and 2,030 nets, again
  whole reroutes (69 minutes). Hold repair at global route (trial te)
  halved the first round but took 19 minutes and still left 2,988 nets;
  sending only the changed pins' nets (trial te2) listed 1,576 but its
  incremental reroute left 2,016 markers. With ee0ab77 a second round of
  1,977 nets routed incrementally. Rounds under 2,000 nets are not yet the
  rule, and an incremental reroute of 1,624 nets stalled at 2,040 markers
  (trial d1). When round 2 or 3 is dropped, eco_drc.rpt keeps the dropped
  round's markers, and round 3 writes the slew report twice.
- The views' margins assume one input slew per corner (the 90th
  percentile at the partition pins of T11). At 36 of the 1,340 partition
  pins the slew is far higher (170 to 236 ps on `rst_n`, `cfg_valid`,
  `res_credit`) and the SS setup margin falls short of the measured gap by
  up to 47.6 ps; those pins have 120 ps or more of flat slack. Flat timing
  remains the check.
- The partition's Liberty views hold late delays only, so the tile alone
  reads hold on paths that leave a partition 15 to 22 ps (SS) and 7 to 9 ps
  (FF) better than flat timing; the tile's ECO stage covers that with a
  raised target on those paths, and flat timing is the check (integration
  notes). An early view read with `read_liberty -min` closed the gap to
  -14.8 to +0.7 ps at FF in a trial; the flow does not write it.
- The tile's feeder buffers stand on a straight line from their tap to their
  gate, and nothing keeps them off the grid's weak spots. In T14 one on the
  sensor keep-out's edge set the tile's VSS drop (1.311%); in T15 the tile's
  worst drops are at `u_coset2` again (0.944% VSS).
- IR drop references. Sign-off states each drop against the nominal 0.70 V.
  Against the slow corner's 0.63 V, P17's VDD drop of 3.41 mV is 0.541%,
  over its 0.5% share of 0.70 V; the two levels together read 10.02 mV on
  VDD (1.591% of 0.63 V) and 9.85 mV on VSS (1.563%), and `make own-ir` now
  also checks the sum of both levels on each rail against 2% of 0.63 V.
- Sign-off's IR run on VDDA counts the sensor at 1.00 mW: the 0.5 mW that
  the specification gives the sensor, which sign-off adds to each sensor
  instance, comes on top of the 0.5 mW leakage in the sensor's own
  Liberty. VDDA's drop (0.756%) is therefore read for twice the sensor's
  power; the power check counts 0.5 mW. The Liberty was left as built.
- Mutant survivors that no test can reach from the ports: tile 94 (a
  row-buffer flag that the input stage makes redundant), partition 95
  (reads that no output uses) and 110 (``coset_idle`` one cycle earlier,
  which the partition's contract allows).
- How the build ran. P17 and T15 are one `make signoff THREADS=4
  ROUTE_THREADS=8 SIGNOFF_CORES=8` on a fresh clone of f1ea300 with build/
  linked to an empty folder, from 20:36: 1 hour for the partition to GDS
  and its views, 15 minutes for its sign-off, 2 hours 20 minutes for the
  tile to GDS (74 of them in the ECO stage), its views and sign-off until
  00:44, then 39 minutes for the own checks and `make handoff` (MANIFEST
  from commit 2d21089). The command ended at 01:23 with status 2, on the
  tile's sign-off and on `own-checks` (flat timing). The partition's
  `--record` and `--release` runs came from the same clone and build
  folder. Older runs and how each was built are in runs/runs.rst and their
  records.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with
read_slang), the OpenSTA binary `sta` (flat timing), KLayout (GDS merge) and
its Python module (`$PYTHON_EXE`), Verilator, Icarus Verilog, and Python 3
with NumPy. Only the ASAP7 kit is used.

## Test command

    make test

It runs the model checks, the four-state reset simulation, the unit test of
the view stage's Liberty patch, the sign-off bench
and coverage at both levels with mutants, and the flow through placement of
the partition with the floorplan and scan check and `signoff run --early` on
both levels. `.ci/run` installs what is missing and calls it.

    make signoff

builds both levels from synthesis to GDS (partition first, then the tile
against the routed partition's views), runs `signoff run` in full on each,
then the project's own checks (`make own-checks`: four-state reset
simulation, scan shift through all 21 chains, flat timing and flat clock
insertion and skew across both levels, SLVT share, sensor keep-out,
utilization, channels, pins on track, the integration notes' pin map
against the tile's DEF and LEF, IR per rail and power per bump) and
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
| doc/ | specification, interface, design review, integration notes, release note |
| runs/ | run table, run records and pictures |

`make all` places both levels; `make synth`, `make place-afft_coset`,
`make place-afft_tile`, `make check-floorplan`, `make bench`, `make mutants`
and `make early` run the pieces.
