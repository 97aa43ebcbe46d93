P8 and T6: resized outline, matched clock trunk, new grid and port budgets
========================================================================

This pass takes the plan changes after the first full build into the flow
(specification, sections Floorplan, Clock tree, Power and Port budgets, and
rows F-1 to F-6 and R5-1 to R5-15 of the design review) and builds both
levels once more: partition run P8 and tile run T6. Threads are pinned as
before: 4, and 8 for detailed routing and the ECO stage.

Before the build
----------------

The revised specification was reviewed against the requirements alone, and
its 15 findings were resolved in the specification before the build (rows
R5-1 to R5-15). Trials that decided the settings, each on a copy outside the
build:

.. list-table::
   :header-rows: 1

   * - trial
     - what was tried
     - result
   * - partition outline
     - floorplan at 155.52 x 99.36 and 155.904 x 99.36 um
     - rows of 12,034.9 and 12,072.3 um2; with P7's 7.1% growth the second
       lands at about 47.8%, the middle of the band, and was taken
   * - partition at global route
     - new outline, 10 ps setup and hold margins, long wires buffered, flat
       550 ps budgets
     - 47.7% of the rows, setup +38.7 ps, hold +10.0 ps
   * - tile grid
     - T5's routed layout with the grid rebuilt, own analysis with
       sign-off's layer resistances, each partition at 83.80 mW
     - M7 over the partitions at 10.8 um: VSS 1.89%; at 7.168 um: 0.98%;
       at 5.376 um: VDD 0.95%, VSS 0.94%, VDDA 0.40% (taken)
   * - tile clock, five trials
     - matched trunk, leaves of 16 within 25 um, buffered clock gates,
       balanced subtrees, early port registers delayed
     - at the tree stage: pins 194 to 196 ps, tile registers 476 to 530 ps,
       port registers within 20 ps; at global route the Taylor read subtree
       stretched to 622 ps and clock slew reached 124.8 ps at SS

The partition's power now comes from ``u_coset2``, the copy with the
highest workload power on the P7 layout (``make power-copies``):

.. list-table::
   :header-rows: 1

   * - copy
     - power (mW)
   * - ``u_coset0``
     - 83.26
   * - ``u_coset1``
     - 83.77
   * - ``u_coset2``
     - 83.80
   * - ``u_coset3``
     - 83.74 (P7's sign-off run)

Port budgets
------------

``make partition-budgets`` times the routed tile flat with all four copies
and the partition alone, at SS for ``-max`` and FF for ``-min``, in both
modes, and writes the budgets files that the partition's SDCs source. From
T5 with P7, the worst copy of each group:

.. list-table:: func
   :header-rows: 1

   * - group
     - before
     - tile's worst max (copy)
     - tile's worst min (copy)
     - budget
   * - broadcast
     - 550 / 0
     - 420.8 (u_coset1)
     - -8.4 (u_coset2)
     - 550 / per port, down to -9
   * - configuration
     - 550 / 0
     - 247.1 (u_coset1)
     - -42.4 (u_coset2)
     - 550 / per port, down to -43
   * - reset
     - 550 / 0
     - 437.5 (u_coset1)
     - +112.9 (u_coset0)
     - 550 / 0
   * - result credit
     - 550 / 0
     - 143.1 (u_coset3)
     - -17.3 (u_coset2)
     - 550 / -18
   * - result and status out
     - 550 / 0
     - 425.4 (u_coset3)
     - -29.7 (u_coset1)
     - 550 / per port, down to -30
   * - scan in
     - 550 / 0
     - 626.1 (u_coset2)
     - +57.2 (u_coset0)
     - per port, up to 627 / 0
   * - scan out
     - 550 / 0
     - 632.3 (u_coset3)
     - +62.8 (u_coset0)
     - per port, up to 633 / 0

The ``-max`` budgets stay at 550 ps where the tile leaves less, since the
partition's sign-off entries hold every functional port to at least 550 ps.
The negative ``-min`` budgets on the configuration data are the flat hold
miss into ``u_coset2`` of T5.

P8
--

Run P8 was built with make from commit 02f97ff in a build folder of its
own, from the P7 build's synthesis (same inputs by content, so make kept it).

.. list-table::
   :header-rows: 1

   * - stage
     - P8
     - P7
   * - placement, utilization of the rows
     - 44.4%
     - 43.1%
   * - tree, insertion pin to sink at SS
     - 260.8 to 316.4 ps (spread 55.6)
     - 269.9 to 325.9 ps (spread 56.1)
   * - tree, func setup / hold after repair
     - -32.7 / +10.0 ps
     - +36.1 / +10.0 ps
   * - global route, func setup / hold after repair
     - +10.1 / +9.9 ps, no overflow, 47.7%
     - not comparable (repair at the tree only)
   * - detailed route
     - 19 minutes, 0 markers
     - 21 minutes, 0 markers

The tree stage could not repair setup on the configuration inputs: their
budgets now ask for a ``-min`` of down to -43 ps, hold repair puts a delay
cell of about 125 ps on each, and the ``-max`` budget of 550 ps leaves
420 ps in the partition after the uncertainty. Global-route repair then met
both, with a 10 ps margin.

The ECO stage edited 419 cells on 809 nets (128 data pins and 21 clock pins
over their limits, hold under 8 ps on 113 endpoints). Its reroute stopped on
a pin without access point (DRT-1231, ``u_twiddle.g_entry[1].value[3]/SI``),
routed that cell's nets again and ended with 57 markers, which the router
held from its 24th to its 40th iteration. A second pass around them (commit
02f97ff) ended with the same 57, so the stage kept the routed database
without any of its repairs, as it is written to. Sign-off of that layout
(``signoff run --record``):

::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 128 pins over; worst _41646_/A2 0.4325 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.021477 ns (at least 0), cfg_data[5] to cfg_data_q[5]$_DFF_P_/D; 17 of 10139 endpoints miss
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 78.072 ps (at most 60), u_twiddle.g_entry[3].value[62]$_DFF_P_/CLK; 14 of 4703 pins over
    PASS  ir           2 of 2 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF FAIL afft_coset (not signed off): 25 passed; failed: slack, clocks, electrical

Its IR drop is 0.487% (3.41 mV, at the twiddle table register file as in
P7), its die 15,490.6 um2 against the goal of 15,650 um2, port skew 36.9 ps
and power 83.82 mW.

The stage's failing round was repeated on a copy outside the build with its
markers kept. Of the 57, 32 lie between a net of the routed database and
one that the ECO created, 19 between two created nets and 4 between old
nets. The stage judged a cell changed by its master and place only, so a
gate whose inputs setup repair had swapped kept its nets' old wires, which
then ended on the other net's pin. The stage now also compares the net on
every pin (commit 08bf17f), and P9 is the partition's ECO stage run again
with it.

P9 is that rerun (commit 08bf17f). The stage now took 1,013 cells on 1,864
nets as changed, stopped on the same pin without access point, routed its
cell's nets again and ended with 191 markers, over the 100 for which it
tries a second pass, so the routed database stood again and the partition's
final layout, views and sign-off figures are P8's. The cause is open: the
19 markers between two nets that the ECO created are not explained by
stale wires, and the pin ``u_twiddle.g_entry[1].value[3]/SI`` loses its
access point in every ECO reroute of this outline.

P10 is the partition's ECO stage run again with a free site kept on either
side of every cell that a round moves (commit bdcf87f). Round 1 then routed
its 1,864 nets with no pin left without access point and no marker left:

::

    ECO 1013 cells added, resized, moved or reconnected, on 1864 nets
    ECO 1864 nets rerouted, 0 router markers left
    ECO round 1, both corners, free test inputs: setup WNS -30.3 ps TNS -96.5 ps (slow), hold WNS -62.2 ps TNS -828.5 ps (fast)
    ECO round 1 clock pin slew worst 158.8 ps (slow), 14 pins over 60 ps
    ECO round 1 data slew 4 pins over the Liberty limit

The padding cost timing: the round's cells, the moved leaf clock buffers
among them, were legalized further from where the repairs put them, and
setup, hold and clock slew came out worse than on the routed database
(+6.9, +0.9 and 85.0 ps). Round 2 added 219 cells for hold and met the
pin without access point again; its reroute left 84 markers, so round 1
stood. The finished layout reads:

::

    FINAL insertion at the slow corner over 4721 sinks: min 272.9 ps, max 435.2 ps, mean 307.4 ps, spread 162.4 ps
    FINAL func: setup WNS -60.0 ps TNS -515.7 ps (slow), hold WNS -62.2 ps TNS -770.6 ps (fast)

so P10 is worse than the routed P8 in timing and insertion, and was not
taken to sign-off. The padding must spare the moved leaf clock buffers, or
be kept to new cells, before the stage can stand.

T6
--

T6 was built with make from the P7/T5 build's tile synthesis, with the
partition's views of P8 (LEF held back with make -o while P9 ran; P9 left
them the same by content). Floorplan and grid at commit e1c49f6, the tree at
79ba979, the ECO stage at 08bf17f.

.. list-table::
   :header-rows: 1

   * - stage
     - T6
     - T5
   * - floorplan
     - die 371.904 x 300.768 um (1.237:1), channel 12.000 um, lanes
       12.048 um
     - 372.288 x 305.04 um, channel 11.952 um
   * - grid
     - 257 VDD and 257 VSS pads of 10 um (4,596 and 4,599 feed points), one
       VDDA point; the bump plan equals signoff/afft_tile.bumps.toml
     - 117 VDD and 110 VSS single points
   * - placement, func setup / hold at SS / FF
     - +88.6 / -23.5 ps
     - (see third_pass.rst)
   * - tree: partition clock pins
     - 203.7, 206.0, 205.5, 203.8 ps (u_coset1, 0, 2, 3 at SS)
     - north about 55 ps after south
   * - tree: tile registers and SRAMs
     - 491.1 to 551.4 ps, spread 60.3 ps
     - spread 139 ps at the tree stage
   * - tree: port registers
     - 1,138, 516.2 to 544.3 ps, mean 526.3 ps
     - one at 65.3 ps from the mean (sign-off)
   * - tree: setup / hold after repair, cells added
     - +30.3 / +9.8 ps, 13,604 (22.6%)
     - 10,751 (17.2%)
   * - global route
     - no overflow; tile registers 502.4 to 602.5 ps; setup +4.5 ps, hold
       -46.4 ps (hold is repaired in the ECO stage)
     - no overflow
   * - detailed route
     - 44 minutes, 2 markers after 20 iterations
     - 26 minutes, 6 markers

From the trunk's five buffers to the leaves, the tree stage's balance put
300 delay buffers ahead of 107 gated subtrees and 90 ahead of 56 leaves, and
needed no root delay, since the tile's flops' mean (525.1 ps) already lay
above the partitions' (511.1 ps). The four pins sit within 2.3 ps, against
the 55 ps by which T5's north pins trailed.

Global route stretched the Taylor stream subtree. One clock path at SS,
read on the globally routed database (``report_checks -format
full_clock_expanded``):

::

     2   23.1   42.6   28.2  519.5 ^ clkbuf_1_1__f_u_taylor.u_stream.read_clk/Y (BUFx12f_ASAP7_75t_L)
    16   14.4   26.8   94.8  614.3 ^ clkbuf_leaf_11_u_taylor.u_stream.read_clk/Y (BUFx12f_ASAP7_75t_L)
                28.2    3.4  617.7 ^ u_taylor.u_stream.group_word[116]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The leaf buffer's 94.8 ps holds about 70 ps of wire from its parent, a
6-fanout net of 41 fF: the upper levels of the tree builder's subtrees are
long wires, balanced on the placement estimate, and global routing makes
them slower. Shorter upper-level wires (repeaters on the tree's long nets
before the balance), or a balance read after global route, are the next
step; neither was tried.

The ECO stage on the routed tile read setup +5.5 ps, hold -50.9 ps at FF
(1,047 endpoints under 8 ps), clock slew up to 182.0 ps at SS on 77
register clock pins and 98 data pins over their limit. It changed 4,279
cells on 6,601 nets, stopped on a pin without access point
(``u_taylor.u_group.g_register[2].sum[245]/SE``), routed that cell's nets
again, and after 40 iterations of rerouting 6,644 nets left 2,179 markers
against the routed database's 2, so it fell back to the routed database.
The session then stopped with an error at the script's last line, because
the ECO script had been edited on disk while it ran (OpenROAD reads a
script as it goes), so T6 has no ECO database, final layout or sign-off
run. Every ECO reroute of this pass ended the same way, after packing
hundreds to thousands of new cells against locked neighbours; the stage now
keeps a free site on either side of every cell that it moves (commit
bdcf87f).

Pictures: runs/afft_coset_p8_final.png (P8, routed), runs/afft_coset_p10_final.png
(P10, after its ECO stage), runs/afft_tile_place.png and
runs/afft_tile_route.png (T6, placed and routed).

IR drop of the new grid on T6
-----------------------------

The tile's sign-off ``ir`` has not run on T6. The grid study's analysis
(OpenROAD's analyze_power_grid with sign-off's layer resistances, a script
outside the repository) ran on T6's routed database with the bump plan of
its grid stage, the instance power of T5's sign-off run (379.9 mW in all;
the 2,766 instances that T5 has and T6 lacks, and T6's new cells, left out), 6 mW for each 256 x 256 SRAM
and 83.82 mW for each partition (P8's workload power):

.. list-table::
   :header-rows: 1

   * - rail
     - T6, new grid (own analysis)
     - T5, old grid (sign-off)
   * - VDD
     - 0.95% (6.66 mV)
     - 3.07%
   * - VSS
     - 0.95% (6.65 mV)
     - 3.29%
   * - VDDA
     - 0.40% (2.79 mV)
     - 0.78%

The analysis read within 0.16% of sign-off on T5 in the grid study, so the
grid meets the tile's 1.5% with room; the check that decides is sign-off's
on a final T6 layout.
