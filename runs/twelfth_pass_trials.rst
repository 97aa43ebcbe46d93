Trials beside the release 1.1 rebuild: ECO reroute, tile clock spread
=====================================================================

Three pieces of work ran beside the rebuild of release 1.1
(runs/twelfth_pass.rst), each in a scratch folder of its own. None is in the
build.

Incremental reroute of a short ECO list at the tile (trial d1)
--------------------------------------------------------------

Trial te2 (runs/eleventh_pass_trials.rst) listed 1,576 nets for the tile's
ECO round 1 and its incremental reroute left 2,016 router markers; the record
of that trial guessed that the untouched nets held the tracks over the new
cells' pins. Trial d1 repeated the round to read the markers themselves: the
change of te2 (``legalize_round`` sends only a reconnected cell's changed
pins' nets) cherry-picked onto commit d1d1345, which adds the slew margin and
round 3 of ee0ab77, run on te's routed database (te's global route with hold
repair, P16's views) on 6 threads, stopped after round 1's incremental route
with the marker report, the net list and the database kept. Its code is not
in the flow or the repository.

- Round 1 listed 1,624 nets: 836 cells added, resized or moved, and 1,155
  cells reconnected in place whose changed pins' nets were all among the new
  cells' nets already.
- One DRT-1231 retry, on the same flop as te2
  (``u_stream_out.g_coset[3].g_entry[9].data_q[101]``, D pin).
- The router's violations: 22,296 after iteration 0, 2,040 after iteration 5,
  and 2,040 at iteration 40, unchanged for 35 iterations. The route took 54
  minutes of the stage's 54.2.
- Of the 2,040 markers, 1,323 lie between two nets that were not on the
  list, 374 between a listed net and another, 211 against a supply net, 126
  against a cell, 6 on one net. They are shorts and end-of-line keep-outs on
  M2 to M4 for the most part.
- The 1,274 unlisted nets in those markers were compared between the routed
  database and the database after the incremental route: 1,149 of them had
  different wire lengths, so the router had ripped them up and routed them
  again itself. The listed nets did not find tracks held by untouched nets;
  the router took the neighbours up and could not close the region.
- The markers sit in 60 bins of 20 um, most of them in the band from x = 160
  to 220 um, the densest part of the tile.

An incremental detailed route on this tile does not converge even at 1,624
nets, where the same database routes clean when every net is routed again
(T15's whole reroutes: 0 markers, 29 minutes). Bringing a round under 2,000
nets therefore saves nothing at this density: the stage would spend the
incremental attempt and then the whole reroute. The round sizes are recorded
for this build in runs/twelfth_pass.rst; the target of fewer than 2,000 nets a
round, each routed incrementally, stays open.

Where T15's tile clock spread comes from (reading of release 1.1's layout)
--------------------------------------------------------------------------

Release 1.1 passed flat skew at SS with 97.2 ps against 100, and the tile's
own registers set it (runs/eleventh_pass.rst). Every tile flop's clock pin
was read on T15's final database with its sign-off extraction, at SS, func
mode, tile alone (``runs/tenth_pass_sinks.tcl``, 11,984 sinks; the paths of
the latest and earliest flops with ``report_checks -format
full_clock_expanded``):

- The sinks span 470.7 to 568.0 ps, but 11,848 of them (98.9%) lie within
  478 to 540 ps, a window of 62 ps. 79 sinks are later than 540 ps and 57
  earlier than 478 ps.
- The latest, 566.4 to 568.0 ps, are the eleven flops on two leaves of
  ``u_stream_out.g_coset[1].g_entry[2]``. Their common parent,
  ``clkbuf_3_5_0_..g_entry[2].entry_clk`` (BUFx8, LVT), stands at
  (216.8, 19.4) um, west of the SRAM ``u_taylor.u_intermediate0.u_macro``
  (x 226.0 to 259.2 um, y 0 to 84 um); its two leaf buffers stand at
  (265.8, 13.8) and (267.3, 12.2) um, in the channel east of that SRAM. The
  net spans 50 um in a straight line and is routed over 130.1 um in the
  routed database and 130.5 um in the final one
  (``runs/twelfth_pass_netlen.py``): it goes round the SRAM. At SS its wire
  adds 37.4 ps and the leaf buffer's input slew is 131.6 ps. The driver and
  both loads stand where the tree stage put them (the same places in
  cts.odb), so the tree builder clustered across the SRAM.
- The next latest, 548.1 to 550.2 ps, are 49 flops on six leaves of
  ``u_control.g_cfg[3].cfg_clk``; the same gate's other leaves read from
  519.8 ps (18 buffers deep against 19). That split was not traced further.
- The earliest, 470.7 to 477.3 ps, are flops of the Taylor stream on four
  leaves of ``u_taylor.u_stream.stream_clk`` and one of ``previous_clk``.

So the flat skew of 97.2 ps rests on a few leaves: one parent net that the
tree builder drew across an SRAM, and one gated group split by a buffer
level. A tree-stage step that moves a non-leaf clock buffer to its loads'
side of a macro, as the stage already moves leaf buffers to their flops
(``centre_leaf_buffers``), would answer the first; it is not written.

Tile register tree balanced on global-route parasitics (trial g1)
-----------------------------------------------------------------

The rebuild's tile (T16) read 471.6 to 524.0 ps at the tree stage and 486.7
to 612.9 ps at global route (spread 52.4 to 126.2 ps). The latest sinks at
global route were ``u_control.g_cfg[0]`` (612.9 ps) and the SRAM
``u_row_buffer.u_half1`` (577.9 ps against 506.8 to 513.0 ps for the other
three). Both hang on one feeder chain: ``clkbuf_1_1_0_clk`` at (187.3,
121.2) um, the repeater ``wire7300`` at (204.1, 157.1) um, then
``clkfeed_24_1`` to ``_3`` towards (160.4, 105.3) um. Read on T16's tree
database with the stage's own global route and at SS (a scratch script,
``report_checks -format full_clock_expanded``), the load on
``clkbuf_1_1_0_clk`` rose from 16.9 fF (placement estimate) to 34.3 fF,
``wire7300`` from 37.7 to 78.8 ps and ``clkfeed_24_2`` from 30.3 to 71.5 ps:
those wires cross the middle of the spine, where the sensor's keep-out stands
(the sensor is centred on the die), and global routing takes them round it.
The tree stage balances on the placement estimate, which does not see the
keep-out, an SRAM or a partition in a wire's way.

Trial g1 let the tree stage's register balance (``balance_register_tree``:
feeders, group and leaf delay chains, leaf flavour trims) read global-route
parasitics: one global route before it (227 s), then an incremental global
route before each estimate (5 to 37 s each), with the goal raised by the gap
between the two estimates' flop means (493.1 and 522.3 ps). It ran from
T16's placement with P18's views, on 4 threads, from a clone of commit
feb05fd (whose flow is d1d1345's) with the change uncommitted.

- On the session's own global route the balance brought the flops from
  425.8 to 616.8 ps to 510.5 to 577.9 ps.
- The stage's own report (placement estimate, as in the flow) then read
  457.2 to 527.4 ps (70.2 ps; T16: 52.4 ps), and the stage took 18.8
  minutes (T16: 13).
- The global-route stage, which routes afresh, read 486.8 to 623.7 ps
  (136.8 ps; T16: 126.2 ps). ``u_row_buffer.u_half1`` came back to
  493.8 ps, but the latest sink was now ``u_stream_out.g_coset[1].g_entry[2]``
  (623.7 ps), the group whose parent net went round an SRAM in T15.

A fresh global route sends other clock wires round the obstacles, so a
balance tuned to one global route does not hold for the next. The change is
not in the flow. What the trials point to is the wires' paths themselves:
clock nets that cross the sensor keep-out, an SRAM or a partition, planned
round them at the tree stage or routed ahead of the signal nets as the
trunk is.
