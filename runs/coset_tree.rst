P3: partition clock tree and global route
=========================================

Commit 06bec71, from the placed partition of P2, 4 threads. The tree uses
LVT BUFx12f, x8, x6f and x4f, clusters of 30 flops within 50 um, and no
non-default rule. The register files' clock pins are taken off before the
tree and joined afterwards through a buffer beside each file, fed from a net
of the ungated tree chosen by trial. Repair takes setup, then hold with a
10 ps margin at the fast corner. Global route uses M2 to M6 with
adjustments of 0.45 on M2, 0.30 on M3 and 0.10 above.

::

   CTS func: setup WNS 53.5 ps TNS 0.0 ps (slow), hold WNS 10.0 ps TNS 0.0 ps (fast)   (first run)
   GROUTE func: setup WNS -37.8 ps TNS -70.5 ps (slow), hold WNS -41.1 ps TNS -1806.3 ps (fast)   (first run)

.. list-table::
   :header-rows: 1

   * - figure
     - placed (P2)
     - after the tree and repair
     - at global route
   * - setup WNS / TNS, func, slow
     - +137.9 / 0 ps
     - +61.5 / 0 ps
     - -1.4 / -1.4 ps
   * - hold WNS / TNS, func, fast
     - -13.1 ps (ideal clock)
     - +10.0 / 0 ps
     - -27.6 / -830.3 ps
   * - insertion, pin to sink, min / max / mean
     - n/a
     - 290.6 / 363.4 / 320.0 ps
     - 317.2 / 413.2 / 352.5 ps
   * - spread of sink arrivals
     - n/a
     - 72.9 ps
     - 96.0 ps
   * - utilization
     - 43.3%
     - 47.5%
     - 47.5%
   * - overflow
     - n/a
     - n/a
     - 234 (M2 32, M3 50, M4 42, M5 63, M6 24)

Cluster settings compared at global route, each once:

.. list-table::
   :header-rows: 1

   * - setting
     - setup WNS
     - hold WNS
     - overflow
   * - clusters of 40 within 80 um
     - -37.8 ps
     - -41.1 ps
     - 304
   * - the tool's default clusters
     - -38.1 ps
     - -9.9 ps
     - 298
   * - clusters of 30 within 50 um (kept)
     - -1.4 ps
     - -27.6 ps
     - 234

Failures on the way. ``CTS-0118`` (no physical master for the dummy load
INVx3) stopped the first tree; ``-dont_use_dummy_load`` cured it. With the
register files hung straight on the nearest leaf they were clocked at 370
to 528 ps against the flops' 288 to 357 ps, hold fell to -230 ps and repair
stopped at ``RSZ-0060 Max buffer count reached`` after 7,589 buffers; the
buffer-and-feeder hookup replaced it. The router first saw no clock nets
(``GRT-0019 Found 0 clock nets``) until the SDC was read ahead of it.

Diagnosis. The insertion misses the plan's 270 ps from the partition pin to
any sink by 20 to 93 ps after the tree. The tree builder puts the 15 clock
gates on a tree of their own, so every gated sink sits about eight cells
deep, and it then pads the ungated flops with 4 or 5 delay buffers to match.
With the top's 280 ps that would give 570 to 643 ps against the 595 ps
limit. All the overflow lies in the east pin band (x above 140 um, y below
40 um), where about 480 pins on M4 meet 1,800 hold buffers; clock wires
detour there, which makes the port and drain flops the latest sinks and
gives the hold and setup misses at global route. The 9.9% area growth is
6,558 cells, 6,233 of them hold buffers, much of it for the register files'
50 ps hold time.

Next. A gate structure that keeps gated and ungated sinks at one depth,
pins on M6 as well as M4 in the pin band, a repair pass after global route,
and a check of clock slew against the 60 ps limit at the typical corner (one
rejected setting reached 88 ps at the fast corner). Not run: detailed
routing, the shift mode at global route.
