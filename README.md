# Ainslie-AFFT

Ainslie-AFFT is a Reed-Solomon encoder tile for a proof accelerator. It takes
rows of 1,024 coefficients of GF(2^64) on a 256-bit AXI4-Stream, converts each
row to the subspace-polynomial basis in a Taylor engine, broadcasts it to four
hardened partitions, and each partition evaluates the row on its own coset of
1,024 points with an additive FFT. The 4,096 symbols of the codeword (rate
1/4) leave on a 512-bit AXI4-Stream. Control, twiddle tables and a thermal and
voltage sensor sit behind APB on their own clock. The target is ASAP7 at
1.0 GHz at the slow corner.

![Tile T13 after its ECO stage, from the release build of commit b35dd0c](runs/afft_tile_t13_final.png)

The picture is the finished tile of run T13: the four partition copies in
the corners above the south strip of SRAMs, the spine between them with the
sensor's keep-out, and the pin bands on the west, south and east edges.
The partition (P11, whose layout P14 and P15 repeat) is
runs/afft_coset_final.png; older tiles are under runs/ with their run's name.

**Release 1.0 (doc/release.rst). Status: the design is not signed off.**
Both levels say SIGNOFF PASS, but the flat clock insertion and skew targets
are missed. The figures below come from one `make signoff` on a clean
checkout of commit b35dd0c into an empty build folder (partition P15, tile
T13; runs/ninth_pass.rst), unless a row names another run. P15 and T13
repeat P14 and T12 (commit 272c7fd) to the bit: the same database at every
stage of both levels (sha256), the same GDS geometry and the same sign-off
figures.

- Partition P15: **SIGNOFF PASS** (setup +51.8 ps, hold +8.0 ps, clock slew
  41.3 ps at TT, port skew 22.0 ps, IR drop 0.487%, DRC and LVS clean), and
  `signoff run --release` says SIGNOFF PASS.
- Tile T13: **SIGNOFF PASS** (30 checks; setup +1.8 ps, hold +7.8 ps, clock
  slew 45.7 ps at TT, port skew 20.9 ps, IR drop 0.945%, DRC and LVS
  clean), and `signoff run --release` says SIGNOFF PASS (30 checks).
- Flat timing across both levels **passes** in both modes at SS and FF
  (func setup +30.1 ps, hold +12.2 ps at SS and +7.8 ps at FF).
- Flat clock insertion and skew **miss**: 462.3 to 630.6 ps at SS against
  595 ps, skew 168.3 ps against 100 ps (best, T11: 476.0 to 594.9 ps,
  118.9 ps). The row stays on signoff/pending; the causes and the trials
  of this pass are under What is open.
- Every other project check passes on T13 with P15: four-state, scan
  shift, SLVT, keep-out, floorplan, utilization, IR per rail, and the pin
  map of the integration notes against the tile's DEF and LEF.

CI (`make test` on a fresh clone with an empty HOME) passed at b35dd0c in
20.0 minutes beside the build, and at 841c0fe, whose flow is b35dd0c's and
which adds two own checks, in 14.5 minutes; the commits after it change only
the records and the documents.

## Targets

Figures of the sign-off runs of P15 and T13 and of the project's own checks
on their final layouts (flat timing and insertion from the two sign-off
extractions), unless another run is named. runs/signoff.csv holds P14's
and T12's figures, which P15 and T13 equal (their `record` items pass).

| target | limit | measured | status |
|---|---|---|---|
| codeword period (bench, `out_tready` high) | at most 3,400 cycles | 3,348 (P15 and T13 sign-off benches) | met |
| core clock at SS, setup | 1.0 GHz | partition +51.8 ps (P15); tile +1.8 ps, `out_tready` to a spare clock gate (T13); flat +30.1 ps (T13 with P15; T11 -13.2 ps) | met |
| hold | 0 ps at every corner | partition +8.0 ps at FF (P15); tile +7.8 ps at FF (T13); flat +12.2 ps at SS and +7.8 ps at FF (T13 with P15; T11 -4.4 ps at FF) | met |
| shift mode at SS | 100 MHz | tile setup +457.2 ps, hold +12.9 ps at SS (T13 sign-off); flat setup +457.2 ps, hold +12.2 ps (T13 with P15) | met |
| clock insertion, port to any sink | at most 595 ps | flat at SS 462.3 to 630.6 ps, latest `u_stream_out.g_coset[1].g_entry[9].data_q[58]` (T13 with P15); best 476.0 to 594.9 ps (T11 with P11) | missed in T13, met in T11 |
| clock skew | at most 100 ps | flat 168.3 ps (T13 with P15); best 118.9 ps (T11); tile registers 88.6 ps; each partition copy 71.9 ps | open |
| clock slew at TT | at most 60 ps | partition 41.3 ps (P15); tile 45.7 ps (T13) | met |
| port skew | at most 50 ps | partition 22.0 ps (P15); tile 20.9 ps (T13) | met |
| data slew and port buffers | 0.32 ns, a buffer at every port | partition and tile met (P15 and T13 sign-off) | met |
| router markers, DRC, LVS | none | P15 and T13: 0 markers, DRC and LVS pass | met |
| SLVT share | at most 35% | 122 of 208,998 cells flat, 0.1% (T13 with P15, own check) | met |
| static IR drop per rail | 1.5% tile, 0.5% partition | partition 0.487% VDD, 0.463% VSS (P15); tile 0.945% VDD, 0.944% VSS, 0.756% VDDA (T13; per rail from `make own-ir`) | met |
| partition utilization | 48% final (47.5% to 48.5%) | 47.95% of the rows (P15, own check) | met |
| outline goals | partition at most 15,650 um2, die at most 112,600 um2 | 15,490.6 um2; die 371.904 x 300.768 um, 111,857 um2 (sign-off goals pass) | met |
| butterfly read to write-back | at most 6 cycles | 6 (RTL assertion, every bench run) | met |
| broadcast, Taylor register to partition SRAM write | at most 5, equal for all four | 4 for all four (RTL assertions) | met |
| plain channels | at most 12 um | 12.000 um (T13, own check) | met |
| sensor keep-out | no cells, no signal shapes | 0 cells, no signal shapes but the corridor to the sensor's own pins (T13, own check) | met |
| scan shift, 21 chains | every chain flushes | all flush on the T13 and P15 netlists | met |
| line and branch coverage | at least 90% | 100% and 100% (P15 sign-off) | met |
| partition size | about 26,000 cells | 35,850 synthesized, 38,567 placed (P15) | recorded |
| tile's own size | about 16,000 plus FIFO | 38,836 synthesized, 54,730 placed (T13) | recorded |
| all levels | about 120,000 cells, 40 SRAMs | 167,202 cells over all levels, as the T13 sign-off counts them (its all_levels_cells figure); 208,998 placed cells flat with the four copies, taps included (T13 SLVT check); 40 SRAMs | recorded |

Power per bump is not a limit (design review F-3); the IR script reports it
beside the drop: at most 9.73 mW on a VDD pad and 9.74 mW on a VSS pad
(T13, `make own-ir` from commit 841c0fe), the pads' currents within 0.1% of
each rail's.

## Sensor

The thermal and voltage sensor is a black box in the tile's GDS. Its
targets, each from T13 with P15 (flat figures from the hand-off's sensor
reports, in both modes):

| target | measured | run |
|---|---|---|
| no cells and no signal shapes in the keep-out | 0 cells; no signal shape on M1 to M7 but the sensor's own nets in their corridor | T13, `make own-layout` |
| request inputs: 250 ps setup, 50 ps hold on `pclk` (sensor Liberty) | setup slack +4,408.2 ps at SS, hold slack +12.3 ps at FF, in `func` and `shift` | T13 with P15, `make own-flat-timing` |
| outputs: 1.2 ns from `pclk` (sensor Liberty) | into the APB result registers, setup slack +3,173.4 ps at SS, hold slack +1,166.4 ps at FF, in both modes | T13 with P15, `make own-flat-timing` |
| VDDA connected, LVS clean | sign-off grid finds VDDA fed and connected; LVS passes | T13 sign-off |
| VDDA static IR drop, at most 1.5% | 0.756% (5.29 mV at the sensor), read for 1.00 mW where the sensor draws 0.5 mW (What is open) | T13 sign-off |

## What is open

- Flat clock insertion and skew. T13 with P15 reads 462.3 to 630.6 ps at
  SS, skew 168.3 ps, against 595 and 100 ps; the best run, T11 with P11,
  read 476.0 to 594.9 ps and 118.9 ps. Missed by T5, T7, T9, T10, T11, T12
  and T13, so it stays on the pending list with T11's figure. Three causes
  add up (runs/eighth_pass.rst, runs/ninth_pass.rst):
  - each partition copy spreads 71.9 ps from its pin, which leaves 28 ps of
    the window for everything else;
  - the east copies come 31 to 37 ps after the west ones. Read on T12's
    routed database, the whole lag sits on one net, from the east foot
    buffer to the east split buffer, which the router took over 172.1 um
    through the west lane (94.7 um in the west), already so at global
    route;
  - the tile's registers come after all four copies (542.1 to 630.6 ps),
    since the tree stage balances them to the latest gated group, which
    one late leaf set 48 ps later than in T11.

  Trials on T12's placement at global route (not routed, not in the flow)
  halved the east lag with the foot buffers below the split buffers, and
  brought the tile's registers 54 ps earlier on average with a capped goal
  and late gates re-hung on earlier nets, but their spread rose to 92.5 ps
  and the lag varied between runs (12 to 37 ps); delay buffers added at
  global route overshot by 40 ps. Next: balance the lanes after detailed
  routing, and make the output stage's gated subtrees shallower.
- The views' margins assume one input slew per corner (the 90th
  percentile at the partition pins of T11). At 36 of the 1,340 partition
  pins the slew is far higher (170 to 236 ps on `rst_n`, `cfg_valid`,
  `res_credit`) and the SS setup margin falls short of the measured gap by
  up to 47.6 ps; those pins have 120 ps or more of flat slack. Flat timing
  remains the check.
- Partition budgets still come from T5 with P7. Budgets renewed from T9
  with P11 (commit d9e6d96) moved the broadcast hold budget from -9 to
  -40 ps, set by the late east copies; a clean build with them (run P13)
  read -22.7 ps of hold at FF and -4.5 ps of setup, and its ECO round's
  reroute left 222 markers, so the routed database stood and its sign-off
  failed. They were withdrawn (a877616). Flat hold of T9 and T10 with P11
  passes on those same inputs (+0.3 and +0.7 ps at FF), so the renewed
  budget is more pessimistic than the flat run it came from; why was not
  worked out. With the views' margins, flat hold passes since T12 (+7.8 ps
  at FF).
- The ECO stage's rounds of more than 2,000 edited nets route every net
  again (about 40 minutes at the tile), and a round whose reroute leaves
  more markers than it started with routes everything once more.
- The partition's Liberty views hold late delays only, so the tile alone
  reads hold on paths that leave a partition 15 to 22 ps (SS) and 7 to 9 ps
  (FF) better than flat timing; the tile's ECO stage covers that with a
  raised target on those paths, and flat timing is the check.
- Sign-off's IR run on VDDA counts the sensor at 1.00 mW: the 0.5 mW that
  the specification gives the sensor, which sign-off adds to each sensor
  instance, comes on top of the 0.5 mW leakage in the sensor's own
  Liberty. VDDA's drop (0.756%) is therefore read for twice the sensor's
  power; the power check counts 0.5 mW. The Liberty was left as built.
- Mutant survivors that no test can reach from the ports: tile 94 (a
  row-buffer flag that the input stage makes redundant), partition 95
  (reads that no output uses) and 110 (``coset_idle`` one cycle earlier,
  which the partition's contract allows).
- How the build ran. T13 and P15 are one `make signoff THREADS=4
  ROUTE_THREADS=8 SIGNOFF_CORES=8` on a fresh clone of b35dd0c with build/
  linked to an empty folder, from 03:28: 1 hour 3 minutes for the
  partition to GDS and its views, 14 for its sign-off, 1 hour 48 minutes for
  the tile to GDS, 43 for its sign-off, then 54 for the own checks and
  `make handoff` (MANIFEST from commit b35dd0c). The command ended at 08:18
  with status 2, on `own-checks` alone (flat insertion). The `--release`
  runs came from the same clone and build folder. Older runs and how each was built are in
  runs/runs.rst and their records.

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
