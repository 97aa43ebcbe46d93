Ainslie-AFFT releases
=====================

Release 1.1
-----------

Release 1.1 hands chip integration the same tile ``afft_tile`` and
partition ``afft_coset`` as release 1.0, with the clock trees rebuilt to one
target latency (specification, Clock tree). The function is unchanged: the
RTL is that of release 1.0.

**The release is not signed off.** The partition says SIGNOFF PASS, also
with ``--release``. The tile fails sign-off on data slew at six pins of one
net, and flat timing misses hold at the slow corner by 0.1 ps on one path.
Flat clock insertion and skew, missed in 1.0, pass.

What was built
~~~~~~~~~~~~~~

Release 1.1 is commit 2d21089: a fresh clone of f1ea300 into an empty build
folder, and one command::

    make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_CORES=8

During the build the clone was moved to 2d21089, which renews the
partition's record and changes no input of any stage (runs/eleventh_pass.rst).
The command built the partition (run P17) and the tile (run T15) from
synthesis to GDS, signed off each level, ran the own checks and collected
the hand-off. The partition's sign-off was run again with ``--record`` and
``--release`` from the same clone.

What changed from 1.0
~~~~~~~~~~~~~~~~~~~~~

- Clock: each partition copy balanced leaf by leaf to a goal and trimmed by
  threshold voltage once routed (33.4 ps from its pin at SS, 71.9 ps in
  1.0); the tile's trunk with feet below the splits, a double-spacing rule
  and a check after routing (pins within 2.7 ps, 31 to 37 ps apart in 1.0);
  the tile's registers aimed at the target latency.
- The MANIFEST says which reports to use for hold across the partition
  boundary.
- The port budgets are those of 1.0 (from T5 with P7). The slack-based
  generator and ``make budget-check`` are in the release commit but were not
  used to build it.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - verdict (run)
   * - ``afft_coset``, ``signoff run``
     - **SIGNOFF PASS**, 28 checks (P17, with ``--record``; the run in
       ``make signoff`` failed ``record`` alone, setup having moved from
       +51.8 to +29.6 ps): setup +29.6 ps at SS, hold +8.3 ps at FF, clock
       slew 35.1 ps at TT, port skew 18.4 ps, IR drop 0.487% VDD and 0.463%
       VSS of 0.70 V, DRC and LVS clean
   * - ``afft_coset``, ``signoff run --release``
     - **SIGNOFF PASS**, 29 checks (P17)
   * - ``afft_tile``, ``signoff run``
     - **SIGNOFF FAIL** (T15): ``electrical``, 6 pins of one net over the
       320 ps slew limit at SS, worst 340.9 ps. 29 checks pass: setup
       +11.0 ps at SS, hold +5.2 ps at FF, clock slew 41.9 ps at TT, port
       skew 19.8 ps, IR drop 0.945% VDD, 0.944% VSS and 0.756% VDDA of
       0.70 V, DRC, LVS, ``levels``, ``record``
   * - ``afft_tile``, ``signoff run --release``
     - not run (the level fails sign-off)
   * - flat timing across both levels (own check)
     - **FAIL**: hold at SS -0.1 ps on one path out of ``u_coset0``, in
       ``func`` and ``shift``; setup +7.7 ps at SS and +210.9 ps at FF, hold
       +5.2 ps at FF
   * - flat clock insertion and skew (own check)
     - pass: 470.7 to 568.0 ps at SS, skew 97.2 ps (80.3 ps at TT, 75.6 ps
       at FF), against 595 and 100 ps
   * - four-state reset, scan shift through 21 chains, SLVT share, sensor
       keep-out, floorplan and utilization (48.44%), IR per rail and both
       levels together (1.591% VDD, 1.563% VSS, 0.840% VDDA of 0.63 V), pin
       map (own checks)
     - pass (T15 with P17)

IR figures: each level's drop is stated against the nominal 0.70 V, as
sign-off states it; against the slow corner's 0.63 V the partition reads
0.541% VDD and 0.514% VSS, and both levels together 10.02 mV (1.591%) on
VDD and 9.85 mV (1.563%) on VSS, within 2% of 0.63 V.

What sign-off left partial
~~~~~~~~~~~~~~~~~~~~~~~~~~

From sign-off's own notes on this build:

- RTL-to-netlist equivalence is not a full proof: 275 of 15,604 compare
  points of the partition and 82 of 39,632 of the tile rest on 20,000
  random cycles.
- DRC ran on a sample of windows: 36 of the partition's 160 and 236 of the
  tile's 1,178.
- LVS: the kit has no LVS deck, so the GDS's metal and vias were traced to
  the cells' pins and no device was extracted; at the tile the partition is
  traced to its pins and not checked inside.
- The SRAM and register file views are typical only, so every path through
  them is an estimate, with a 10% derate.

Hand-off contents
~~~~~~~~~~~~~~~~~

As for 1.0 (below), from this build: ``build/handoff`` with 77 files and
their sha256 sums in ``MANIFEST``, which names commit 2d21089 and now says
that hold across the partition boundary is judged with the flat reports
(the section "out of u_cosetN" of ``afft_tile_flat_MODE_CORNER.u_cosetN.rpt``),
since the partition's Liberty views hold late clock-to-output delays only.
The budgets files in the hand-off are those the partition was built with
(from T5 with P7).

Pending list
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - figure and cause
   * - tile data slew
     - 6 pins of ``_03889_`` up to 340.9 ps against 320 ps at SS (T15). The
       net read 301.6 ps once routed; the ECO stage's second whole reroute
       moved it over, and no round followed. Commit ee0ab77 (after the
       release) repairs within 30 ps of the limit and adds a third round;
       on T15's routed database it left no miss. Not built.
   * - flat hold at SS
     - -0.1 ps, ``u_coset0/u_drain.result_data[105]`` to
       ``u_stream_out.g_coset[0].arrive_data[105]`` (T15 with P17). The
       tile's sign-off reads the path through the partition's late-only
       view; the partition's result hold budget let it read up to 25.5 ps
       more slack alone than flat. Budgets regenerated from this build
       (2087589, after the release) ask 17 ps more. Not built.

The 1.0 pending row on flat insertion and skew is closed by this build.

Release 1.0
-----------

Release 1.0 hands chip integration the Reed-Solomon encoder tile
``afft_tile`` (additive FFT over GF(2^64), rate 1/4) in ASAP7 at 1.0 GHz,
with its hardened partition ``afft_coset`` (four copies in the tile) and the
thermal and voltage sensor as a black box.

**The release is not signed off as a design.** Each level says SIGNOFF PASS
and ``signoff run --release`` passes on each, but the project's own flat
check of clock insertion and skew misses its limits, and stays on the
pending list (see Open items).

What was built
~~~~~~~~~~~~~~

Release 1.0 is built from commit b35dd0c: a fresh clone into an empty build
folder, and one command::

    make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_CORES=8

It builds the partition (run P15) and the tile (run T13) from synthesis to
GDS, signs off each level, runs the project's own checks, and collects the
hand-off (``make handoff``). ``signoff run --release`` then ran on each
level from the same build. P15 and T13 repeat P14 and T12, built from
commit 272c7fd, to the bit (every stage database, the GDS geometry and the
sign-off figures). The run is recorded in runs/ninth_pass.rst.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - verdict (run)
   * - ``afft_coset``, ``signoff run``
     - **SIGNOFF PASS**, 29 checks (P15): setup +51.8 ps at SS, hold +8.0 ps
       at FF, clock slew 41.3 ps at TT, port skew 22.0 ps, IR drop 0.487%
       VDD and 0.463% VSS, DRC and LVS clean
   * - ``afft_coset``, ``signoff run --release``
     - **SIGNOFF PASS**, 29 checks (P15)
   * - ``afft_tile``, ``signoff run``
     - **SIGNOFF PASS**, 30 checks (T13): setup +1.8 ps at SS, hold +7.8 ps
       at FF, clock slew 45.7 ps at TT, port skew 20.9 ps, IR drop 0.945%
       VDD, 0.944% VSS and 0.756% VDDA, DRC and LVS clean
   * - ``afft_tile``, ``signoff run --release``
     - **SIGNOFF PASS**, 30 checks (T13)
   * - flat timing across both levels (own check)
     - pass in ``func`` and ``shift`` at SS and FF: ``func`` setup +30.1 ps
       and hold +12.2 ps at SS, setup +221.1 ps and hold +7.8 ps at FF
   * - flat clock insertion and skew (own check)
     - **miss**: 462.3 to 630.6 ps at SS against 595 ps, skew 168.3 ps
       against 100 ps (see Open items)
   * - four-state reset, scan shift through 21 chains, SLVT share, sensor
       keep-out, floorplan and utilization, IR per rail, pin map (own
       checks)
     - pass (T13 with P15; the pin map and the pads' currents from commit 841c0fe, run on the same layouts after the build)

Hand-off contents
~~~~~~~~~~~~~~~~~

``make handoff`` (part of ``make signoff``) collects, under
``build/handoff``, from the routed databases and committed files alone:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - folder
     - files
   * - ``afft_tile/``
     - ``final.gds`` (the sensor cell left empty, a black box), ``final.v``,
       ``afft_tile.lef``, Liberty ``afft_tile_slow.lib``,
       ``afft_tile_typical.lib``, ``afft_tile_fast.lib``, SPEF
       ``afft_tile_SS.spef``, ``_TT``, ``_FF``, the SDC per mode
       (``afft_tile.func.sdc``, ``afft_tile.shift.sdc``) and the budgets the
       level was closed to (``afft_tile_budgets.sdc``)
   * - ``afft_coset/``
     - the same views of the partition, and its port budgets per mode
       (``afft_coset.func.budgets.tcl``, ``afft_coset.shift.budgets.tcl``)
       that its SDC sources, so that a partition rerun closes against the
       tile as built
   * - ``thermal_voltage_sensor/``
     - the sensor's LEF, Liberty at SS, TT and FF, and its simulation model,
       written by the project from the sensor's specified figures
   * - ``timing/``
     - flat timing reports across both levels with extracted parasitics, at
       SS and FF in ``func`` and ``shift``: the summary per path group, the
       worst paths of each group (ports in and out, into and out of each
       partition copy, the sensor interface on ``pclk``, the clock
       crossings), and flat insertion and skew per sink group at SS, TT and
       FF
   * - ``MANIFEST``
     - the sha256 of every file, the commit it was built from, and the notes
       below

Notes that travel with the views (also in the ``MANIFEST``):

- The kit's SRAM and register file Liberty views are typical only. The
  Liberty views of both levels time every path through an SRAM or register
  file on them, at every corner, with a 10% derate, so those arcs and the
  flat figures through them are estimates.
- Each level's SS, TT and FF SPEF files hold one extraction, since the kit
  has one set of extraction rules.
- The SDC files source the sign-off command's ``sdc.tcl`` for
  ``at_mean_arrival``, the mean register clock arrival that every port
  budget counts from.
- The partition's Liberty views carry, in each input's setup and hold
  constraint, the share of its own timing that the model writer leaves out
  (the SDC's derates and the input slew); the margins stand beside the views
  in the build (``views/afft_coset_CORNER_margins.txt``).

How to place and connect the tile (outline, pin map, clock entry and
insertion, port budgets, bumps and IR shares, VDDA and the sensor keep-out,
reset sequence, scan) is in *Ainslie-AFFT integration notes*; what is seen
at the ports and in the registers is in *Ainslie-AFFT interface*.

Open items
~~~~~~~~~~

One row stands on the pending list (``signoff/pending``):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - item
     - best figure, and this build's
     - cause
   * - flat clock insertion and skew, at most 595 ps from ``clk`` to any
       flop or SRAM clock pin and 100 ps of skew, at SS
     - best: T11 with P11, 476.0 to 594.9 ps, skew 118.9 ps (insertion
       met, skew missed). This build, T13 with P15: 462.3 to 630.6 ps, skew
       168.3 ps (both missed); at TT 106.3 ps of skew, at FF 84.2 ps
     - each partition copy spreads 71.9 ps from its pin; the east copies
       come 31 to 37 ps after the west ones, all of it on the east lane's
       foot-to-split trunk net, which the router sends through the west
       lane; the tile's registers (542.1 to 630.6 ps) come after all four,
       balanced to the latest gated group, which one late leaf set 48 ps
       later than in T11. Missed by seven runs (T5, T7, T9, T10, T11, T12,
       T13); trials of a mended tree at global route were not routed

Other weaknesses stand in the README under What is open: the views'
margins at 36 high-slew partition pins, the partition budgets still from an
early run, the tile's ECO rounds that route every net again, the partition
views' late-only delays, sign-off's VDDA drop read for twice the sensor's
power, and the mutant survivors that no test reaches from the ports. No
chip-level check has been run with these views.

Rebuilding
~~~~~~~~~~

On a machine with the tools that the README names::

    git clone <repository> && cd <repository> && git checkout b35dd0c
    mkdir -p build
    make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_CORES=8

The thread counts are those of the run above; the flow repeats exactly at
fixed thread counts (T13 and P15 repeat T12 and P14, built from 272c7fd, to
the bit). ``make signoff`` ends with ``make handoff``; the ``MANIFEST`` then
names the commit. The commits after b35dd0c change no RTL, constraint, view,
flow stage or sign-off configuration: they add two own checks (the pin map
and the pads' currents, 841c0fe) and the records.
