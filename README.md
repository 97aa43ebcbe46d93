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
tile of run T10, which signs off too, is in runs/afft_tile_final.png, and
that of the clean build T11 in runs/afft_tile_t11_final.png; T9's
in runs/afft_tile_t9_final.png, T8's and T9b's in
runs/afft_tile_t8_final.png and runs/afft_tile_t9b_final.png, T7's in
runs/afft_tile_t7_final.png, the routed tile of run T6 in
runs/afft_tile_route.png, P8's routed partition in
runs/afft_coset_p8_final.png and T5's finished tile in
runs/afft_tile_t5_final.png.

**Status: both levels say SIGNOFF PASS, but the design is not signed off
as a whole**, because two project checks across both levels miss: flat
clock skew, and flat timing on paths into the partitions.

- Partition: run P11 says **SIGNOFF PASS** (setup +51.8 ps, hold +8.0 ps,
  clock slew 41.3 ps at TT, port skew 22.0 ps, IR drop 0.487%, DRC and LVS
  clean), and `signoff run --release` passes on it. A clean build of commit
  a877616 gives the same final database (sha256) and the same views.
- Tile, run T10 (T9's grid, placement, tree and routes; its ECO stage at
  commit a48a897; with P11): **SIGNOFF PASS** with nothing open (setup
  +12.2 ps at SS, hold +7.4 ps at FF, clock slew 52.3 ps at TT, port skew
  21.2 ps, no router marker, DRC and LVS clean, IR drop 0.945% VDD, 0.944%
  VSS, 0.756% VDDA), and `signoff run --release` passes on it too.
- Tile, run T11, the clean build: a clean checkout of a877616, built into
  an empty folder with the stages of `make signoff` (2 hours 21 minutes to
  GDS for both levels). Every check of its layout passes sign-off (setup
  +24.1 ps, hold +7.4 ps, clock slew 47.8 ps, port skew 17.4 ps, IR as
  T10's); the run at a877616 itself said SIGNOFF FAIL only on that commit's
  stale pending row and recorded figures, which later commits renew
  (signed off again from commit 434b670, whose flow files equal a877616's:
  **SIGNOFF PASS**, figures recorded in runs/signoff.csv).
- Flat across both levels: timing misses on paths into the partitions
  (T10: setup -1.7 ps at SS on one path; T11: setup -13.2 ps on that path
  and hold -4.4 ps at FF on 21 paths into the east copies). The
  partition's Liberty views leave out the SDC's derates and the input
  slew, so the tile alone reads these paths 18 to 100 ps better than flat
  (measured on T10). Clock insertion is within 595 ps for the first time
  in T11 (476.0 to 594.9 ps at SS), but skew is 118.9 ps against 100 ps,
  and stays on signoff/pending after three earlier attempts.
- The partition's port budgets are those of T5 with P7: budgets renewed
  from the routed tile (run P13) could not be closed and were withdrawn.

What changed in this pass and why is in runs/seventh_pass.rst. The targets
table below gives T10's figures (ECO stage at a48a897) and P11's
(7a827e5/265b4b2), with T11's where they differ in kind. CI (`make test` on
a fresh clone with an empty HOME) passed at commits 222e72c and 80a93d6,
in 12 minutes each; the commits after 80a93d6 change only this README and
the run record.

## Targets

Figures of the sign-off runs of P11 and T10 and of the project's own
checks on their final layouts (flat timing and insertion from the two
sign-off extractions), with T11's where noted; runs/signoff.csv holds P11's
and T11's.

| target | limit | measured | status |
|---|---|---|---|
| codeword period (bench, `out_tready` high) | at most 3,400 cycles | 3,348 (P11 and T10 sign-off benches) | met |
| core clock at SS, setup | 1.0 GHz | partition +51.8 ps (P11 sign-off); tile +12.2 ps, `out_tready` to a spare clock gate (T10 sign-off); flat -1.7 ps on one path, `scan_in[13]` into `u_coset2`'s scan chain in func mode (T10 with P11; T9 +5.3 ps, T11 -13.2 ps on the same path) | met at each level; missed flat |
| hold | 0 ps at every corner | partition +8.0 ps at FF (P11 sign-off); tile +7.4 ps at FF (T10 and T11 sign-off); flat +9.4 ps at SS and +0.7 ps at FF (T10 with P11), -4.4 ps at FF on 21 paths into the east copies (T11 with P11) | met in T10, missed flat in T11 |
| shift mode at SS | 100 MHz | partition setup +3.37 ns (P11); tile setup +383.2 ps and hold +13.1 ps at SS (T10 sign-off); flat setup +383.1 ps, hold +9.4 ps (T10 with P11) | met |
| clock insertion, port to any sink | at most 595 ps | flat at SS, T11 with P11: 476.0 to 594.9 ps (T10: 468.0 to 604.4 ps, latest `u_taylor.u_stream.group_word[117]`) | met in T11, missed in T10 |
| clock skew | at most 100 ps | flat 118.9 ps (T11 with P11; T10 136.4 ps, T9 135.2 ps); tile registers 89.2 ps (T11); each partition copy 71.9 ps; east copies' sinks 29 to 47 ps after the west ones | open |
| clock slew at TT | at most 60 ps | partition 41.3 ps (P11 sign-off); tile 52.3 ps (T10 sign-off; T9 70.5 ps) | met |
| port skew | at most 50 ps | partition 22.0 ps (P11 sign-off); tile 21.2 ps (T10 sign-off) | met |
| data slew and port buffers | 0.32 ns, a buffer at every port | partition met (P11 sign-off); tile worst 0.314 ns at SS, port buffers met (T10 sign-off) | met |
| router markers, DRC, LVS | none | P11 and T10: 0 markers, DRC and LVS pass | met |
| SLVT share | at most 35% | 111 of 208,616 cells flat, 0.1% (P11 and T10, own check) | met |
| static IR drop per rail | 1.5% tile, 0.5% partition | partition 0.487% (P11 sign-off, 3.41 mV); tile 0.945% VDD, 0.944% VSS, 0.756% VDDA (T10 sign-off ir passes; per rail from `make own-ir`) | met |
| partition utilization | 48% final (47.5% to 48.5%) | 47.95% of the rows (P11 final layout, own check) | met |
| outline goals | partition at most 15,650 um2, die at most 112,600 um2 | 15,490.6 um2 (P11 sign-off goals pass); die 371.904 x 300.768 um, 111,857 um2 (T10 sign-off goals pass) | met |
| butterfly read to write-back | at most 6 cycles | 6 (RTL assertion, every bench run) | met |
| broadcast, Taylor register to partition SRAM write | at most 5, equal for all four | 4 for all four (RTL assertions) | met |
| plain channels | at most 12 um | 12.000 um (T10, own check) | met |
| sensor keep-out | no cells, no signal shapes | 0 cells, no signal shapes but the corridor to the sensor's own pins (T10, own check) | met |
| scan shift, 21 chains | every chain flushes | all flush on the T10 and P11 netlists | met |
| line and branch coverage | at least 90% | 100% and 100% (P11 sign-off) | met |
| partition size | about 26,000 cells | 35,850 synthesized, 38,567 placed (P11) | recorded |
| tile's own size | about 16,000 plus FIFO | 38,836 synthesized | recorded |
| all levels | about 120,000 cells, 40 SRAMs | 167,202 cells over all levels, as the T11 sign-off counts them (its all_levels_cells figure); 208,145 placed cells flat with the four copies, taps included (T11 SLVT check); 40 SRAMs | recorded |

Power per bump is not a limit (design review F-3); the IR script reports it
beside the drop.

## Sensor

The thermal and voltage sensor is a black box in the tile's GDS. Its
targets, each from T10 with P11 (flat figures from the hand-off's sensor
reports, in both modes):

| target | measured | run |
|---|---|---|
| no cells and no signal shapes in the keep-out | 0 cells; no signal shape on M1 to M7 but the sensor's own nets in their corridor | T10, `make own-layout` |
| request inputs: 250 ps setup, 50 ps hold on `pclk` (sensor Liberty) | setup slack +4,417.7 ps at SS, hold slack +10.8 ps at FF, in `func` and `shift` | T10 with P11, `make own-flat-timing` |
| outputs: 1.2 ns from `pclk` (sensor Liberty) | into the APB result registers, setup slack +3,231.8 ps at SS, hold slack +1,184.4 ps at FF, in both modes | T10 with P11, `make own-flat-timing` |
| VDDA connected, LVS clean | sign-off grid finds VDDA fed and connected; LVS passes | T10 sign-off |
| VDDA static IR drop, at most 1.5% | 0.756% (5.29 mV at the sensor) | T10 sign-off |

## What is open

- Flat timing: T10 with P11 misses setup by 1.7 ps at SS in the func mode
  on one path, from the port `scan_in[13]` into `u_coset2`'s scan chain
  (`u_twiddle.g_entry[3].value[11]`, pin SI); T11 misses the same path by
  13.2 ps, and hold at FF by up to 4.4 ps on 21 paths from the tile's
  configuration and broadcast registers into `u_coset1` and `u_coset3`.
  The tile's sign-off reads the T10 path +28.0 ps at the partition's pin.
  The gap is in the partition's Liberty views: the model writer sets the
  SDC's 5% derates aside while it characterises, and the views assume
  0 ps input slew. Measured on T10 with P11, the tile alone reads setup at
  every one of the 1,340 partition input pins 18.0 to 100.0 ps better at
  SS than flat (median 37.7 ps; 15.5 to 75.0 ps at FF); on the T10 path
  25.5 ps is the derate and 13.2 ps the input slew
  (runs/seventh_pass.rst). Hold through the views was not measured per
  pin. Next: have the tile's ECO stage judge the paths into and out of the
  partitions flat, with the partitions' netlists and parasitics, instead
  of through the views.
- Flat clock skew (T11 with P11): 118.9 ps at SS against 100 ps, with
  insertion 476.0 to 594.9 ps now within 595 ps. The tile's registers
  spread 89.2 ps once routed (47.8 ps at the tree stage) and each partition
  copy 71.9 ps from its pin; the east copies' sinks come 29 to 47 ps after
  the west ones. Missed by T5, T7 and T9, each a different approach (the
  matched trunk and one target latency, then leaf buffers at their flops'
  centre, then far flops moved to nearer leaves), and by T10 (136.4 ps)
  and T11, so it stays on the pending list with T11's figure. Next would
  be a tile tree balanced on the routed layout rather than the placement
  estimate, and the two trunk lanes matched once routed.
- Partition budgets still come from T5 with P7. Budgets renewed from T9
  with P11 (commit d9e6d96) moved the broadcast hold budget from -9 to
  -40 ps, set by the late east copies; a clean build with them (run P13)
  read -22.7 ps of hold at FF and -4.5 ps of setup, and its ECO round's
  reroute left 222 markers, so the routed database stood and its sign-off
  failed. They were withdrawn (a877616). Flat hold of T9 and T10 with P11
  passes on those same inputs (+0.3 and +0.7 ps at FF), so the renewed
  budget is more pessimistic than the flat run it came from; why was not
  worked out. In T11, whose tile differs, flat hold misses by up to
  4.4 ps at FF on 21 paths into the east copies, 13 from broadcast and 8
  from configuration registers (see flat timing above).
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
- How the build ran. T10 copied T9's build folder and ran only the ECO
  stage of commit a48a897 on T9's routed database, then the final stage
  and GDS; T9's grid, placement, tree and routes ran at commits b8112f3
  and 0dbb224 with P11's views as written then, and T10's ECO stage and
  sign-off read P11's views rewritten without the output load (8f4c22e).
  T10's sign-off ran from the main checkout, started at commit d9e6d96
  with the stale pending row already removed in the working tree (committed
  in c293c36), and its release run at a877616 with the pending list and
  runs/signoff.csv as c293c36 committed them; the tile's checks read none
  of the partition budgets that those two commits change. build/ was
  linked to T10's folder, with the partition's P11 sign-off beside it. T9 started from
  T7's synthesis and T8 from T7's routes, each in a folder of its own.
  P13 is a clean checkout of d9e6d96 built into an empty folder; its tile
  build stopped at once because a second make in the same folder raced it
  on a stamp file, and it was not restarted. T11 is a clean checkout of
  a877616 built into an empty folder by the stages of `make signoff` run
  one after another (`make -j2` of both levels' GDS, the partition's
  sign-off command beside the tile's build, `make signoff-afft_tile` on 8
  cores, `make own-checks`, `make handoff`), not by the `make signoff`
  target itself; its layout was signed off again from a checkout of
  434b670, whose flow files equal a877616's.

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
