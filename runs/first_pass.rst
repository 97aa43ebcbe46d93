P4 and T3: both levels to GDS
=============================

The first pass takes both levels through the tree, global and detailed
routing, the ECO stage, fill and GDS, and then through a full sign-off run.
All stages run at the thread counts pinned in flow/stages.mk (4, and 8 for
detailed routing and the ECO).

Partition (P4)
--------------

Changes from P3. The partition pins alternate between M4 and M6 in the same
40 um band, 237 on each, with the M6 pins clear of the supply straps. Global
route now repairs setup and hold on its own parasitics before an
incremental pass; repair with the incremental route already open ran for 20
minutes without finishing its first hold pass, so that order was dropped.
Stage reports count insertion from the clock port after its SDC driver,
which stands for the tile's trunk (about 38 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - P3
     - P4
   * - placed, setup / hold (func)
     - +137.9 / -13.1 ps
     - +50.3 / -12.7 ps (scan_out paths to the far chain ends)
   * - after the tree, setup / hold
     - +61.5 / +10.0 ps
     - +42.7 / +10.0 ps
   * - global route overflow
     - 234
     - 89
   * - global route, setup / hold after repair
     - -1.4 / -27.6 ps (no repair)
     - +25.5 / +7.8 ps (287 hold buffers)
   * - insertion, pin to sink, at global route
     - 317 to 413 ps with the driver
     - 264.4 to 325.5 ps, mean 292.5 ps, spread 61.1 ps
   * - utilization at global route
     - 47.5%
     - 47.7%

Detailed routing. The first route ran with 64 iterations on 4 threads. It
came down from 12,386 markers to 19 by the 30th iteration and to 15 by the
34th, all in the pin band's south end (x 148 to 152 um, y 8 to 20 um:
spacing, end-of-line and shorts on M2 and M3 among the pin nets, hold
buffers and the rails). Its 43rd iteration, the first on stubborn tiles, had
done 20% after 11 minutes, so the run was stopped after 2 h 18 min and the
route capped at 30 iterations; what is left goes to the ECO stage, which
reroutes the nets named in the markers.

The capped route (30 iterations, 8 threads, 36 minutes) ended with the same
19 markers in the same place. The ECO stage rerouted those 19 nets, which
left 26 markers after 5 iterations (42 after 20 in a first try), so it kept
the routed database. Fill went in before detailed routing.

.. list-table:: Routed partition, the flow's own extraction (kit RCX rules)
   :header-rows: 1

   * - figure
     - value
   * - setup WNS / TNS, func, slow
     - +10.2 / 0 ps
   * - hold WNS / TNS, func, fast
     - -4.3 / -6.0 ps
   * - insertion, pin to sink, slow
     - 256.5 to 328.3 ps, mean 292.8 ps, spread 71.8 ps
   * - router markers
     - 19 (pin band, x 148 to 152 um, y 8 to 20 um)
   * - utilization (``make own-utilization``)
     - 47.69% (5,925.4 of 12,425.4 um2 of rows, fill left out)
   * - SLVT share (``make own-slvt``)
     - 0 of 41,893 cells
   * - scan shift (``make own-scan_shift-afft_coset``)
     - 4 chains of 1,175 and 3 x 1,176 flops, all flush

Sign-off. ``signoff run signoff/afft_coset.toml --record`` on 8 cores, both
modes, every corner (excerpts):

::

   OPEN  slack     hold/func/FF: -0.007102 ns, u_twiddle.g_entry[9].value[63]$_DFF_P_/QN
                   to u_twiddle.fetch_entry[0]$_SDFFE_PP0P_/SI; 1 of 10139 endpoints miss
   OPEN  clocks    slew/func/TT: 82.376 ps (at most 60), 7 of 4703 pins over
   OPEN  electrical  slew/func/SS: 5 pins over; worst _43147_/B 0.4397 ns (at most 0.32)
   OPEN  routing   Metal_Spacing/M3: 14, Metal_Spacing/M4: 2, Short/M4: 1 (VSS and net7469),
                   Lef58CutSpacingTable V3 and V4: 1 each, all at x 148 to 152 um
   OPEN  drc       M4.AUX.3 (2) and M4.S.1 (4) at the same places
   OPEN  lvs       1 shorts: VSS to net7469
   OPEN  gatesim   %Error: afft_taylor_stream.sv:290: Assertion failed in
                   afft_tile_tb.dut.u_taylor.u_stream, at 1000 ps, from every start
   PASS  design, bench, coverage, size, equiv, rtl, structure, crossings, placement,
         macros, grid, antenna, power, ir, corners, parasitics, sdc, constrained, exceptions

Setup is met at every corner in both modes. The hold miss is one scan
path. The clock slew misses are the twiddle table's entry flops, the latest
sinks of the tree. Every routing, DRC and LVS fault lies in the pin band's
south end. The gate-level runs stop at the first clock edge: the tile's RTL
around the partition netlist starts from random (or all-ones) state, and
the Taylor stream's assertion is evaluated before the reset reaches it. The
assertions need gating on a known reset, an RTL change that this report
gives the reason for.

The ``--record`` run failed 13 checks only on pending rows under which
nothing failed any more. With those rows removed, a second run (no record)
passed 20 checks, left gatesim, routing, drc, lvs, slack, clocks and
electrical open, and failed ``record`` on the last stale row, whose figures
matched runs/signoff.csv. With that row removed too, a third run gave::

   SIGNOFF OPEN afft_coset (not signed off): 21 passed; open: gatesim, routing, drc,
   lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
   goals, faults

Power of the four copies (``make power-copies``, sign-off's power check with
the bench instance set to each copy in turn, same routed partition):

.. list-table::
   :header-rows: 1

   * - copy
     - power
   * - ``u_coset0``
     - 83.593 mW
   * - ``u_coset1``
     - 84.103 mW
   * - ``u_coset2``
     - 84.138 mW
   * - ``u_coset3`` (the partition's own figure)
     - 84.078 mW

Copy 0, whose twiddles include 1,023 zeros, draws the least. Copy 3 lies
within 0.1% of the highest, so the partition's power and IR, taken from it,
stand for every copy (design review R2-4). The copies were run from
configuration copies in the build folder, before the make target that now
writes them existed.

Tile trial (T3)
---------------

The tile was placed, given its tree and globally routed against the
partition views written from the partition's global route (propagated
clock, global-route parasitics), so that it could start while the partition
was in detailed routing. Its LEF obstructs M1 to M6 of the whole outline,
exactly as the routed partition's does.

Clock trunk. Three hand-placed layouts of the partition trunk were compared
at placement (arrival at the partition clock pins, slow corner, with the
port driver's 38 ps):

.. list-table::
   :header-rows: 1

   * - layout
     - south pins
     - north pins
   * - five strip and spine buffers, one buffer per lane driving the pin
     - 249 ps
     - 277 ps
   * - one more buffer below the keep-out and one beside every pin
     - 225 ps
     - 300 ps
   * - buffers about 90 um apart, four from the port to every pin (kept)
     - 235 ps
     - 275 ps

The trunk runs on BUFx12f at about 0.8 ps per um, the plan's own rate, so
the north pins stay near 275 ps. The tile's register tree came out of the
tree builder at a mean of 440 ps; six delay buffers at its root bring it to
514 ps, the partition pins' mean (254 ps) plus the partition's mean
insertion (292.5 ps) less the driver. An earlier try read the partition's
insertion with the driver (330.5 ps) and put eight buffers there, which
would have clocked the tile 38 ps late.

The first tile tree stopped in repair: with ``test_mode`` free, as the flow
leaves it, the resets' test-mode bypass to the port gates was timed against
the functional 1 ns bound, and ``presetn`` to ``pready`` missed by
1,132 ps. The flow's free-test SDC now gives those port-to-port paths the
shift mode's bound.

.. list-table::
   :header-rows: 1

   * - figure
     - T3
   * - placed, setup / hold (func)
     - +7.3 / -44.7 ps
   * - tile tree, insertion after the driver
     - 460.1 to 574.9 ps, mean 514.3 ps, spread 114.8 ps
   * - after the tree and repair, setup / hold
     - +2.9 / +5.5 ps
   * - cells after the tree
     - 63,389 (45,928 placed; the growth is mostly hold buffers)

Global route, with repair skipped (``GROUTE_REPAIR=0``): hold repair on
these parasitics did not finish its first pass in 15 minutes.

::

   Layer  Resource  Demand   Usage   Overflow
   M2     715958    129319   18.06%    339
   M4     1108526   200345   18.07%    461
   M6     989102    206560   20.88%   3930
   Total  6185712   1151058  18.61%   4808
   GROUTE insertion ... min 528.4 ps, max 822.5 ps, mean 645.7 ps, spread 294.1 ps
   GROUTE func: setup WNS -463.6 ps (slow), hold WNS -155.3 ps (fast)

Nearly all overflow lies in the strip west of the spine, x 100 to 160 um and
y 0 to 100 um, in horizontal gcells: the output FIFO entries (per-entry
gated clocks, 512-bit words) and the input stage sit between the row-buffer
SRAM at x 112.9 to 146.1 um and the Taylor engine, and their nets cross the
SRAM, whose obstruction leaves M6 as the only horizontal layer there. The
clock nets detour with the rest, which is where the insertion spread of
294 ps comes from; the setup miss is on ``scan_out`` ports behind the late
clock. The lanes beside the keep-out carry little overflow (DR-6).

The tile's detailed route (8 iterations, 8 threads, 74 minutes) was started
by hand on this database with the routed partition's views, outside make,
after the views had been rewritten. It ended with 3,699 markers (1,664
shorts, 1,116 end-of-line keep-outs, 421 cut spacings, 251 metal spacings),
3,226 of them in x 120 to 160 um, y 0 to 80 um and nearly all the rest just
west of it: the congested strip of the global route, and nothing in the
lanes beside the keep-out. No ECO, finish or GDS stage ran on it.

Not run for the tile: a clean detailed route, GDS, the sign-off run,
flat timing, flat insertion and skew, scan shift of the 21 chains, the
keep-out wire check and the IR and bump checks.
