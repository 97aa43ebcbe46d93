P11 and T7: budget floor, leaf buffers at their flops, ECO that reroutes whole
===============================================================================

This pass takes the causes found in P8, P10 and T6 (runs/fourth_pass.rst)
into the flow and builds both levels again: partition run P11 and tile run
T7. Threads are pinned as before: 4, and 8 for detailed routing and the ECO
stage.

What changed, and why
---------------------

.. list-table::
   :header-rows: 1

   * - change
     - cause (run)
     - commit
   * - configuration inputs of the partition: outside delay floor 300 ps
       (sign-off configuration and budget generator); budgets files
       regenerated from the same T5/P7 tables
     - P8: the uniform 550 ps floor left no room for the hold delay that
       the tile's early launch asks for (-43 ps at FF), setup -21.5 ps; the
       routed tile drives those ports at most 247 ps after the partition's
       mean arrival
     - 7a827e5
   * - after the tree, a leaf buffer that drives only flops and stands more
       than 10 um from their centre moves there; parent clock nets over
       60 um get repeaters (``repair_clock_nets``)
     - T6: ``clkbuf_4_8__f_u_stream_out.g_coset[1].g_entry[9].entry_clk``
       40 um from its five flops, routed to 177 um (HPWL 55 um), 182 ps of
       clock slew at SS; P8: ``clknet_leaf_30_clk_regs`` over 104 um, 83 ps
     - 7a827e5
   * - partition leaves of 20 flops within 40 um (were 30 within 50)
     - P8: a leaf of 30 flops over 67 um read 50 ps at SS once routed
     - 7a827e5
   * - ``repair_design`` after the tree aims 30% under the slew limit and
       20% under the capacitance limit
     - P8: repair buffers with 80 and 116 loads at 0.43 ns once routed
       (limit 0.32 ns); T6: scan flops driving 40 to 90 um
     - 7a827e5
   * - ECO: no padding of moved cells; a reroute that stops on a pin
       without access point (after two retries) or leaves more markers than
       the routed database is routed again whole from its global route
     - P8, P9, T6: incremental reroutes left 57, 191 and 2,179 markers;
       P10: padding routed clean but displaced the moved cells
     - 265b4b2

Partition run P11
-----------------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - placement
     - 44.4% of the rows, setup +51.1 ps at SS
   * - tree
     - 51 of 304 leaf buffers moved to their flops' centre; 4 repeaters on
       3 parent nets; insertion 280.4 to 336.6 ps (spread 56.2 ps); 2,837
       hold buffers; setup +63.8 ps, hold +10.0 ps; 47.8% of the rows
   * - global route
     - no overflow; setup +51.6 ps, hold +9.5 ps; insertion 285.4 to
       350.3 ps; 47.9% of the rows
   * - detailed route
     - no marker
   * - ECO, routed database
     - setup +44.5 ps, hold +5.5 ps at FF alone (11 endpoints under 8 ps),
       clock slew 49.1 ps at SS (none over 60), data slew over its limit on
       one pin
   * - ECO round 1
     - 195 cells added, resized or moved (port buffers, hold, one
       repeater); one retry for a pin without access point
       (``u_twiddle.g_entry[2].value[17]/SE``); 482 nets rerouted, no
       marker; setup +42.0 ps, hold +8.0 ps at FF alone (none under
       8 ps), clock slew 48.6 ps at SS, no data slew miss. No round 2 was
       needed, and the whole reroute was not used.
   * - final
     - insertion 282.1 to 354.1 ps (spread 72.0 ps) from the clock pin at
       SS, setup +51.0 ps, hold +7.8 ps
   * - sign-off
     - setup +51.8 ps, hold +8.0 ps, power 84.14 mW; slack, clocks and
       electrical pass. The first run (commit 265b4b2) said SIGNOFF FAIL
       only because the pending list still named those three checks; the
       rows were removed and the repeated run says SIGNOFF PASS (28 checks
       pass; frozen, antenna, rebuilt, levels, faults and record not
       applicable).

Tile run T7
-----------

The tile started from T6's floorplan and grid (unchanged inputs) once P11
reached global route: its placement, tree, global and detailed routes read
the partition's views written from P11's global route
(``COSET_VIEW_SOURCE=groute``), and its ECO and final stages the views of
P11's final layout. A rebuild from a clean checkout uses the final views
throughout.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - tree
     - 103 of 1,226 leaf buffers moved; balance: 307 delay buffers in 112
       groups, 146 in 92 leaves; partition pins' and tile flops' means
       530.1 and 530.4 ps; tile registers 489.4 to 546.4 ps (spread
       56.9 ps); setup +29.4 ps, hold +10.0 ps
   * - global route
     - no overflow; tile registers 508.8 to 613.4 ps (spread 104.6 ps),
       latest ``u_stream_out.g_coset[1].g_entry[7].data_q[84]``; setup
       +25.9 ps, hold -39.6 ps (1,094.9 ps total)

The latest subtree at global route, traced stage by stage against the
placement estimate: every net on the way from the port adds a little, and
three add most of it, a single-load delay net of 43 um
(``delaynet_10_clk``, 5.5 ps at placement, 20 ps at global route), the
gate's subtree root net (fanout 8, 36 um, +12.6 ps) and the leaf net; in
all 555.9 ps at placement against 601.8 ps at global route.

Tried and dropped at global route (not committed):

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - balance the tile's groups and leaves again on global-route
       parasitics: a late unit loses delay buffers that the tree stage's
       balance put ahead of it alone, an early one gets more (24 removed,
       170 added)
     - on the incremental global route 515.9 to 592.8 ps (spread 76.9 ps);
       hold repair after it then stopped with EST-0104. With the level
       routed globally again from scratch, the same layout read 485.7 to
       616.7 ps (spread 131.0 ps): the clock nets' global routes move by
       up to 30 ps between two global routes of one placement, so a balance
       on them does not hold, and it was dropped.
   * - hold repair at global route (as the partition does)
     - 870 endpoints; after 10 minutes the repair had not finished its
       first pass (as in T4), so it was stopped. Hold is repaired in the
       ECO stage on the routed database, as before.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - detailed route (global route without repair, as in T6)
     - 2 markers after 20 iterations, 42 minutes on 8 threads
   * - routed, ECO stage's report
     - setup +31.1 ps, hold -62.6 ps at FF alone (722 endpoints under
       8 ps), clock slew up to 120.1 ps at SS on 8 register clock pins,
       36 data pins over their slew limit
   * - flat insertion at SS on the routed layout with P11 (``make
       own-insertion`` on the routed netlist and its extraction)
     - 30,868 sinks, 483.4 to 635.3 ps, spread 151.8 ps: FAIL against 595
       and 100 ps. Tile registers 491.1 to 635.3 ps; copies 0 and 2 (south)
       start at 484.9 and 483.4 ps, copies 1 and 3 (north) at 506.1 and
       503.1 ps, each spread 71.9 ps.

The register clock pins over 50 ps at SS once routed, with their leaf
(routed extraction, slow corner):

.. list-table::
   :header-rows: 1

   * - leaf net
     - flops
     - HPWL (um)
     - driver input slew (ps)
     - worst pin slew (ps)
   * - ``clknet_4_10__leaf_u_stream_out.g_coset[1].g_entry[1].entry_clk``
     - 4
     - 49.6
     - 45.6
     - 120.1
   * - ``clknet_4_14__leaf_u_stream_out.g_coset[1].g_entry[2].entry_clk``
     - 5
     - 55.1
     - 58.3
     - 110.0
   * - ``clknet_4_10__leaf_u_stream_out.g_coset[1].g_entry[6].entry_clk``
     - 4
     - 53.9
     - 46.6
     - 66.9
   * - ``clknet_4_15__leaf_u_stream_out.g_coset[1].g_entry[1].entry_clk``
     - 7
     - 54.3
     - 54.0
     - 50.1
   * - ``clknet_leaf_9_u_taylor.u_group.g_register[1].term_clk``
     - 16
     - 72.6
     - 12.9
     - 77.5
   * - three more Taylor group leaves of 16 flops
     - 16
     - 75.0 to 79.7
     - 12.1 to 13.3
     - 50.1 to 50.8

Each leaf's flops lie about 50 to 80 um apart, so moving the buffer to
their centre (103 leaves moved at the tree stage) leaves half that on
either side; the tree builder's leaf diameter of 25 um does not hold under
these gates.

ECO stage. Round 1 edits 2,917 cells on 5,593 nets (5,636 with those
around the 2 markers): hold repair at -62.6 ps
on 722 endpoints, 36 slew repairs and port buffers. The first attempt
rerouted incrementally; it stopped on a scan pin without access point
(``u_stream_out.g_coset[1].port_data_q[24]/SE``), retried, and still held
2,578 markers after 25 minutes, and the whole route that followed stopped
at once (STA-0562: the router's flags were read by ``tee``). With both
mended (commit d60b0b8) a round over 2,000 nets routes every net again at
once; the stage was run again that way (commit d60b0b8):

.. list-table::
   :header-rows: 1

   * - step
     - figures
   * - round 1, whole route
     - 50,282 nets routed again, 2 markers (as after detailed routing), 37
       minutes; setup +11.0 ps (test inputs free), hold +0.4 ps at FF
       alone with 44 endpoints under the 8 ps target, clock slew 115.9 ps
       at SS on 8 pins, data slew over its limit on 21 pins
   * - round 2, hold only
     - 87 cells on 719 nets; the incremental reroute left 4 markers against
       2, so the whole route began again. It was stopped by hand for time,
       and round 1's database stands (eco_report.txt says so).
   * - final (func as written)
     - setup -13.5 ps at SS (``out_tready`` to the enable of
       ``u_stream_out.g_coset[3].u_spare_gate``: 500 ps outside delay, an
       AO21x1 and a NOR2x2 at 120 ps of slew, 82 ps of gating setup), hold
       +0.4 ps; tile registers 500.4 to 641.5 ps

Own checks on P11 and T7's final layouts and netlists: SLVT 0.1% flat (110
of 208,279 cells), keep-out, floorplan and utilization (47.95%), scan shift
through every chain at both levels, and the four-state reset simulation
pass.

Sign-off of T7 (commit 321e188; the pending rows for routing and LVS were
added while it ran, so it reports them as failed rather than open): SIGNOFF
FAIL, 24 checks pass. Setup -13.8 ps at SS in func (the ``out_tready``
path above, 3 endpoints), hold +0.4 ps, clock slew 110.6 ps at TT on 7
register clock pins of the output FIFO, port skew 22.0 ps (passes), data
slew 0.3267 ns at FF on 21 pins, routing and LVS: one M6 short between
``res_data[30]`` and VDD at (155.77, 95.89) um, where the tile's wire ends on
``u_coset0``'s pin beside the partition's VDD shape (the router's two
markers). DRC, IR (0.945% VDD, 0.944% VSS, 0.756% VDDA by ``make own-ir``),
bench, equivalence, gate simulation, mutants, crossings and goals pass.
Power 383.7 mW.

Flat across both levels from the two sign-off extractions (``make
own-flat-timing own-insertion``): func at SS setup -19.4 ps on 8 endpoints
(the ``out_tready`` paths) and hold -9.3 ps on 43 endpoints (``u_coset2``'s
result registers into ``u_stream_out.g_coset[2].arrive_data``), shift at SS
hold -9.3 ps, FF passes in both modes (hold +0.4 ps). Insertion at SS 481.7
to 635.1 ps, skew 153.4 ps.

``signoff run --release`` on the partition (P11): SIGNOFF PASS, 29 checks.
It was not run on the tile, whose misses stay listed.

Pictures and excerpts: runs/afft_coset_final.png (P11, finished),
runs/afft_tile_t7_final.png (T7, finished); the worst setup path of T7's
sign-off, the flat timing and insertion summaries, the worst flat hold path,
IR per rail and T7's clock slew and short are in runs/fifth_pass_excerpts.txt.
P8's routed partition and T5's finished tile, which those two pictures
replaced, are kept as runs/afft_coset_p8_final.png and
runs/afft_tile_t5_final.png.
