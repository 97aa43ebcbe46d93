P2 and T2: both levels placed after the resize
==============================================

Commit fbcb0e8 (RTL of da53bf2 is the same for these netlists), 4 threads.
The partition runs first, then its abstract (slow, fast and typical views,
one corner per session), then the tile.

::

   FLOORPLAN die 372.288 x 305.040 um (1.220:1), partitions 156.096 x 101.520 um at y 90.048 and 203.520
   FLOORPLAN spine x 156.096 to 216.192, lanes 12.048 and 12.048 um, channel 11.952 um
   PLACE cell area 5375.2 um2 (taps included), row area 12425.4 um2, utilization 43.3%      (afft_coset)
   PLACE func  slow  setup WNS    137.9 ps  TNS        0.0 ps  hold WNS     -9.4 ps     (afft_coset)
   PLACE func  fast  setup WNS    228.0 ps  TNS        0.0 ps  hold WNS    -13.1 ps     (afft_coset)
   PLACE cell area 7533.6 um2 (taps included), row area 30645.1 um2, utilization 24.6%      (afft_tile)
   PLACE func  slow  setup WNS     18.1 ps  TNS        0.0 ps  hold WNS     -9.4 ps     (afft_tile)
   PLACE func  fast  setup WNS    149.2 ps  TNS        0.0 ps  hold WNS    -12.5 ps     (afft_tile)
   PLACE shift slow  setup WNS    459.7 ps  TNS        0.0 ps  hold WNS     31.3 ps     (afft_tile)

.. list-table::
   :header-rows: 1

   * - figure
     - P1 / T1
     - P2 / T2
   * - partition utilization at placement
     - 48.0%
     - 43.3%
   * - partition WNS, func, slow
     - +115.3 ps
     - +137.9 ps
   * - tile WNS, func, slow
     - -80.6 ps
     - +18.1 ps
   * - floorplan check
     - fail (utilization)
     - 11 of 11 and 14 of 14 pass

The tile's five worst functional endpoints are a scan chain end
(``scan_out[3]``, +18.1 ps, whose last flop lies far from its west-edge
port), ``out_tvalid`` from the port gate (+59.9 ps) and the ``in_tvalid``
beat counter (+76 ps). Stitching each chain to end near its port would
recover the chain-end margin; it is not done yet.

Not run: clock tree, hold repair, routing, extraction and sign-off timing.
Hold figures are with ideal clocks. The pictures runs/afft_coset_place.png
and runs/afft_tile_place.png are from these runs.
