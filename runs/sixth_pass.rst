T8, T9 and T9b: far clock sinks, M7 over the partitions, timing at each corner alone
=====================================================================================

This pass takes T7's four misses at the tile (runs/fifth_pass.rst) to their
causes, with partition P11 unchanged: run T8 runs only the new ECO stage on
T7's routed database, run T9 builds the tile again from its grid, and run
T9b runs the ECO stage once more on T9's routed database with one rule
mended. Threads are pinned as before: 4, and 8 for detailed routing and the
ECO stage (T8 and T9, and later T9 and T9b, ran side by side).

What changed, and why
---------------------

.. list-table::
   :header-rows: 1

   * - change
     - cause (run)
     - commit
   * - a flop more than 15 um from its leaf buffer moves to the nearest
       leaf of the same clock source (the first cell above that is not a
       buffer) whose earliest sink lies within 25 ps, at most 24 sinks a
       leaf; in the tile's tree before its balance, and in the tile's ECO
       stage on the leaves that miss the clock slew limit
     - T7: the tree builder's leaf
       ``clknet_4_10__leaf_u_stream_out.g_coset[1].g_entry[1].entry_clk``
       held three flops within 6 um and a fourth 42.6 um away; routed to
       135 um, that flop read 120 ps of clock slew at SS and arrived 38 ps
       after the other three. The three worst leaves of the output FIFO
       were all of this kind.
     - b8112f3, 0dbb224
   * - M7 obstructed over each partition once the tile's grid is built;
       the ECO stage adds it to a database routed without it and reroutes
       the nets that ran there
     - T6 and T7: the router's only markers were one short each, a tile
       wire on M7 over ``u_coset0`` dropped onto the partition's M6 VDD
       strap beside a result pin (``res_data[1]``, ``res_data[30]``). Two
       nets of 50,282 used M7 over a partition in T7.
     - b8112f3
   * - ECO: setup of the functional mode is read in a session of the slow
       corner alone, as sign-off reads it; setup repair raises its margin
       by the largest excess of the ECO session's slack over that reading
       on the endpoints under the margin (at most 40 ps). Round 2 repairs
       data slew and setup as well as hold.
     - T7: the port path from ``out_tready`` into a spare clock gate's
       enable read +11.0 ps in the ECO session and -13.8 ps at sign-off.
       Port budgets count from the register nearest the mean clock
       arrival, and with both corners loaded another register is chosen.
       Round 1's whole reroute left 21 data pins over their slew limit on
       one repair buffer's net of 136 loads, which round 2 did not repair.
     - b8112f3
   * - the partition's timing views are written with the output load set
       to 0 and the parasitics read again (``set_load 0``, ``read_spef``);
       the budgets SDC is written before that, as closed
     - T7 with P11: hold from ``u_coset2``'s result registers into
       ``u_stream_out.g_coset[2].arrive_data`` read +55.2 ps in the tile's
       sign-off at SS and -9.3 ps flat. The SDC's 10 fF output load stayed
       in the reduced parasitics that the SDC's own timing cached, and the
       model writer put the inverter's delay into it in every
       clock-to-output arc: ``res_data[65]`` 423.9 ps at SS against
       372.8 ps without it (+51.0 ps), 241.5 against 216.3 ps at FF.
     - 8f4c22e
   * - ECO: hold is judged at each corner alone, and paths that leave a
       partition output are held to the target plus 22 ps at SS and 10 ps
       at FF
     - the view gives each output its late delay alone (Liberty holds one
       table an arc), so even without the load the tile alone reads those
       paths' hold 15.2 to 21.5 ps (SS) and 6.6 to 9.2 ps (FF) better than
       flat timing on the 512 result endpoints (T7's layout, P11's views
       rewritten); on T7's finished layout the slow corner alone lists 124
       such endpoints under 30 ps
     - 6122f9a
   * - ECO at the tile: a leaf still over the clock slew limit after its
       far sinks moved, with more than 8 sinks, is split into groups of 8,
       each on a copy of its buffer fed from the same parent (as the
       partition's ECO does with groups of 16); at ee025a0 a leaf that
       gave or took a far sink was left whole, from 4d7595d only one that
       took a far sink
     - T8: 67.9 ps at TT on 5 pins of the Taylor group's leaves
       (``clknet_leaf_9_u_taylor.u_group.g_register[1].term_clk``, 16
       flops over 73 um), which hold no far sink; T9 routed: two such
       leaves of 14 flops over 71 um, 61.8 and 84.7 ps at SS; T9's ECO
       left one of them whole, because it had given a far sink away
     - ee025a0, 4d7595d

Run T8: the new ECO stage on T7's routed database
-------------------------------------------------

T8 copies T7's build (P11's views as T7 used them, written with the output
load) and runs the ECO stage of commit 0dbb224 on T7's routed database, then
the final stage and GDS.

.. list-table::
   :header-rows: 1

   * - step
     - figures
   * - routed (T7), as the ECO stage reads it
     - setup +31.1 ps (both corners), +9.0 ps at SS alone; hold -62.6 ps at
       FF alone (722 endpoints under 8 ps); clock slew up to 120.1 ps at SS
       on 8 pins; 36 data pins over their slew limit; 2 router markers
   * - round 1
     - 3 far flops of the output FIFO moved to a nearer leaf (42.6 to
       44.7 um from their buffer, 6.5 to 10.4 um from the new one); setup
       margin raised by 22.1 ps; M7 obstructed over the 4 partitions (2 nets
       ran there); 2,921 cells on 5,646 nets, so every net was routed
       again: 0 markers. Setup +8.6 ps at SS alone, hold +3.1 ps at FF alone
       (39 under 8 ps), clock slew 73.9 ps at SS on 5 pins, 3 data pins
       over
   * - round 2
     - 39 hold buffers, 2 repeaters, setup margin raised by 23.3 ps; 82
       cells on 719 nets, rerouted incrementally: 0 markers. Setup +33.5 ps
       at SS alone, hold +6.5 ps at FF alone, no data pin over its limit,
       clock slew 73.9 ps at SS on 5 pins (Taylor group leaves)
   * - final
     - setup +33.2 ps, hold +6.5 ps; tile registers 500.4 to 642.9 ps at
       SS, latest ``u_stream_out.g_coset[1].g_entry[7].data_q[84]``
   * - sign-off (run from a second checkout of commit 8f4c22e, whose
       folder has no locked limits beside it, so lock read N/A)
     - SIGNOFF FAIL. Slack, electrical, routing and LVS pass, and fail only
       because the pending list still named them. Setup +33.5 ps at SS (the
       ``out_tready`` paths, -13.8 ps in T7), hold +6.5 ps at FF, no data
       pin over its slew limit, 0 routing violations and no short (LVS
       clean), DRC passes, IR drop 0.945% (VDD), port skew 21.8 ps. Clocks
       stay open: 67.9 ps at TT on 5 pins of the Taylor group's leaves (the
       output FIFO's are gone). ``levels`` fails because that checkout held
       no partition sign-off run, and ``record`` because runs/signoff.csv
       holds T7's setup figure.

Partition check P12
-------------------

The ECO stage changed for both levels, so it was run again on P11's routed
database (commit ee025a0). It repeats P11's figures (setup +51.8 ps at SS
alone, hold +8.0 ps at FF alone, one access-point retry, 195 cells on 477
nets, no marker), and its final database is identical to P11's (sha256);
only the GDS's time stamp differs. P11's sign-off therefore stands for the
partition. Its views, written by the new abstract stage, equal those that
T9 used.

Run T9: the tile again from its grid
------------------------------------

T9 builds the tile from its floorplan with P11's final views (the default,
as a clean checkout does). Placement, tree and routes ran at commits
b8112f3 and 0dbb224 with P11's views as written before commit 8f4c22e; the
views were rewritten without the output load (8f4c22e) before its ECO stage,
which ran at commit ee025a0, and its sign-off reads the rewritten views.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - grid
     - M7 obstructed over the 4 partitions
   * - placement
     - 24.7% of the rows, setup +90.3 ps at SS
   * - tree
     - 126 far sinks moved to a nearer leaf of 1,217; 100 leaf buffers
       moved to their flops' centre; balance: 338 delay buffers in 109
       groups, 104 in 68 leaves; tile flops' mean 547.0 ps against the
       partitions' 533.7 ps (no root delay); tile registers 506.0 to
       560.4 ps (spread 54.4 ps, T7 56.9 ps); setup +12.0 ps, hold +10.0 ps
   * - global route
     - no overflow; tile registers 527.8 to 614.3 ps (spread 86.5 ps, T7
       104.6 ps), latest a Taylor group register; setup +18.5 ps, hold
       -34.8 ps (not repaired here, as before)
   * - detailed route
     - 1 marker (M6 spacing between a signal and the sensor's keep-out
       obstruction) after 20 iterations, 48 minutes on 8 threads beside
       another run
   * - routed, ECO stage's report
     - setup +27.7 ps at SS alone; hold -39.2 ps at FF alone (793
       endpoints under their target), -21.8 ps at SS alone (324); clock
       slew up to 84.7 ps at SS on 5 pins (two Taylor group leaves of 14
       flops over 71 um); 128 data pins over their slew limit, 92 of them
       on one repair buffer's net of 147 loads
   * - ECO round 1
     - 1 far sink moved, one Taylor leaf split in two; 147 loads split into
       16 groups; 2,959 cells on 5,989 nets, so every net was routed
       again: 0 markers. Setup +0.8 ps at SS alone, hold +5.3 ps at FF alone
       (76 under target), +5.2 ps at SS alone (229 under target); clock
       slew 75.5 ps at SS on the other Taylor leaf (13 flops over 69 um),
       which had given a far sink away and so was not split; no data pin
       over its limit
   * - ECO round 2
     - 269 hold buffers (201 for the slow corner, most on paths from the
       partitions' result outputs), setup margin raised by 19.5 ps; 559
       cells on 1,088 nets, rerouted incrementally: 0 markers. Setup
       +15.2 ps at SS alone, hold +7.5 ps at FF alone and +11.4 ps at SS
       alone, clock slew 75.5 ps at SS on 4 pins
   * - final
     - setup +15.6 ps, hold +7.5 ps; tile registers 511.6 to 611.6 ps at
       SS (spread 99.9 ps, T8 142.5 ps), latest
       ``u_taylor.u_stream.group_word[117]``
   * - sign-off (commit ee025a0)
     - SIGNOFF FAIL. Slack, electrical, routing and LVS pass, and fail only
       because the pending list still named them; DRC, IR, levels and the
       rest pass. Setup +15.2 ps at SS (``out_tready`` into a spare clock
       gate), hold +7.5 ps at FF, port skew 20.3 ps, IR drop 0.945% VDD,
       0.944% VSS, 0.756% VDDA, no data pin over its slew limit, power
       383.8 mW. Clocks open: 70.5 ps at TT on 2 pins of the Taylor leaf
       that the ECO stage kept whole (``record`` fails as in T8).
   * - flat timing, T9 with P11 (``make own-flat-timing``)
     - FLAT TIMING PASS: func at SS setup +5.3 ps, hold +11.4 ps; at FF
       setup +202.4 ps, hold +0.3 ps (``u_coset1/bc_data_q``, a partition
       input); shift at SS hold +11.4 ps, at FF +0.3 ps. T7 missed setup by
       19.4 ps and hold by 9.3 ps at SS.
   * - flat insertion (``make own-insertion``)
     - FAIL: 467.6 to 602.7 ps at SS, skew 135.2 ps (limits 595 and
       100 ps). Tile registers 502.8 to 602.7 ps (spread 99.9 ps); copies
       0 and 2 (west) from 467.6 and 469.9 ps, copies 1 and 3 (east) from
       517.1 and 503.7 ps, each spread 71.9 ps.
   * - own checks
     - SLVT 0.1% flat, keep-out, floorplan and pins, utilization 47.95%,
       IR per rail and scan shift through every chain pass
       (``make own-layout``, ``make own-scan_shift``)

The hold buffers of round 2 and the views without the output load did what
the analysis said: the 43 flat hold misses from ``u_coset2``'s result
registers are gone, and the worst flat hold at SS is now inside the Taylor
group (+11.4 ps). The clock target is the one left open at both the tile's
sign-off (one leaf) and flat (insertion and skew). Flat, the tile's
registers are 99.9 ps apart on their own once routed, and the partition's
own tree spans 71.9 ps, so the window of 100 ps can hold both only if the
tile's spread after routing comes down to about the partition's, with the
east and west trunk lanes matched. The east copies' clock pins come 34 to
50 ps after the west ones in T9 (about 21 ps in T7).

Run T9b: T9's routed database with the mended split rule
--------------------------------------------------------

T9b runs the ECO stage of commit 4d7595d on T9's routed database, with the
views that T9's ECO stage read.

.. list-table::
   :header-rows: 1

   * - step
     - figures
   * - round 1
     - both Taylor leaves split in two (13 and 14 flops), 1 far flop moved;
       2,972 cells on 6,020 nets, so every net was routed again: 1 marker,
       as in the routed database. Setup -0.7 ps at SS alone, hold +2.2 ps at
       FF alone (110 under target) and +3.0 ps at SS alone (252 under
       target), clock slew 56.2 ps at SS with no pin over 60 ps, no data pin
       over its limit
   * - round 2
     - 317 hold buffers, setup margin raised by 19.3 ps; 664 cells on 1,299
       nets. The incremental reroute left 2 markers, every net routed again
       left 3, and the 64 nets around them routed again left 3, all
       ``net5973`` on M6 beside the east edge of the sensor keep-out's
       obstruction (x 203.952 um), in the lane between the keep-out and the
       east partitions. With 3 markers against round 1's 1, round 2 was
       dropped and round 1's database stands.
   * - final
     - setup -1.8 ps, hold +2.2 ps; tile registers 513.3 to 612.1 ps at SS
       (spread 98.8 ps)
   * - partial sign-off (``--only clocks,slack,routing``, from a second
       checkout of commit 4d7595d whose pending list still held T7's rows)
     - clocks pass: clock slew 52.5 ps at TT, no pin over 60 ps, port skew
       20.9 ps (the only failure is the stale pending row). Slack open:
       setup -0.7 ps at SS on ``out_tready`` into a spare clock gate, as
       the ECO stage's slow-corner session read it; hold +2.2 ps at FF,
       +3.0 ps at SS (``u_coset2/res_data[80]``). Routing open: 1 metal
       spacing violation on M6 between ``net5973`` and the keep-out's
       obstruction. The other checks were not run.

T9b shows that the split cures the last clock slew miss, and T9 that
everything else passes; no run has both yet. What kept them apart is the ECO
stage's rule that a round stands only with no more markers than the one
before: round 2's reroute kept ``net5973`` against the keep-out's
obstruction edge and so threw away round 2's setup and hold repairs. Next:
keep that lane's edge clear of signal wires (a routing halo beside the
keep-out obstruction, or that net's wires rerouted with a wider box), and
take round 2 when its markers are of that one kind.

Pictures and excerpts: runs/afft_tile_final.png (T9, finished),
runs/afft_tile_t8_final.png (T8) and runs/afft_tile_t9b_final.png (T9b);
T9's sign-off verdict, clock slew, worst setup path and IR per rail, its ECO
stage's summary, flat timing and insertion, T8's verdict and T9b's partial
sign-off are in runs/sixth_pass_excerpts.txt. T7's finished tile, which T9's
picture replaced, is kept as runs/afft_tile_t7_final.png.
