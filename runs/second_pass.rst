P6 and T4: the strip reworked, both levels routed
==================================================

The second pass reworks the tile's strip so that it routes, reruns the
partition with the flow as committed, and takes both levels to GDS and a
full sign-off run. Threads are pinned as before (4, and 8 for detailed
routing and the ECO stage).

Tile floorplan (T4)
-------------------

In run T3 both row-buffer halves faced the Taylor engine, so the far half's
write and read data, and the hold buffers on its inputs, crossed the near
half. The near half's obstruction leaves M6 as the only horizontal layer over
it, and 954 nets crossed there (256 read data, 37 write data, 438 buffer
nets, 73 of the input stage); global routing overflowed by 4,727 over that
SRAM and nowhere else.

The halves now face each other across a 36 um row channel. Both take the
same write data and feed one read multiplexer, so the input stage, the write
data's hold buffers and the multiplexer sit in the channel, and only the 256
multiplexed read bits cross the near half. The input stream enters the south
edge under the channel. A trial of the new floorplan (placement, then a
global route without the tree, outside make) left no overflow on any layer,
and the flow was run from the floorplan on.

.. list-table::
   :header-rows: 1

   * - figure
     - T3
     - T4
   * - global route overflow (M2 / M4 / M6 / total)
     - 339 / 461 / 3,930 / 4,808
     - 0 / 0 / 0 / 0
   * - global route usage
     - 18.6%
     - 15.7%
   * - placed cells, setup (func, slow)
     - 45,928, +7.3 ps
     - 45,120, -64.3 ps on partition scan outputs to tile ports
   * - after the tree and repair: cells, setup / hold
     - 63,389, +2.9 / +5.5 ps
     - 55,516, -43.6 / +10.0 ps
   * - tile tree insertion (slow, after the port driver)
     - 460.1 to 574.9 ps, spread 114.8 ps
     - 397.2 to 547.2 ps, spread 149.9 ps
   * - global route: insertion, setup / hold before repair
     - 528.4 to 822.5 ps, -463.6 / -155.3 ps
     - 413.1 to 596.1 ps, +8.5 / -33.9 ps

Tree stage. The first T4 tree stopped in hold repair at its cap of new
cells (RSZ-0060) after 9,435 buffers, nearly all on scan inputs in the
output FIFO, whose entries sit behind clock gates of their own. Hold repair
may now use the kit's hold buffers (HB*) and up to 40% new cells; the stage
then passed with 7,293 hold buffers.

Global route. Hold repair on global-route parasitics had not finished its
first pass over 1,209 endpoints (-33.9 ps, nearly all scan inputs) after
25 minutes, and was stopped. The tile's global route now skips repair, as in
T3 but for another reason, and the ECO stage mends hold on the routed
database. Setup was met before repair.

Detailed route. The tile routed clean: 0 markers and no antenna violation
after five iterations of the 20 allowed (27.5 minutes on 8 threads).

::

   Completing 100% with 11057 violations.     (iteration 0)
   Completing 100% with 2488 violations.      (iteration 1)
   Completing 100% with 1707 violations.      (iteration 2)
   Completing 100% with 47 violations.        (iteration 3)
   Completing 100% with 0 violations.
   ROUTE detailed route violations 0

Partition (P6)
--------------

The partition was run again from its synthesized netlist with the flow as
committed, in a build folder of its own. Its synthesized netlist is the one
that the flow gives for the RTL with the armed checks: the same cells as
before, numbered differently. The tree stage first stopped on a variable
that only the tile's trunk script had defined, which showed that the
committed tree stage had not been run on the partition before; it was fixed.

.. list-table::
   :header-rows: 1

   * - figure
     - P4
     - P6
   * - insertion from the pin at global route (slow)
     - 264.4 to 325.5 ps, spread 61.1 ps
     - 274.6 to 349.8 ps, spread 75.2 ps
   * - global route overflow, setup / hold after repair
     - 89, +25.5 / +7.8 ps
     - 0, +74.0 / +10.0 ps
   * - cells and utilization at global route
     - 47.7%
     - 40,884, 46.3%
   * - detailed route markers (30 iterations allowed)
     - 19 (36 minutes)
     - 0 (16 minutes)
   * - routed, own extraction: setup / hold
     - +10.2 / -4.3 ps (func SDC)
     - +24.7 / +1.1 ps (test inputs free, ECO stage's reading)

ECO stage
---------

A rewritten ECO stage was tried in this pass and is not committed. It
extracts the routed database, moves a clock buffer whose sinks see too slow
an edge to the centre of those sinks, adds a repeater halfway along a net whose routed slew is over the
Liberty limit, repairs hold with 8 ps in hand, legalizes only what it added
or moved, and reroutes those nets. Its first runs on both levels, through
make, stopped:

::

   afft_tile   ECO routed, free test inputs: setup WNS 1.6 ps, hold WNS -29.5 ps (fast)
               ECO routed clock pin slew worst 231.6 ps (slow), 301 pins over 60 ps
               [INFO RSZ-0032] Inserted 1513 hold buffers.
               [ERROR DRT-1231] Pin u_control.g_cfg\[1\].cfg_data_q\[25\]$_DFF_P_/SE does not have access point
   afft_coset  ECO round 1: setup WNS 7.7 ps, hold WNS -0.9 ps (fast), clock pin slew worst 64.9 ps
               [ERROR EST-0104] inconsistent parasitics state

So the routed database of each level was copied to its ECO database by
hand, and the finish, GDS and view stages ran on it. Everything below is
measured on the routed databases without an ECO.

A second try, outside make, rerouted the cell of a pin without an access
point and started the router again, and buffered every port that met a
logic gate directly. Its first round routed on both levels with no marker,
but it did not pay:

.. list-table:: ECO trial, round 1, the stage's own extraction (test inputs free)
   :header-rows: 1

   * - figure
     - tile, routed
     - tile, after round 1
     - partition, routed
     - partition, after round 1
   * - setup WNS (slow)
     - +1.6 ps
     - -63.1 ps
     - +24.7 ps
     - +7.7 ps
   * - hold WNS (fast)
     - -29.5 ps
     - -19.0 ps
     - +1.1 ps
     - -1.2 ps
   * - clock pins over 60 ps (slow), worst
     - 301, 231.6 ps
     - 283, 237.4 ps
     - 22, 69.9 ps
     - 13, 64.9 ps
   * - data pins over the Liberty limit
     - 105
     - 5
     - 114
     - 94

Moving the leaf buffers to the centre of their sinks left the tile's clock
slew as it was, the hold buffers cost the tile 65 ps of setup, and the
second round stopped on both levels on inconsistent parasitics (EST-0104).
The committed ECO stage is therefore still the one that reroutes the
router's marker nets (none on either level), so the final databases are the
routed ones, and the ECO stage remains open work.

Sign-off (P6 and T4)
--------------------

``signoff run --record`` in full on each level, both modes, every corner
(the partition on 5 cores, the tile on 8, side by side; the tile's took
36 minutes, most of it DRC on 236 of the die's 1,178 windows). Checks that
failed only on stale pending rows are counted as passed here; the rows were
then removed.

.. list-table::
   :header-rows: 1

   * - check
     - P6 (partition)
     - T4 (tile)
   * - routing, drc, lvs
     - pass (0 markers)
     - pass (0 markers)
   * - gatesim (random and all-ones starts)
     - pass, 8 runs
     - pass
   * - equiv
     - pass
     - pass
   * - rtl
     - pass
     - open: 592 of 12,194 registers differ, 256 undecided
   * - slack
     - pass: setup +24.7 ps (SS), hold +1.1 ps (FF)
     - open: setup +13.8 ps (SS), hold -29.5 ps (FF) on 564 endpoints
   * - clocks
     - open: slew 64.0 ps at TT on 12 pins, port skew 61.0 ps on 2 registers
     - open: slew 223.2 ps at TT on 76 pins, port skew 72.4 ps on 1 register, register skew 142.9 ps
   * - electrical
     - open: data slew 0.40 ns on about 100 pins, 1 port without a buffer
     - open: data slew 0.50 ns on 105 pins, 32 ports without a buffer
   * - power, ir
     - pass: 83.7 mW, 0.487% (VDD)
     - pass: 45.4 mW and 0.92% without the partitions (see below)
   * - levels
     - n/a
     - open: the partition's run is open

The tile's worst hold path shows the cause: the capturing register's leaf
buffer drives 30 sinks in the crowded Taylor engine and takes 95.8 ps at the
fast corner, against about 16 ps for the launching register's leaf, so the
capture clock arrives 120 ps after the launch. The same leaves give the
clock slew of up to 223 ps. Moving those buffers to the centre of their
sinks, the first step of the ECO stage that was tried, did not lower it.

Own checks on these runs:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift (``make own-scan_shift``)
     - pass: 21 tile chains (30,983 scan flops, longest 2,994) and the partition's 4 flush
   * - flat timing (``make own-flat-timing``)
     - fail: setup -58.0 ps at SS on 2 endpoints; hold -54.2 ps at SS on 242 and -30.8 ps at FF on 805 endpoints, both modes
   * - flat insertion and skew (``make own-insertion``)
     - fail: 405.5 to 613.4 ps at SS, spread 207.8 ps; south partitions 459 to 556 ps, north 507 to 613 ps, tile registers 405.5 to 556.7 ps
   * - SLVT share (``make own-slvt``)
     - pass: 12 of 202,230 cells flat
   * - keep-out (``make own-keepout``)
     - pass: 0 cells, 0 signal shapes on M1 to M7 but the corridor
   * - floorplan (``make own-utilization``)
     - fail: partition utilization 46.34%; channels, lanes, pins on track pass

Tile power and IR with the partitions. The tile's full run took no power
for the partitions (sign-off takes a hardened block's power from its own run
only once that run passes), so its 45.4 mW and 0.92% drop cover the tile's
own cells, SRAMs and sensor alone. With ``macro_mw.afft_coset = 83.7`` (the
partition's run) in signoff/afft_tile.toml, ``signoff run --only power,ir``
and ``make own-ir`` on that run give:

::

   figures: power_mw=380.18
   fail drop/VDD: 3.0694 % (at most 1.5), 21.5 mV at u_coset2 (50.811, 254.375)
   fail drop/VSS: 3.2881 % (at most 1.5), 23 mV at u_coset2 (51.037, 254.291)
   PASS ir_afft_tile_VDDA: 0.776% static drop, at most 1.5%
   FAIL bump_power_VDD: worst 10.459 mW at (215.544, 292.920), at most 3.5 mW
   FAIL bump_power_VSS: worst 11.697 mW at (70.344, 249.720), at most 3.5 mW

This is the case of design review DR-2: the partitions draw 5.3 W/mm^2
against the 3.5 that sized the 21.6 um bump pitch, and their current enters
the tile's grid at the partitions' M6 supply pins. The grid over the
partitions and the bump plan are open.

Sign-off runs again. With the stale pending rows removed and the tile's
configuration stating the partitions' power, both full runs were repeated on
the same databases (``--record``):

::

   SIGNOFF OPEN afft_coset (not signed off): 25 passed; open: clocks, electrical;
     not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN afft_tile (not signed off): 23 passed; open: rtl, ir, slack, clocks,
     electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Not run in this pass: ``make signoff`` end to end from a clean checkout.
The partition ran in a build folder of its own and was moved into build/;
the tile's stages ran through make with the partition's files held back
(make -o), and its ECO copy, GDS merge, views and sign-off were started by
hand with the commands that make would use.
