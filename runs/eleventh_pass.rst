P17 and T15: the release 1.1 build
===================================

Release 1.1 is one ``make signoff THREADS=4 ROUTE_THREADS=8
SIGNOFF_CORES=8`` on a fresh clone of commit f1ea300 with build/ linked to an
empty folder, started at 20:36. It built the partition (P17) and the tile
(T15) with the clock plan of the specification (Clock tree) and the flow of
runs/tenth_pass.rst with its later mends (db8408e and after), signed off
each level, ran the project's own checks and collected the hand-off.

The partition's first sign-off failed ``record`` alone (setup moved from the
recorded +51.8 ps to +29.6 ps). At 21:52, while the tile was being built,
the clone was moved to commit 2d21089, which carries P17's renewed record
and, before it, d23d526 (the MANIFEST's note on hold across the boundary)
and 6580169 (the budget generator and its check). None of them is an input
of any stage (the stamps hash each stage's inputs, and none changed), so a
clean build of 2d21089 repeats this one. The hand-off's MANIFEST names
2d21089.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - check
     - verdict
   * - ``afft_coset`` sign-off, in ``make signoff``
     - FAIL on ``record`` alone (setup +29.6 ps, recorded +51.8 ps)
   * - ``afft_coset`` sign-off with ``--record`` (same layout)
     - **SIGNOFF PASS**, 28 checks
   * - ``afft_coset`` sign-off with ``--release``
     - **SIGNOFF PASS**, 29 checks
   * - ``afft_tile`` sign-off, in ``make signoff``
     - **FAIL** on ``electrical`` alone: 6 pins of one net over the 320 ps
       data slew limit at SS (worst ``place6547/A``, 340.9 ps), in both
       modes; 29 checks pass, ``levels`` and ``record`` among them
   * - ``afft_tile`` sign-off with ``--release``
     - not run: the level fails its sign-off
   * - flat timing (own check)
     - **FAIL**: hold at SS -0.1 ps on one path, from
       ``u_coset0/u_drain.result_data[105]`` to
       ``u_stream_out.g_coset[0].arrive_data[105]``, in ``func`` and
       ``shift``. Setup +7.7 ps at SS and +210.9 ps at FF, hold +5.2 ps at
       FF, shift setup +467.4 ps at SS
   * - flat insertion and skew (own check)
     - **pass**: 470.7 to 568.0 ps at SS, skew 97.2 ps, against 595 and
       100 ps; 80.3 ps at TT and 75.6 ps at FF
   * - four-state, scan shift (21 chains flush), SLVT (0.2% flat), sensor
       keep-out, floorplan and partition utilization (48.44%), IR per rail
       and both levels together, pin map
     - pass

The own checks and the hand-off ran from 00:44 to 01:23. The command
ended at 01:23 with status 2, on ``signoff-afft_tile`` and ``own-checks``
(flat timing); ``make handoff`` ran and wrote 77 files.

Times: partition to GDS and its views 1 hour (20:36 to 21:36), its sign-off
15 minutes, the tile to GDS 2 hours 20 minutes (21:46 to 00:06, of which the
ECO stage 74 minutes), its views and sign-off until 00:44.

The partition, P17
------------------

.. list-table:: P17 insertion from the clock pin at SS, by stage (stage reports)
   :header-rows: 1

   * - stage
     - min (ps)
     - max (ps)
     - spread (ps)
   * - tree
     - 300.9
     - 330.5
     - 29.6
   * - global route
     - 312.2
     - 365.8
     - 53.5
   * - final (after the ECO stage's trim)
     - 314.1
     - 347.5
     - 33.4

The partition's own spread is within the plan's 40 ps at SS (P15: 71.9 ps;
P16: 15.6 ps, built with the smaller goal that gave 48.80% utilization).
Trial b of runs/tenth_pass.rst predicted 33.3 ps and 48.44% for these
settings, and P17 reads 33.4 ps and 48.44%. The ECO stage's two rounds
listed 812 and 164 nets and both routed incrementally (24 minutes).
Sign-off: setup +29.6 ps at SS, hold +8.3 ps at FF, clock slew 35.1 ps at
TT, port skew 18.4 ps, IR drop 0.487% VDD and 0.463% VSS of 0.70 V, DRC
and LVS clean, utilization 48.44% (own check).

The tile, T15
-------------

.. list-table:: T15 tile registers and SRAMs at SS, by stage (stage reports)
   :header-rows: 1

   * - stage
     - min (ps)
     - max (ps)
     - spread (ps)
   * - tree
     - 478.5
     - 524.9
     - 46.4
   * - global route
     - 494.1
     - 577.5
     - 83.5
   * - routed, leaf means read by the ECO stage
     - 486.7
     - 579.7
     - 93.0
   * - final
     - 476.7
     - 573.9
     - 97.2

The four partition clock pins arrived within 2.1 ps of each other once
routed and 2.7 ps after the ECO stage (trunk check, limit 10 ps); each trunk
net kept the double-spacing rule and its lane (route_trunk.txt: the split
buffers' nets to the north and south copies' pin buffers, 128.7 um west and
119.7 um east, mostly on M5).

The tile's registers set the flat window. At SS the four copies' sinks lie
within 492.3 to 528.4 ps and the tile's own within 470.7 to 568.0 ps, so
the tile's spread (97.2 ps) is the flat skew; its earliest sinks are the
Taylor stream's registers and its latest the output stage's
(``u_stream_out.g_coset[1].g_entry[2]``). The plan's 85 ps and 580 ps at
SS are missed on the skew (97.2 ps) and met on the insertion (568.0 ps);
the limits of 100 and 595 ps hold. Global routing and the ECO stage's
whole reroutes each added spread that the tree stage did not see (46.4 to
83.5 to 97.2 ps).

ECO stage: 988 hold buffers in round 1 (747 endpoints under the margin at
FF, -45.7 ps), 3,033 cells and 5,812 nets, routed again whole; round 2, 797
cells and 2,524 nets, routed again whole. Round 2's reroute left six pins of
the net ``_03889_`` over the slew limit (it read 301.6 ps routed, under the
limit, so no round had repaired it), and no round followed. That is the
tile's sign-off failure; trial t15eco (runs/eleventh_pass_trials.rst)
repaired it in the ECO stage with commit ee0ab77.

The tile's tree stage put 9,642 + 265 hold buffers in (T14: 2,604 + 263) for
the same hold miss before repair (10,248 endpoints, -106.8 ns); both took
+1.2% of area, so the repair chose smaller cells, not more delay.

Flat hold at SS
---------------

The one failing path leaves ``u_coset0`` at ``u_drain.result_data[105]``
(clock 440.2 ps, early, behind the result clock gate) and is captured by
``u_stream_out.g_coset[0].arrive_data[105]`` (clock 525.6 ps, behind the
arrival clock gate). The capture clock comes 85.4 ps after the launch
clock, and the 98.4 ps from the launch clock to the D pin cover that, the
hold time and the 10 ps uncertainty to within 0.1 ps. The tile's sign-off timed the same path
through the partition's Liberty view, whose clock-to-output arcs hold late
delays only, and read its worst hold at SS as +10.5 ps; the ECO stage had
left 31 endpoints under their target at SS after round 2. The partition's
result hold budget (-30 ps, from T5 with P7) let the partition alone read
up to 25.5 ps more hold slack on these outputs than flat; the budgets now
committed (2087589) ask for -47 ps on this port group.

What was not run
----------------

- ``signoff run --release`` on the tile (the level fails sign-off).
- A build of the commits after 2d21089 (ee0ab77's ECO change and 2087589's
  budgets): the partition and tile are not rebuilt with them.
- The early (``-min``) Liberty view of the partition (the MANIFEST and the
  integration notes name the flat reports for hold across the boundary).
