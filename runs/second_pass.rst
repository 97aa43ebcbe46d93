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
