P15 and T13: the release build, and the clock lanes read once routed
====================================================================

This pass builds release 1.0: one ``make signoff THREADS=4 ROUTE_THREADS=8
SIGNOFF_CORES=8`` on a fresh clone of commit b35dd0c with build/ linked to
an empty folder (partition P15, tile T13), then ``signoff run --release`` on
each level from the same build. The flow of b35dd0c is 272c7fd's (T12, P14)
with one change: the view stage stops on a constraint table written over
several lines instead of passing it unpatched. The six views of this build
are written one line per table, so their content is unchanged.

Alongside the build, the cause of the east copies' late clock was read from
T12's routed database, and three trials of a mended tree were run on T12's
placement through global routing. Two own checks were added after the build
and run on its layouts.

Clean build
-----------

A fresh clone of commit b35dd0c, with build/ linked to an empty folder, ran
``make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_CORES=8`` as one command
from 03:28. The tree trials below and two CI runs ran beside it, so some
stages took longer than in T12.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - partition to GDS and views (P15)
     - 1 h 3 min (route 19.5 min, ECO 26.9 min)
     - final database identical to P14's
   * - partition sign-off
     - 14 min
     - **SIGNOFF PASS**, 29 checks: setup +51.8 ps, hold +8.0 ps, clock
       slew 41.3 ps at TT, port skew 22.0 ps, IR 0.487%
   * - tile to GDS (T13)
     - 1 h 48 min (place 5.5, tree 13.5, global route 5, route 24.7, ECO
       50.6)
     - 0 router markers; database identical to T12's
   * - tile sign-off
     - 43 min
     - **SIGNOFF PASS**, 30 checks, ``record`` against T12's figures
       included: setup +1.8 ps at SS (``out_tready`` to
       ``u_stream_out.g_coset[1].u_spare_gate``), hold +7.8 ps at FF, clock
       slew 45.7 ps at TT, port skew 20.9 ps (``pclk``) and 19.0 ps
       (``clk``), IR 0.945%, DRC and LVS pass
   * - own checks and ``make handoff``
     - 54 min
     - four-state, scan shift (21 chains), SLVT, keep-out, floorplan, utilization and IR per rail pass; flat timing passes; flat insertion misses (462.3 to 630.6 ps, skew 168.3 ps at SS; 106.3 ps at TT; 84.2 ps at FF passes). The hand-off was built (MANIFEST from commit b35dd0c, 77 files). ``make signoff`` ended at 08:18 with status 2, on ``own-checks`` alone
   * - ``signoff run --release``, partition
     - 20 min, 4 cores, beside the tile's build
     - **SIGNOFF PASS**, 29 checks
   * - ``signoff run --release``, tile
     - 46 min, 8 cores, beside the own checks
     - **SIGNOFF PASS**, 30 checks

Reproduction
------------

P15 and T13 are the same design as P14 and T12, built by the same flow but
for the view stage's new stop, which did not fire. Both levels came out the
same to the bit:

- every stage database of both levels (``floorplan``, ``pdn``, ``place``,
  ``cts``, ``groute``, ``route``, ``eco`` and ``final.odb``) has the sha256
  of its P14 or T12 counterpart;
- the final GDS files differ only in their date records: KLayout's layout
  comparison finds both levels identical (117 and 170 cells);
- the partition's views and margins are byte-identical; the budgets SDC
  differs only in its date line;
- the sign-off figures of both levels equal those in runs/signoff.csv,
  which ``record`` checked.

So the flow repeats exactly at fixed thread counts across two clean builds
on two clones, and every figure measured on T12 and P14 holds for T13 and
P15.

Why the east copies come late
-----------------------------

The tile reaches the four partition clock pins through a trunk along the
strip's north side, a foot buffer per spine lane beside the axis, a split
buffer in each lane level with the midpoint of its two pins, and a buffer
beside each pin (runs/sixth_pass.rst). At the tree stage the four pins lie
within 1.2 ps of each other (placement parasitics). Once routed, the east
ones come 31 to 37 ps later. A flat session of T12 with P14 at SS
(sign-off's extractions, the functional SDC without its clock driver)
expanded the clock path to a register file in each copy:

.. list-table:: Clock path to ``u_cosetN/u_bank1.u_macro/rclk`` at SS, T12 with P14, arrival in ps
   :header-rows: 1

   * - stage
     - ``u_coset0`` (SW)
     - ``u_coset2`` (NW)
     - ``u_coset1`` (SE)
     - ``u_coset3`` (NE)
   * - ``clktrunk_1`` (strip)
     - 56.0
     - 56.0
     - 56.0
     - 56.0
   * - foot buffer
     - 98.8
     - 98.8
     - 99.2
     - 99.2
   * - split buffer
     - 146.4
     - 146.4
     - 178.0
     - 178.0
   * - buffer at the pin
     - 181.2
     - 183.5
     - 217.9
     - 214.7
   * - register file clock
     - 462.3
     - 464.7
     - 499.2
     - 495.9

The session is runs/ninth_pass_lanes.tcl; the nets' routed lengths and
guides come from runs/ninth_pass_nets.py on T12's final and global-route
databases. The whole difference arises on one net, from the east foot
buffer to the east split buffer: 78.8 ps for that stage against 47.5 ps in
the west. The
two nets have the same Manhattan length (94 um: 22.5 um across, 71.5 um up),
but the east one was routed over 172.1 um (M7 74.9 um, M6 60.0 um), against
94.7 um in the west, and runs from x = 159.3 um, in the west lane, to
210.0 um, up to y = 169.3 um. Its extracted resistance is 2,750 ohm against
1,642 ohm, its capacitance 32.2 fF against 19.2 fF. The detour is already in
T12's global route: that net's guides span x = 156.8 to 210.3 um, and with
global-route parasitics the east pins read 36 to 41 ps after the west ones
(u_coset0 204.8 ps, u_coset1 246.2 ps, u_coset2 209.3 ps, u_coset3
240.7 ps). The router took the east net's vertical run through the west
lane. The lanes' M7 straps do not explain it (the east lane has fewer below
y = 131 um); the east half of the spine carries the result path to the
``out_tdata`` pins, and global routing needed 16 extra iterations to clear
its overflow, so the east lane is the more crowded, but which nets pushed
the trunk out was not traced.

Trials of a mended tree, at global route
----------------------------------------

Each trial ran the tree stage and the global route stage on T12's placed
database (``place.odb``, identical to T13's) with 4 threads, in a scratch
folder, with the flow changes in runs/ninth_pass_trials.patch; none of them
is in the flow. Figures are at the slow corner with global-route parasitics,
from the stage's report and the session in runs/ninth_pass_pins.tcl.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - trial
     - change
     - partition clock pins (ps)
     - tile registers (ps)
   * - T12 as built
     - -
     - W 204.8, 209.3; E 246.2, 240.7
     - 567.8 to 640.4, mean 591.4 (spread 72.6)
   * - 1
     - each foot buffer stands below its split buffer, so the turn is on
       the strip's net and each lane's net runs straight up
     - W 200.1, 196.2; E 223.1, 212.4
     - not read (the register tree is built as in T12)
   * - 2
     - trial 1; the register tree's balance goal is capped at the pins'
       mean plus the partition's mean insertion (324.2 ps) plus 5 ps, and a
       group past the cap is re-hung at its gate or leaf input on an earlier
       net of the ungated tree within 40 um; at global route, each pin
       earlier than the latest gets delay buffers ahead of its pin buffer
       (three rounds, incremental routing)
     - W 258.0, 257.5; E 248.2, 251.3 (before the delay: W 199.7, 200.6;
       E 222.0, 211.5)
     - 514.6 to 607.2, mean 537.5 (spread 92.5)
   * - 3
     - trial 2 with the cap 25 ps lower (the partition's mean less 20 ps)
       and no delay at global route
     - W 202.5, 201.9; E 238.9, 220.1
     - 508.8 to 601.6, mean 539.5 (spread 92.8)

What they show:

- Standing the feet below the splits keeps the lanes' nets in their lanes
  (the east net's guides span x = 203.5 to 210.3 um), and halves the east
  lag in trial 1, but the lag moves between runs of the same change (12 to
  23 ps in trial 1, 18 to 37 ps in trial 3), since the east lane stays the
  more crowded.
- Delay buffers at global route overshoot: every round of incremental
  routing moved the pins again (u_coset1 from 222.0 to 248.2 ps with no
  buffer of its own in the first round), and after three rounds the four
  pins were within 9.8 ps but 40 to 58 ps later than before, which costs
  the partitions' insertion as much as the lag did.
- Capping the goal brings the tile's registers 54 ps earlier on average
  (trial 2), but not below a mean of about 537 ps: some gates have no
  earlier net within reach, and the subtrees below the output stage's
  gates stay near 585 ps at the tree stage. A lower cap (trial 3) re-hung
  more groups without moving the mean. The registers' spread rose from
  72.6 to 92.5 ps.
- The tree stage and global route read the clock later than the routed
  extraction does: T12's west pins at 204.8 ps at global route against
  181.2 ps at the pin buffer once routed, its registers' mean 591.4 ps
  against 568.0 ps. A goal set at the tree stage has to allow for that.

Taken together the trials do not bring the window near 100 ps: at global
route the tile's registers alone spread over 92.5 ps in trial 2, and the
partitions' own 71.9 ps has to fit in the same window. None of them was
routed. Closing it needs the lanes equal once routed (a lane balance read
after detailed routing, or the trunk's nets routed ahead of the rest), and
the tile's register tree both earlier and tighter, which the cap alone did
not give: the subtrees below the output stage's gates have to become
shallower.

Checks added after the build
----------------------------

Both checks come from commit 841c0fe and ran on T13 and P15 after the
build; neither changes the layouts.

- ``make own-pin-map`` (``checks/layout/pin_map.py``) reads the outline and
  the pin map table of the integration notes and checks every signal pin of
  the tile's final DEF against its row (edge, 0.240 um depth, layer, range
  or listed positions, order along the edge, an even track of its layer),
  and the view stage's LEF against the DEF (the same pins with the same
  layers and rectangles, its size the die). On T13: all 903 signal pins in their rows (8 rows), and the LEF's 903 pins equal to the DEF's. It was seen
  to fail on T12's files with four bad inputs made by hand: ``clk`` and
  ``rst_n`` swapped in the notes' row, one LEF pin moved by 48 nm, one DEF
  pin moved off its track, and the output row's range cut short by 72 nm.
- ``make own-ir`` (``checks/layout/ir_drop.py``) counted each bump's current
  over a 1.6 um square about each of its points, while sign-off feeds a
  4 um square on M9 about each point (its solver script). The pads of T10
  and T12 then carried only 58% of each rail's current. With the 4 um
  square they carry all of it: on T13, the VDD pads carry 547.3 mA of the rail's 547.1 mA and the VSS pads 548.7 of 548.6 mA; the worst pad draws 9.73 mW (VDD, at 2.7, 272.8 um) and 9.74 mW (VSS), the mean 1.49 mW over 257 pads of each rail, against 6.17 and 6.75 mW with the old square. Power per bump stays a
  report without a limit, but a pads' sum more than 5% off the rail's
  current now fails the check; with the old square it fails on T12's run.
  VDDA has one pad, which carries the rail's own figure; the solver's
  segments about it sum to 2.3 mA against 1.4 mA, since the file gives no
  direction of current.

Sign-off's IR run on VDDA feeds the sensor 1.00 mW (its solver script),
where the power check counts 0.5 mW: the 0.5 mW that the specification
gives the sensor is added to each sensor instance on top of the 0.5 mW
leakage in the sensor's own Liberty. VDDA's 0.756% is therefore read for
twice the sensor's power. The Liberty was left as built.

What was not done
-----------------

- None of the tree trials was routed, and no build with them was run; the
  flow of the release is b35dd0c's.
- The cause of the east trunk net's detour in global routing was not traced
  to the nets that crowd the east lane.
- ``view_margins`` still looks up the clock sources twice, and
  ``abstract.tcl`` walks the margins again for its log line; both were left
  so that the views stay byte for byte those of P14.
