P1: partition placed in the plan's outline
==========================================

The partition was floorplanned at the plan's 150 x 98 um, snapped to
149.952 x 97.2 um, and placed with scan flops swapped and stitched.

::

   PLACE cell area 5359.6 um2 (taps included), row area 11156.2 um2, utilization 48.0%
   PLACE worst setup slack at the slow corner 115.286 ps

Diagnosis. The target is 48% of the area outside macros and halos at the
end of the flow. The clock tree, hold repair and timing repair add about 8
to 12% of cell area, so a partition that already sits at 48.0% when placed
ends near 53%. The cause is the netlist: 35,829 standard cells against the
plan's 26,000.

Fix. The outline grows to 156.096 x 101.52 um (width on the 0.192 um grid,
height a multiple of 2.16 um), which gives 12,425 um2 of rows, and the die
follows from it (design review R3-1). See P2.

Timing was not the issue: the worst path was a scan chain end at +115 ps,
and hold at the fast corner was -13.1 ps at the register-file data inputs,
which hold repair after the clock tree must cover.
