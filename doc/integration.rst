Ainslie-AFFT integration notes
==============================

Ainslie-AFFT is a Reed-Solomon encoder tile, rate 1/4 over GF(2^64), placed
16 times on the proof accelerator. Rows of 1,024 coefficients arrive on a
256-bit AXI4-Stream and codewords of 4,096 symbols leave on a 512-bit
AXI4-Stream, both on ``clk`` at 1.0 GHz, and software controls the tile over
APB on ``pclk``. The tile contains four copies of the hardened partition
``afft_coset`` and the thermal and voltage sensor as a black box. What is seen
at the ports and registers is specified in *Ainslie-AFFT interface*, and the
design in *Ainslie-AFFT specification*.

These notes describe the tile of the current plan, whose outline follows from
the resized partition (*Ainslie-AFFT specification*, Floorplan). Figures
measured on a layout name the run that made them. The clock figures and
the partition's budgets come from release 1.1, tile run T15 with partition
run P17 inside (commit 2d21089); the rest come from release 1.0, tile run
T13 with partition run P15 (commit b35dd0c), unless they name another run.

Views
-----

``make handoff`` collects the views under ``build/handoff`` with a
``MANIFEST`` that gives the sha256 of every file and the notes below.

.. list-table::
   :header-rows: 1

   * - view
     - ``afft_tile``
     - ``afft_coset``
     - ``thermal_voltage_sensor``
   * - GDS
     - yes, sensor and SRAM cells left empty
     - yes, register file cells left empty
     - from the sensor's owners
   * - LEF
     - yes
     - yes (partition abstract)
     - yes
   * - Liberty
     - slow, typical, fast
     - slow, typical, fast
     - ss, tt, ff
   * - Verilog
     - final netlist
     - final netlist
     - behavioural model
   * - SPEF
     - SS, TT, FF
     - SS, TT, FF
     -
   * - SDC
     - ``func``, ``shift``
     - ``func``, ``shift``, budgets per mode
     -

- The SPEF files are sign-off's extraction of each level. The kit has one set
  of extraction rules, so the three corners carry the same parasitics.
- The SRAM and register file Liberty views of the kit are typical only. Every
  timing arc of the tile and partition Liberty views that runs through an
  SRAM is therefore an estimate, and carries a 10% derate.
- The Liberty views are written with no load on the outputs, so each
  clock-to-output arc holds the level's own delay and its load table the
  load that the user adds. Each arc holds the late delay only, because
  Liberty keeps one table an arc. Hold on a path that leaves a partition
  output therefore reads better at the tile than flat: by up to 21.5 ps at
  SS and 9.2 ps at FF on the result outputs (runs T7 and P11). The tile's
  ECO stage holds those paths to a target raised by 22 and 10 ps, and flat
  timing is the check.
- The model writer sets the SDC's derates aside while it characterises, and
  every constraint at an input is a scalar for 0 ps input slew. Both
  levels' views therefore carry a margin in each setup and hold constraint,
  pin by pin and edge by edge: the difference between the level's worst
  slack from that pin as the view times it and as flat timing does, with
  the SDC's derates and, for setup, an input slew of 75 ps at SS, 55 ps at
  FF and 60 ps at TT (the 90th percentile at the partition pins of run
  T11). On the partition they come to 35 to 62 ps of setup and 17 to 36 ps
  of hold at SS, and 18 to 37 ps and 11 to 19 ps at FF. The margins are
  written beside each view in the build (``LEVEL_CORNER_margins.txt``), and
  the views as written under ``views_raw``. The tile's own views use the
  same slews; the slews that a chip drives into the tile's ports were not
  known and were not measured.
- Where the slew at a pin is well above the one assumed, the view is still
  optimistic. Against the gaps measured pin by pin on T10 with P11, the
  partition's SS setup margin falls short at 36 of 1,340 pins, by up to
  47.6 ps (``rst_n``, ``cfg_valid`` and ``res_credit``, with 170 to 236 ps
  of slew and 120 ps or more of flat slack), and exceeds the gap at the
  rest by a median of 15.8 ps. Clock-to-output arcs get no margin, since the
  upper level's cell derate applies to them as a whole, and the clock pin is
  characterised at 0 ps slew. Flat timing remains the check.
- The partition's views carry late clock-to-output delays only; the model
  writer of the flow cannot write early ones. At the tile, hold on a path
  that leaves a partition output therefore reads 7 to 9 ps (FF) and 15 to
  22 ps (SS) better from the view than flat. Hold across the partition
  boundary must be judged by flat timing (``build/handoff/timing``), not by
  the tile's sign-off against the views. An early view read with
  ``read_liberty -min`` brought that gap to -14.8 to +0.7 ps at FF in a
  trial (runs/tenth_pass.rst), but the hand-off does not contain one.
- The SDC files source the sign-off command's ``sdc.tcl``, whose
  ``at_mean_arrival`` gives the mean register clock arrival from which every
  port budget counts.
- ``build/handoff/timing`` holds the flat timing reports across both levels
  (see What was run).

Outline and layers
------------------

The tile is a rectangle of 371.904 x 300.768 um (111,857 um^2, as built in
T10), wider than tall, with its origin at the lower left corner. The views
describe it in R0. It uses every routing layer inside its outline: M1 to M7
for signals and supply straps, M8 and M9 for its supply mesh. The chip routes
no signal over the tile and connects it only at its edge pins and its bumps.

Pins
----

Signal pins are 0.240 um deep and sit on every second track of their layer,
spread evenly over the range given. The south edge faces the network router,
and the west edge the APB and the clock grid. Within a bus the lowest bit is
nearest the lower end of the range.

.. list-table:: Pin map (x along the south edge, y along the west edge)
   :header-rows: 1

   * - ports
     - pins
     - edge
     - range (um)
     - layers
   * - ``in_tready``, ``in_tlast``, ``in_tvalid``, then ``in_tdata[255:0]``
     - 259
     - south
     - x 87.660 to 101.776
     - M5, M7
   * - ``out_tdata[511:0]``, then ``out_tvalid``, ``out_tlast``,
       ``out_tready``
     - 515
     - south
     - x 186.512 to 214.672
     - M5, M7
   * - ``scan_out[20:0]``
     - 21
     - west
     - y 40.044 to 47.436
     - M4
   * - ``scan_in[20:0]``
     - 21
     - west
     - y 47.820 to 55.308
     - M4
   * - ``scan_en``, ``test_mode``
     - 2
     - west
     - y 55.692, 56.076
     - M4
   * - ``prdata[31:0]``, ``pready``, ``pslverr``
     - 34
     - west
     - y 56.460 to 68.844
     - M4
   * - ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``
     - 47
     - west
     - y 69.228 to 86.412
     - M4
   * - ``presetn``, ``pclk``, ``rst_n``, ``clk``
     - 4
     - west
     - y 86.796, 87.180, 87.564, 87.948
     - M4

The input pins lie under the channel between the two row-buffer SRAMs,
where the input stage registers them. The output pins start just east of the
die's vertical axis (x 185.952 um). ``clk`` is the topmost west pin, nearest
the clock trunk along the strip's north side.

Clock
-----

``clk`` runs at 1.0 GHz in ``func`` and 10 ns in ``shift``, and ``pclk`` at
5.0 ns and 10 ns. The two are asynchronous in both modes.

The tile's clock tree is balanced to one target latency from the ``clk`` pin
to every flop and SRAM clock pin (*Ainslie-AFFT specification*, Clock tree).
From release 1.1 it is about 545 ps at SS and at most 550 ps: about 200 ps of
matched trunk to each partition's clock pin, the four pins within 10 ps, and
the partition's mean insertion of about 345 ps beyond it, every partition sink
within 20 ps of that mean and every tile register within 30 ps of the target.
Release 1.1 (T15, below) is built to about 537 ps: the trunk brings the
four partition clock pins within 2.7 ps of each other at about 202 ps, and
each copy's sinks lie within 33.4 ps of each other beyond it. Release 1.0
(T13) was built to about 502 ps. The limits are 595 ps of insertion and
100 ps of skew across the flat tile at SS, measured with the SDC's 5% late
derate.
Neighbours on the shared grid must be built to the same target latency,
because every port budget counts from the mean clock arrival at our port
registers. A neighbour with more insertion than ours loses the difference from
its budget, and one with less gains it at setup and loses it at hold. In T15
that mean is 488.0 ps at SS, 365.5 ps at TT and 297.6 ps at FF for ``clk``,
and 180.9 ps at SS for ``pclk`` (T15 sign-off).

.. list-table:: Flat insertion of T15 with P17, min to max (spread) in ps
   :header-rows: 1

   * - sinks
     - count
     - SS
     - TT
     - FF
   * - every flop and SRAM clock pin
     - 30,868
     - 470.7 to 568.0 (97.2)
     - 351.7 to 432.0 (80.3)
     - 284.5 to 360.1 (75.6)
   * - tile registers and SRAMs
     - 11,984
     - 470.7 to 568.0 (97.2)
     - 351.7 to 432.0 (80.3)
     - 284.5 to 358.1 (73.7)
   * - ``u_coset0`` (SW)
     - 4,721
     - 493.4 to 526.7 (33.4)
     - 378.9 to 415.8 (37.0)
     - 315.7 to 357.3 (41.7)
   * - ``u_coset1`` (SE)
     - 4,721
     - 493.2 to 526.5 (33.4)
     - 380.3 to 417.3 (37.0)
     - 318.4 to 360.1 (41.7)
   * - ``u_coset2`` (NW)
     - 4,721
     - 495.1 to 528.4 (33.4)
     - 380.7 to 417.7 (37.0)
     - 317.4 to 359.1 (41.7)
   * - ``u_coset3`` (NE)
     - 4,721
     - 492.3 to 525.6 (33.4)
     - 379.3 to 416.3 (37.0)
     - 317.5 to 359.1 (41.7)

T15 meets both limits at every corner (``make own-insertion``). The tile's
own registers set the window at SS: the earliest is a Taylor stream register
(``u_taylor.u_stream.store_data[41]``), the latest a result register of the
output stage (``u_stream_out.g_coset[1].g_entry[2].data_q[68]``); the four
copies lie inside it, within 2.8 ps of each other. T13 (release 1.0) read
462.3 to 630.6 ps (168.3 ps) at SS. ``pclk`` has no insertion limit.

Port budgets
------------

Budgets are outside delays counted from the mean clock arrival at the tile's
port registers, at SS with 5% OCV. Hold is checked on every port with no
outside delay.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``in_tdata``, ``in_tvalid``, ``in_tlast`` in, ``in_tready`` out
     - ``clk``
     - 400 ps
     - 400 ps
   * - ``out_tdata``, ``out_tvalid``, ``out_tlast`` out, ``out_tready`` in
     - ``clk``
     - 500 ps
     - 500 ps
   * - APB, both directions
     - ``pclk``
     - 2.0 ns
     - 2.0 ns
   * - ``scan_in``, ``scan_out`` (chain 4 on ``pclk``, the rest on ``clk``)
     - as listed
     - 300 ps
     - 6 ns
   * - ``rst_n``, ``presetn``
     - none
     - asynchronous, 1 ns inside to the first synchronizer flop
     - asynchronous, 5 ns inside to the reset tree

The output stream's 500 ps is meant for a consumer two tiles away. With its
``func`` budget, one ``scan_in`` path misses flat setup (see What was run).

The partition's own budgets are internal to the tile, one per port group and
mode. Release 1.1's partition (P17) was built and signed off against those
generated from T5 with P7. On T15 with P17 they read more slack in the
partition alone than flat at 523 port and copy pairs (result hold up to
25.5 ps), and flat hold at SS missed by 0.1 ps on one result path out of
``u_coset0``. The budgets files now in the repository were generated from
T15 with P17 by the slack-based generator (*Ainslie-AFFT specification*,
Port budgets): each leaves the partition alone 5 ps less slack than the
worst copy flat, at the slow corner for setup and the fast one for hold,
except where the partition's port limits bind. No partition has been built
with them yet. Flat timing across both levels is the check of every path
that crosses a partition boundary.

Power
-----

- VDD and VSS come from bumps in a checkerboard of 14.4 um, centred on the
  die, each a 10 um square pad. The tile draws no pad shapes: chip
  integration draws each pad on the Pad layer, with V9 only over the M9 strap
  of the pad's own rail, because a 10 um pad spans a strap of each rail. M9
  straps are 4.0 um wide and 7.2 um apart. Sites whose pad would leave the die,
  or whose strap the sensor's grid cuts away, are left out. The exact sites
  are in ``signoff/afft_tile.bumps.toml``, written by the power grid stage.
- VDDA is a separate net at core voltage for the sensor, 0.5 mW, fed from its
  own bump at the die centre (185.952, 150.384 um), over the sensor. It must
  never be joined to VDD in the chip's grid.
- Static IR drop is at most 2% per rail, VDDA included, as a share of the
  nominal 0.70 V. The drops of the two levels add, so the limit is shared as
  1.5% in the tile (from the bumps to the partitions' M6 supply pins and the
  top's cells) and 0.5% in the partition. VDDA has only the tile's share.
  The chip must deliver the nominal supply at the bumps. The two levels'
  drops together are also held within 2% of the slow corner's 0.63 V on
  every rail (12.6 mV), which ``make own-ir`` checks.
- Workload power at TT is 383.8 mW for the tile (T10 sign-off) and 84.1 mW
  for each partition (P11 sign-off), in ``func`` on the testbench's sustained
  workload. The tile's figure counts each partition at its stated macro
  power of 84.2 mW.
- Power per bump is not a limit. ``make own-ir`` reports at most 9.73 mW on
  a VDD pad and 9.74 mW on a VSS pad (T13, from commit 841c0fe), and the
  pads' currents add up to each rail's current within 0.1%. Earlier figures
  (6.17 and 6.75 mW on T10) counted each pad over a smaller square than the
  4 um that sign-off feeds about each of its points, and reached only 58% of
  the rail's current.
- Sign-off's IR run on VDDA counts the sensor at 1.00 mW, the specification's
  0.5 mW added to each sensor instance on top of the 0.5 mW leakage of the
  sensor's own Liberty, so VDDA's drop below is read for twice the sensor's
  power.

.. list-table:: Static IR drop of T13 and P15, as a share of 0.70 V and of the slow corner's 0.63 V
   :header-rows: 1

   * - rail
     - tile, limit 1.5% of 0.70 V
     - partition, limit 0.5% of 0.70 V
     - both levels, limit 2% of 0.63 V
   * - VDD
     - 0.945% (6.61 mV, 1.050% of 0.63 V)
     - 0.487% (3.41 mV, 0.541% of 0.63 V)
     - 10.02 mV, 1.591%
   * - VSS
     - 0.944% (6.61 mV, 1.049% of 0.63 V)
     - 0.463% (3.24 mV, 0.514% of 0.63 V)
     - 9.85 mV, 1.563%
   * - VDDA
     - 0.756% (5.29 mV, 0.840% of 0.63 V)
     - no VDDA
     - 5.29 mV, 0.840%

Against 0.63 V the partition's VDD drop (0.541%) exceeds its 0.5% share,
which is stated of 0.70 V; the two levels together stay within 2% of
0.63 V.

Sensor and keep-out
-------------------

The sensor is a 24 x 24 um macro at the die centre, body x 173.952 to
197.952 um and y 138.432 to 162.432 um. Its 6 um keep-out, x 167.952 to
203.952 and y 132.432 to 168.432 um, holds no cells, and no signal shapes on
M1 to M7 apart from the sensor's own nets in a corridor south of its pin row.
Only VDDA and VSS straps cross it on M8. In T13 the keep-out holds no cell
and no signal shape outside that corridor (own layout check). The tile GDS
leaves the sensor cell empty, so the sensor's layout from its owners must be
merged at the chip, and LVS of the merged tile must connect VDDA.

Resets and start-up
-------------------

Both resets are active low and are synchronized inside the tile for assertion
as well as release, so each clock must run while its reset is low. Either can
be asserted alone.

#. With ``clk`` and ``pclk`` running, hold ``rst_n`` low for at least 40 ns
   and ``presetn`` low for at least 200 ns. Both lengths are minimums for
   every reset, at power-up and later (*Ainslie-AFFT interface*, Clocks and
   resets).
#. Release them in either order. The core leaves reset by the fifth ``clk``
   edge after ``rst_n`` rises, and APB accesses are accepted from the sixth
   ``pclk`` edge after ``presetn`` rises.
#. Load all 55 entries of every coset's twiddle table over APB while the tile
   is disabled and idle, since the tables have no reset and are unknown after
   power-up and after scan test.
#. Set ``CTRL.ENABLE``. ``in_tready`` stays low until then.

``pclk`` may stop between APB accesses. The status synchronizers sample on
``pclk`` edges, so the first reads after a restart can return status from
before the stop.

In ``test_mode`` each reset port drives its reset tree directly, bypassing its
synchronizer, and must be low for at least one cycle of its clock.

Scan and test
-------------

The tile has full scan with 21 chains, none crossing a clock domain. SRAMs,
the sensor and the synchronizer flops are not on the chains.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
   * - 0 to 3
     - ``clk``
     - top core logic
   * - 4
     - ``pclk``
     - APB slave
   * - ``5 + 4c`` to ``8 + 4c``
     - ``clk``
     - partition ``u_coset<c>``

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 1.0 ns, ``pclk`` 5.0 ns
   * - ``shift``
     - 1
     - 1
     - both 10 ns

Every clock gate opens while ``scan_en`` is high, so every gated register
shifts. The tester has 6 ns of the 10 ns shift period at every chain end. The
project's scan shift simulation flushes all 21 chains on the final netlists
of T13 with P15 inside, and the four chains of P15 on its own.

What was run
------------

T13 and P15 are one ``make signoff`` on a clean checkout of commit b35dd0c
into an empty build folder, the build of release 1.0 (*Ainslie-AFFT release
1.0*). Their databases and layouts repeat those of T12 and P14 (commit
272c7fd) to the bit. P15 and T13 each say SIGNOFF PASS, and
``signoff run --release`` passes on each.

.. list-table:: Sign-off of the current layouts
   :header-rows: 1

   * - figure
     - partition (P15)
     - tile (T13)
   * - setup, ``func`` at SS
     - +51.8 ps
     - +1.8 ps
   * - hold, worst corner (FF)
     - +8.0 ps
     - +7.8 ps
   * - clock slew at TT
     - 41.3 ps
     - 45.7 ps
   * - port skew of ``clk`` at SS
     - 22.0 ps
     - 20.9 ps

.. list-table:: Flat timing of T13 with P15, worst slack
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - ``func``, SS
     - +30.1 ps
     - +12.2 ps
   * - ``func``, FF
     - +221.1 ps
     - +7.8 ps
   * - ``shift``, SS
     - +457.2 ps
     - +12.2 ps
   * - ``shift``, FF
     - +727.7 ps
     - +7.8 ps

- Flat timing and insertion ran on T13 with P15
  (``make own-flat-timing own-insertion``, sign-off extractions of both
  levels). The reports per path group, per port, per partition copy, for the
  sensor interface and for the clock crossings, and insertion per sink group,
  are the ones in the hand-off.
- Flat timing passes in every mode and corner. T10 and T11 had missed on
  paths into the partitions, which the views then read 18 to 100 ps too
  well (see Views).
- Flat insertion misses both its limits and stays open (see Clock).
- The pin map above is checked by ``make own-pin-map``
  (``checks/layout/pin_map.py``) against T13's final DEF and the LEF of
  its view stage, which the hand-off carries: all 903 signal pins lie in
  their row's edge, layer, range and order, 0.240 um deep, each on an even
  track of its layer; the LEF has the same pins with the same layers and
  rectangles, and its size is the DEF's die, which is the outline given
  above. The check ran from commit 841c0fe on T13's layout, after the
  build.
- The project's own layout checks pass on T13 and P15: sensor keep-out,
  floorplan and channels, pin sides and bands, partition utilization, SLVT
  share and static IR drop per rail. The scan shift simulation flushes all
  21 chains on the final netlists of T13 with P15 inside.
- Figures elsewhere in these notes that name T10 or P11 were not measured
  again on T13. P15's layout is P11's to the bit.
- No chip-level check has been run with these views.
