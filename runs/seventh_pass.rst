T10, P13 and T11: the keep-out's edges, budgets from the routed tile, a clean build
====================================================================================

This pass takes T9b's last miss (runs/sixth_pass.rst) to its cause and signs
off the tile: run T10 runs the ECO stage of commit a48a897 on T9's routed
database with partition P11. It also renews the partition's port budgets
from the routed tile (run P13, a clean build, which failed and was
withdrawn), and builds the committed flow from a clean checkout into an
empty build folder (run T11). Threads are pinned as before: 4, and 8 for detailed routing
and the ECO stage.

What changed, and why
---------------------

.. list-table::
   :header-rows: 1

   * - change
     - cause (run)
     - commit
   * - strips of routing obstruction 0.128 um wide along the sensor
       keep-out's outer edges: on M3, M5 and M7 (vertical) beside its west
       and east edges, on M4 and M6 (horizontal) beside its south and north
       edges (not across the corridor's mouth); made in the grid stage, and
       added by the ECO stage to a database routed without them, whose
       nets on them are routed again
     - T9's route left one marker, and T9b's round 1 one and round 2 three,
       all Metal Spacing on M6 at the keep-out obstruction's east edge
       (x 203.952 um), on ``net5973``: a V6 via on the first free M7 track
       (x 204.048 um) landed an M6 pad 0.062 um from the obstruction, which
       the router counts as wide metal (0.072 um needed). A via's landing
       pad runs along its layer, so the vertical layers are kept further
       out beside vertical edges and the horizontal layers beside horizontal
       ones; M1 and M2 get none, since the cells beside the keep-out reach
       their pins there. The keep-out itself is unchanged.
     - a48a897
   * - partition port budgets generated from the routed tile (T9 with P11,
       ``make partition-budgets``), then withdrawn
     - the budgets were still those of T5 with P7. The new ones moved the
       broadcast hold budget from -9 to -40 ps (``bc_data[161]`` of
       ``u_coset1``, an east copy, whose clock pin arrives 34 to 50 ps
       after the west copies'), scan_in setup from 627 to 644 ps and
       scan_out from 633 to 616 ps. Run P13 (below) could not close
       against them, so they were reverted.
     - d9e6d96, reverted in a877616

Run T10: T9's routed database with the keep-out strips
------------------------------------------------------

T10 copies T9's build folder (P11 and T9's views, grid, placement, tree and
routes) and runs the ECO stage of commit a48a897 on T9's routed database,
then the final stage and GDS. Its ECO stage has T9b's split rule
(4d7595d) and the keep-out strips.

.. list-table::
   :header-rows: 1

   * - step
     - figures
   * - routed (T9), as the ECO stage reads it
     - setup +27.7 ps at SS alone; hold -39.2 ps at FF alone (793
       endpoints under target), -21.8 ps at SS alone (324); clock slew up
       to 84.7 ps at SS on 5 pins; 128 data pins over their slew limit;
       1 router marker (``net5973`` at the keep-out's east edge)
   * - round 1
     - far sinks moved on 2 leaves, both Taylor group leaves split in two
       (13 and 14 flops); 147 and 42 loads split into 16 and 4 buffered
       groups; 16 strips added along the keep-out's edges, 30 nets ran
       there; 2,972 cells on 5,968 nets, so every net (49,875) was routed
       again: 0 markers. Setup -1.0 ps at SS alone, hold +2.2 ps at FF
       alone (111 under target) and +2.5 ps at SS alone (244), clock slew
       56.2 ps at SS with no pin over 60 ps, no data pin over its limit
   * - round 2
     - 335 hold buffers on 308 endpoints, setup margin raised by 20.1 ps;
       646 cells on 1,266 nets, rerouted incrementally: 0 markers. Setup
       +12.2 ps at SS alone, hold +7.4 ps at FF alone and +13.1 ps at SS
       alone, clock slew 56.1 ps at SS, no data pin over its limit
   * - final
     - setup +11.9 ps, hold +7.4 ps; tile registers 513.4 to 613.2 ps at
       SS (spread 99.9 ps), latest ``u_taylor.u_stream.group_word[117]``
   * - sign-off (started at commit d9e6d96, with the stale
       ``afft_tile:clocks`` row already taken off the pending list in the
       working tree, as c293c36 later committed it; the tile's checks read
       none of the partition budgets that d9e6d96 and a877616 changed)
     - **SIGNOFF PASS**, 29 checks passed, none open. Setup +12.2 ps at SS
       (``out_tready`` into a spare clock gate's enable), hold +7.4 ps at
       FF, clock slew 52.3 ps at TT with no pin over 60 ps, port skew
       21.2 ps (``clk``, SS), data slew worst 0.314 ns at SS, 0 routing
       violations, LVS and DRC clean, IR drop 0.945% VDD, 0.944% VSS,
       0.756% VDDA, power 383.8 mW, cell area 9,191.5 um2. Recorded in
       runs/signoff.csv (``--record``), later replaced by T11's.
   * - ``signoff run --release`` (same layout, started at commit a877616
       with the pending list and runs/signoff.csv as c293c36 committed
       them)
     - **SIGNOFF PASS**, 30 checks passed, ``record`` among them
   * - flat timing, T10 with P11 (``make own-flat-timing``)
     - FLAT TIMING FAIL by 1.7 ps on one endpoint: func at SS setup
       -1.7 ps, ``scan_in[13]`` into ``u_coset2``'s scan chain
       (``u_coset2/u_twiddle.g_entry[3].value[11]``, pin SI); the next
       path has +18.4 ps. Func at SS hold +9.4 ps, at FF setup +201.4 ps
       and hold +0.7 ps; shift at SS setup +383.1 ps and hold +9.4 ps, at
       FF hold +0.7 ps.
   * - flat insertion (``make own-insertion``)
     - FAIL: 468.0 to 604.4 ps at SS, skew 136.4 ps (limits 595 and
       100 ps). Tile registers 504.5 to 604.4 ps (spread 99.9 ps); copies 0
       and 2 (west) from 468.0 and 469.4 ps, copies 1 and 3 (east) from
       519.3 and 506.4 ps, each spread 71.9 ps.
   * - own checks
     - SLVT share, keep-out (0 cells, 0 signal shapes outside the
       corridor), floorplan, pins, utilization 47.95%, IR per rail and scan
       shift through every chain pass (``make own-layout``,
       ``make own-scan_shift``)

The path that misses flat reads +28.0 ps in the tile's sign-off, at the
partition pin ``u_coset2/scan_in[0]`` (T9: +35.1 ps there and +5.3 ps flat,
where it was the worst flat path too). The gap was then measured on T10 with
P11 at every input pin of the four copies, in func mode, with OpenSTA
sessions that load each side as sign-off and ``make own-flat-timing`` do
(scripts kept in the build area, not committed). Flat minus tile alone:

.. list-table::
   :header-rows: 1

   * - corner
     - pins
     - gap, worst to best (ps)
     - median (ps)
     - derate share (ps)
   * - SS
     - 1,340
     - -100.0 to -18.0
     - -37.7
     - -35.8 to -16.5 (median -26.4)
   * - FF
     - 1,340
     - -75.0 to -15.5
     - -22.2
     - -19.1 to -10.5 (median -14.7)

No pin reads better flat. Two things in the partition's Liberty views cause
it. OpenSTA's model writer sets the SDC's derates aside while it
characterises: a view written after ``unset_timing_derate`` is byte-identical
to P11's, and every setup arc equals the nominal margin (data delay minus
clock delay plus setup time) within 0.01 ps on all 335 pins. And the views
are written without driving cells, so every arc assumes 0 ps input slew,
where the tile gives 25 to 236 ps at SS; the remainder after the derate
grows with that slew (correlation -0.91), worst on ``rst_n``, ``cfg_valid``
and ``res_credit``. On the path that misses, the 29.7 ps split into 25.5 ps
of derate, 13.2 ps of input slew into the partition's 181 ps hold buffer and
its boundary net, less 2.5 ps of clock slew at the copy's pin and 6.7 ps
from the port budget's reference register (the tile alone and flat pick
different registers near the mean clock arrival). Re-timing ``u_coset2``
alone with the derates and flat's input slews predicts the gap within
-1.2 to +3.2 ps on all 258 broadcast pins. Hold and the paths out of a copy
were not measured this way.

Flat timing stays the check that covers this: every other partition input
passes flat, the next at +21.2 ps (``u_coset3/scan_in[0]``). The tile's
views for chip integration are written the same way, which
doc/integration.rst now states. A tile ECO that judges the paths into and
out of the partitions flat, with the partitions' netlists and parasitics,
would close the gap at its cause; it was not run in this pass.

Run P13: a clean build with the renewed budgets (failed)
--------------------------------------------------------

P13 is the partition of a clean checkout of commit d9e6d96 built into an
empty folder. The budgets changed the partition's SDC, so its synthesis ran
again and its netlist differs from P11's.

.. list-table::
   :header-rows: 1

   * - step
     - figures
   * - routed
     - 0 markers; setup -4.5 ps at SS alone (``bc_data[137]``), hold
       -22.7 ps at FF alone on 67 endpoints, almost all broadcast inputs
       (``bc_data[97]`` to ``bc_data_q[97]``); 30 data pins over their slew
       limit
   * - ECO round 1
     - 186 hold buffers, 2 loads split, 656 cells on 1,318 nets. The
       incremental reroute left 222 markers (Short, eolKeepOut and spacing
       on M2 to M5), the same 222 from the first to the 40th iteration;
       every net routed again left 222 too, so the stage kept the routed
       database. The marker report was overwritten when the routed
       database stood, so where they lay was not read.
   * - sign-off (of that routed database)
     - SIGNOFF FAIL on slack (setup -4.5 ps at SS, hold -22.7 ps at FF on
       7 broadcast inputs) and electrical (16 pins over 0.32 ns at SS, 24
       at FF); record fails against P11's figures.

The broadcast hold budget is set by the east copies, whose clock pins arrive
34 to 50 ps after the west ones: counted from ``u_coset1``'s mean register
clock arrival, its earliest broadcast bit (``bc_data[161]``) arrives 39.5 ps
before the edge. Yet flat timing of T9 with P11, whose partition closed
against the old budget of -9 ps, reads hold +0.3 ps at FF on that copy's
broadcast registers (``u_coset1/bc_data_q``), so the renewed budget is more
pessimistic than the flat run that it came from. Why (the budget's
reference, the copy's mean register arrival, against the arrival at the
capturing flops, or the corner that each side was read at) was not worked
out in this pass. The budgets go back to those of T5 with P7 (commit
a877616), under which P11 signs off and flat timing passes.

Run T11: the clean build
------------------------

A clean checkout of commit a877616 was built into an empty folder with the
stages of ``make signoff``, one make at a time in the folder: both levels to
GDS (``make -j2``), the partition's sign-off (the command that ``make
signoff-afft_coset`` runs) beside the tile's build, then ``make
signoff-afft_tile`` (8 cores), ``make own-checks`` and ``make handoff``. Its
partition is P11 again: the final database has the same sha256 as P11's,
the views are identical, and its sign-off says SIGNOFF PASS (setup
+51.8 ps, hold +8.0 ps). Both levels took 2 hours 21 minutes to GDS (the
partition 46 minutes, the tile's detailed route 25 and its ECO stage 46).

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - grid
     - M7 obstructed over the partitions; 16 strips along the keep-out's
       edges
   * - tree
     - each partition clock pin at 208.5 to 209.7 ps; balance 300 delay
       buffers in 111 groups and 139 in 88 leaves; tile registers 497.4 to
       545.3 ps (spread 47.8 ps); setup +19.1 ps, hold +10.0 ps
   * - global route
     - tile registers 510.9 to 587.4 ps (spread 76.5 ps); setup +10.7 ps,
       hold -13.8 ps (repaired in the ECO stage)
   * - detailed route
     - 0 markers
   * - ECO round 1
     - routed: setup +26.2 ps at SS alone, hold -18.9 ps at FF alone (664
       under target), clock slew 57.5 ps at SS with no pin over 60 ps, 12
       data pins over their limit. 1,940 cells on 3,690 nets, so every net
       was routed again: 0 markers. Hold -1.0 ps at FF alone, 1 data pin
       over its limit
   * - ECO round 2
     - 101 hold buffers, 1 repeater; 153 cells on 1,745 nets, rerouted
       incrementally: 0 markers. Setup +24.1 ps at SS alone, hold +7.4 ps
       at FF alone, clock slew 54.4 ps at SS, no data pin over its limit
   * - final
     - tile registers 491.0 to 580.2 ps at SS (spread 89.2 ps)
   * - sign-off from the clean checkout (a877616)
     - SIGNOFF FAIL on two bookkeeping items only: the pending list of
       a877616 still named ``afft_tile:clocks``, which passes ("nothing
       fails under the pending row"), and ``record`` compared setup with
       T7's figure in that commit's runs/signoff.csv. Every check of the
       layout passes: setup +24.1 ps at SS, hold +7.4 ps at FF, clock slew
       47.8 ps at TT, port skew 17.4 ps, 0 routing violations, DRC and LVS
       clean, IR drop 0.945% VDD, 0.944% VSS, 0.756% VDDA, power 383.7 mW,
       cell area 9,161.5 um2.
   * - sign-off of the same layout from commit 434b670 (whose flow files
       equal a877616's; pending list and runs/signoff.csv as T10 left them)
     - **SIGNOFF PASS**, 29 checks passed, none open; figures recorded in
       runs/signoff.csv (``--record``), which now holds T11's
   * - flat timing, T11 with P11
     - FLAT TIMING FAIL: func at SS setup -13.2 ps on the same path as
       T10 (``scan_in[13]`` into ``u_coset2``'s scan chain); at FF hold
       -4.4 ps on 21 endpoints, paths from the tile's configuration and
       broadcast registers into ``u_coset1`` and ``u_coset3`` (the east
       copies); shift the same at FF. Setup at FF +192.3 ps, hold at SS
       +12.2 ps, shift setup at SS +405.7 ps.
   * - flat insertion
     - 476.0 to 594.9 ps at SS: insertion within 595 ps for the first
       time, skew 118.9 ps against 100 ps. Tile registers 482.0 to
       571.2 ps (spread 89.2 ps); copies 0 and 2 (west) from 478.6 and
       476.0 ps, copies 1 and 3 (east) from 523.0 and 507.8 ps, each
       spread 71.9 ps.
   * - own checks
     - four-state reset simulation, scan shift through every chain, SLVT
       share (0.1% flat), keep-out, floorplan, pins, utilization 47.95% and
       IR per rail pass; ``make handoff`` finished
       (``build/handoff/MANIFEST``)

T11 shows that the committed flow rebuilds both levels from a clean
checkout to layouts that pass every sign-off check, and that the stages run
in about 2.5 hours plus sign-off. The flat misses are those that the views
hide (see above): the hold misses at FF are on paths into the east copies'
inputs, where the views leave out the derates as they do for setup; their
size was not measured per pin for hold.

Pictures and excerpts: runs/afft_tile_final.png is now T10's finished tile
(T9's is kept as runs/afft_tile_t9_final.png), and T11's is
runs/afft_tile_t11_final.png; T10's verdict, clock slew,
port skew, IR per rail, worst setup path, ECO summary, flat timing with the
path that misses and the same path at the tile's sign-off, flat insertion,
P13's ECO summary and sign-off failures, and T11's sign-off verdicts, ECO
summary, flat timing and insertion are in runs/seventh_pass_excerpts.txt.
