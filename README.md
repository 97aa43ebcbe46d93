# Ainslie-AFFT

Ainslie-AFFT is a Reed-Solomon encoder tile for a proof accelerator. It takes
rows of 1,024 coefficients of GF(2^64) on a 256-bit AXI4-Stream, converts each
row to the subspace-polynomial basis in a Taylor engine, broadcasts it to four
hardened partitions, and each partition evaluates the row on its own coset of
1,024 points with an additive FFT. The 4,096 symbols of the codeword (rate
1/4) leave on a 512-bit AXI4-Stream. Control, twiddle tables and a thermal and
voltage sensor sit behind APB on their own clock. The target is ASAP7 at
1.0 GHz at the slow corner.

![Tile after routing (run T4)](runs/afft_tile_final.png)

The picture is the routed tile of run T4 (commit 2575fbb): the four
partitions as abstracts, the sensor in its keep-out on the spine, and the
strip along the south edge with the row-buffer halves facing each other
across the row channel (west), the Taylor engine in the middle and the
intermediate SRAMs (east). The routed partition of run P6 is in
runs/afft_coset_final.png.

**Status: not signed off.** Both levels are routed to GDS with no router
marker and have been through a full `signoff run` in both modes (runs P6 and
T4, runs/second_pass.rst). The partition's run is **SIGNOFF OPEN**: 25
checks pass, and clocks and electrical (clock and data slew, one port
buffer) are open. The tile's run is **SIGNOFF OPEN**: 23 checks pass,
routing, drc, lvs, gatesim, equiv and crossings among them, and rtl, ir,
slack, clocks, electrical and levels are open: hold misses by 29.5 ps, the
static drop with the partitions' power is 3.29% against 1.5%, clock slew
reaches 223 ps, 32 ports lack a buffer, the rtl comparison finds 592
registers that differ, and the partition's own run is open. Setup is met at
every corner at each level. Flat across both levels the tile misses hold by
54.2 ps and setup by 58.0 ps on two endpoints, and the clock insertion
reaches 613.4 ps with a spread of 207.8 ps. An ECO stage that is to mend
hold and slew on the routed databases did not yet pay, so both final
databases are the routed ones. Coverage is 100% of lines and branches at
both levels.

## Targets

Figures from commit e873ca1 (flow as at 2575fbb for the tile's stages and
bf45870 for the partition's): the full sign-off runs of P6 and T4 (run again
with the pending list brought up to date), the project's own checks on them,
and CI for the bench, coverage and mutants.

| target | limit | measured | status |
|---|---|---|---|
| codeword period (bench, `out_tready` high) | at most 3,400 cycles | 3,348 | met |
| core clock at SS, setup | 1.0 GHz | partition +24.7 ps, tile +13.8 ps (each level alone); flat -58.0 ps on 2 endpoints | open: flat |
| hold | 0 ps at every corner | partition +1.1 ps; tile -29.5 ps at FF on 564 endpoints; flat -54.2 ps at SS | open |
| shift mode at SS | 100 MHz | setup met at both levels and flat; hold as above | open |
| clock insertion, port to any sink | at most 595 ps | flat 405.5 to 613.4 ps at SS | open |
| clock skew | at most 100 ps | flat 207.8 ps at SS; tile registers alone 142.9 ps; partition 84.4 ps | open |
| clock slew at TT | at most 60 ps | partition 64.0 ps on 12 pins; tile 223.2 ps on 76 pins | open |
| data slew and port buffers | 0.32 ns, a buffer at every port | partition 0.40 ns on about 100 pins, 1 port; tile 0.50 ns on 105 pins, 32 ports | open |
| router markers, DRC, LVS | none | 0 at both levels | met |
| SLVT share | at most 35% | 12 of 202,230 cells flat | met |
| static IR drop per rail | 1.5% tile, 0.5% partition | partition 0.487% (VDD); tile 3.07% (VDD), 3.29% (VSS), 0.78% (VDDA) with the partitions' power | open at the tile |
| power per same-rail bump | at most 3.5 mW | up to 10.5 mW (VDD) and 11.7 mW (VSS) with the partitions' power | open |
| butterfly read to write-back | at most 6 cycles | 6 (RTL assertion, every bench run) | met |
| broadcast, Taylor register to partition SRAM write | at most 5, equal for all four | 4 for all four (RTL assertions) | met |
| partition utilization | 48% final | 46.34% | open |
| plain channels | at most 12 um | 11.952 um | met |
| sensor keep-out | no cells, no signal shapes | 0 cells, 0 signal shapes on M1 to M7 but the corridor | met |
| scan shift, 21 chains | every chain flushes | all 21 tile chains and the partition's 4 flush on the final netlists | met |
| line and branch coverage | at least 90% | 100% and 100% at both levels | met |
| partition size | about 26,000 cells | 35,850 synthesized, 38,404 placed | recorded in runs/trial_synthesis.rst |
| tile's own size | about 16,000 plus FIFO | 38,848 synthesized, 48,614 placed | recorded |
| all levels | about 120,000 cells, 40 SRAMs | 202,230 placed standard cells, 40 SRAMs | recorded |

## What is open

- Hold, slew and port buffers at both levels. A rewritten ECO stage
  (extraction of the routed database, leaf clock buffers moved to their
  sinks, repeaters on slow nets, port buffers, hold repair, reroute) was
  tried outside make: on the tile it cut the slow data pins from 105 to 5
  and hold from -29.5 to -19.0 ps, but lost 65 ps of setup and left the
  clock slew as it was, and its second round stopped on inconsistent
  parasitics (EST-0104) on both levels (runs/second_pass.rst). The
  committed ECO stage only reroutes the router's marker nets, of which there
  are none, so both final databases are the routed ones. The tile's global
  route no longer repairs hold: on global-route parasitics that repair had
  not finished one pass after 25 minutes.
- Clock insertion and skew across the levels. The north partitions' clock
  pins are reached about 40 ps after the south ones, each partition's tree
  spreads 94 ps, and the tile's own register tree spreads 151 ps (the Taylor
  group registers earliest), so flat insertion spans 405.5 to 613.4 ps.
- The tile's rtl comparison finds 592 registers whose next state differs
  from the RTL, in the APB request and the partition configuration path,
  while the synthesized and final netlists agree. The points list shows
  that synthesis recoded ``u_apb.req_kind`` from two bits to three
  (``req_kind[2]`` exists only in the netlist) and merged Taylor sequencer
  registers across hierarchy levels, so the registers fed from them have no
  matched start state. A trial synthesis of the tile with Yosys' FSM pass
  off (``-nofsm``) keeps ``req_kind`` at two bits; the sequencer registers
  are still merged. Synthesis without FSM recoding, and the merged registers
  listed for sign-off, are the next step; the tile must then be built again.
- Partition utilization is 46.34%: with the kit's hold buffers the tree stage
  adds less area than the plain buffers that sized the outline, so the
  outline needs resizing (which moves every tile stage).
- IR drop and the bump plan. With each partition's 83.7 mW the tile draws
  380 mW, and its static drop is 3.07% on VDD and 3.29% on VSS (at the
  north-west partition) against its 1.5% share, with up to 11.7 mW through
  one bump against 3.5 mW (design review DR-2). The grid and the 21.6 um
  bump pitch were sized for 3.5 W/mm^2; the partitions draw 5.3. The grid
  over the partitions and the bump plan need rework. The tile's full
  sign-off run took no partition power (sign-off takes a block's power from
  its own run only once that run passes), so its power and IR checks were
  run again with the partitions' power stated in signoff/afft_tile.toml.
- Mutant survivors that no test can reach from the ports: tile 94 (a
  row-buffer flag that the input stage makes redundant), partition 95
  (reads that no output uses) and 110 (``coset_idle`` one cycle earlier,
  which the partition's contract allows).
- Partition port budgets are still the flat 550 ps, not refined from the
  placed tile.
- The die is 372.288 x 305.04 um instead of the plan's 360 x 298 um, because
  the partition needs more room for 48% final utilization (design review
  R3-1).
- `make signoff` has not been run end to end from a clean checkout. P6 ran
  in a build folder of its own and was then moved into build/; the tile's
  stages ran through make, with the partition's files held back from
  rebuilding (make -o), and its ECO, GDS and sign-off steps were started by
  hand as runs/second_pass.rst records. The DRC deck ran on 236 of the
  tile's 1,178 windows, as sign-off samples at this size.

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
