Trials beside the release 1.1 build: hold at global route, ECO net lists, budgets
================================================================================

Four pieces of work ran beside the release 1.1 build (runs/eleventh_pass.rst),
each in a scratch folder of its own. None of them is in the release build.

Tile hold repair at global route (trial te)
-------------------------------------------

The tile's global-route stage skips repair (``GROUTE_REPAIR=0``), because in
run T4 hold repair on global-route parasitics had not finished its first pass
over 1,209 endpoints after 25 minutes; the ECO stage repairs hold on the
routed database instead. In T14 that left 1,356 endpoints under the 10 ps
margin at the ECO stage, 733 hold buffers and 6,658 nets to reroute, more
than the 2,000 at which a round routes every net again (67 minutes).

Trial te ran the tile's global-route stage with repair, from trial d's tree
stage (the final flow's tile tree on T14's placement, P16's views), on 4
threads, then the trunk trim, detailed routing (8 threads) and the ECO stage
(8 threads), from a clone of commit d23d526.

.. list-table:: Trial te against T14 (both at SS for setup and insertion, FF for hold)
   :header-rows: 1

   * - figure
     - T14 (no repair at global route)
     - te (repair at global route)
   * - global route, before repair: setup, hold
     - +5.4 ps, -29.8 ps (TNS -427 ps)
     - -0.5 ps, -25.6 ps (TNS -1,665 ps, 1,083 endpoints under 10 ps)
   * - global route, after repair
     - (no repair)
     - +13.0 ps, +6.4 ps; 1,363 cells added
   * - global-route stage time
     - 4.4 min
     - 23.8 min (about 19 of them in hold repair, one thread)
   * - routed hold, worst and endpoints under 8 ps
     - -31.1 ps, 749
     - -7.4 ps, 504
   * - ECO round 1: hold buffers, cells changed, nets to reroute
     - 733, 3,758, 6,658 (whole reroute)
     - 468, 1,645, 2,988 (whole reroute)
   * - ECO round 2: cells changed, nets to reroute
     - (none)
     - 496, 2,008 (whole reroute; the trial was stopped here)

Repair at global route cut the routed hold misses to a quarter of their depth
and halved the first ECO round, but both rounds still listed more than 2,000
nets. It costs 19 minutes at global route, about the time of one whole
reroute saved only if the rounds fall under the limit.

Nets that an ECO round reroutes (trial te2)
-------------------------------------------

Each ECO round counted every net of every cell whose state changed. A flop
behind a new hold buffer changes only the net on its D or SI pin, but its
clock, scan enable and output nets were listed too, so each hold buffer
brought about four nets besides its own two, and every rerouted leaf clock net
undid the leaf trim that the round had just made on the routed parasitics.

Trial te2 ran the ECO stage on te's routed database with ``legalize_round``
changed so that a cell that kept its master and place stays locked through
legalisation and sends only its changed pins' old and new nets to the router
(a change on a scratch branch on top of 2d21089, whose commit is not in
this repository and which is not in the flow).

- Round 1 listed 1,576 nets (te: 2,988): 794 cells added, resized or moved,
  851 cells reconnected in place, whose changed pins' nets were all among the
  new cells' nets already.
- The incremental reroute of those nets (one DRT-1231 retry, on a flop whose
  D pin had lost its access point) left 2,016 router markers against 0
  before, so the round fell back to a whole reroute, as the stage does.

The list is now right, but an incremental reroute of about 1,600 nets around
hundreds of new cells between locked neighbours does not route clean. This
record first said that the nets left untouched held the tracks over the new
cells' pins; that was a guess, and trial d1 (runs/twelfth_pass_trials.rst)
read the markers and showed it wrong: the router had taken most of those
neighbours up and routed them again itself, and stalled. The change is
therefore not in the flow. A round that reroutes the nets around
each new cell as well, or fewer new cells (repair earlier, as in te), remains
to be tried.

Slew margin and a third ECO round (trial t15eco)
------------------------------------------------

T15 failed sign-off on data slew alone: six pins of one net
(``_03889_``, from ``u_taylor.u_stream.store_rotate[0]``'s QN to four
placement buffers and a hold buffer, 58 um across) at up to 340.9 ps
against 320 ps at SS. A session on T15's routed database read that net at
301.6 ps, under the limit, so no round repaired it; the ECO stage's two
whole reroutes moved it 39 ps, and round 2 was the last. At routing 27 pins
were over the limit, 89 within 30 ps of it.

Commit ee0ab77 (on main after the release build) repairs every net within
30 ps of the limit, and adds a round 3 of repeaters alone when round 2 leaves
a miss. Trial t15eco ran T15's ECO stage again with it, from T15's routed
database, on 8 threads:

.. list-table:: T15's ECO stage and trial t15eco
   :header-rows: 1

   * - figure
     - T15 (release build)
     - t15eco (ee0ab77)
   * - round 1: cells, nets, reroute
     - 3,033, 5,812, whole
     - 3,159, 6,147, whole
   * - round 1: data slew misses left
     - 12
     - 0
   * - round 2: cells, nets, reroute
     - 797, 2,524, whole
     - 762, 1,977, incremental (0 markers)
   * - end: data slew misses, hold at FF, setup at SS alone
     - 6, +5.2 ps, +11.0 ps
     - 0, +7.0 ps, +12.4 ps
   * - ECO stage time
     - 74 min
     - 55 min

The trial ended at the ECO stage: its layout was neither finished nor signed
off, and flat timing was not run on it.

Port budgets from slack
-----------------------

The generator now moves each partition budget by the difference between the
worst slack through the port in the partition alone and in the flat tile, plus
5 ps (commit 6580169; the specification, Port budgets). ``make
budget-check`` times the partition alone with the committed budgets and fails
a port that reads more slack alone than flat less the margin.

On release 1.0's layouts (T13 with P15, ``func``; the tile's SPEF taken from
that build's hand-off, since its sign-off folder no longer held it):

- the budgets in use since T5 with P7 failed the check at 464 of 3,762 port
  and copy pairs: configuration setup up to 33.7 ps (``u_coset3``), scan
  input setup up to 77.2 ps (``u_coset2``) and result hold up to 28.6 ps
  (``u_coset0``) more slack alone than flat. This is the check's failing
  case;
- the generator's figures changed the configuration ``-max`` to 339 ps on
  ``cfg_valid`` (per port), the result ``-min`` to -49 ps on ``coset_idle``,
  the broadcast ``-min`` to -15 ps and the configuration ``-min`` to -17 ps;
  the rest stayed at the port limits (550 ps and 0 ps);
- the check then passed (0 optimistic pairs), and P15 alone kept +44.0 ps of
  setup at SS (``scan_in[1]``) and +5.6 ps of hold at FF (``res_data[25]``)
  under them;
- where the port limits bind, the partition alone stays far more
  pessimistic than flat: up to 494 ps of setup on the result outputs and up
  to 191 ps of hold on the broadcast inputs.

On release 1.1's layouts (T15 with P17, both modes), the budgets in use
(from T5 with P7) failed the check at 523 of 3,762 pairs in ``func`` and 523
of 3,754 in ``shift``: result hold up to 25.5 ps (``u_coset0``) and scan
input setup up to 34.4 ps more slack alone than flat. Flat timing of the
same build missed hold at SS by 0.1 ps on a result path out of
``u_coset0`` (runs/eleventh_pass.rst). The generator's figures from those
layouts (commit 2087589) move the result ``-min`` to -47 ps (per port), the
broadcast ``-min`` to -16 ps and the configuration ``-min`` to -19 ps, and
the scan ``-max`` figures by a few ps; they pass the check in both modes, and
P17 as built keeps +22.1 ps of setup at SS (``scan_in[0]``) and +0.1 ps of
hold at FF (``res_data[62]``) under them. No partition has been built with
them.

Hold buffers of P16
-------------------

P16 took 3,376 + 14 hold buffers at the tree stage against P15's 2,831 + 6,
with the same total hold miss before repair (-37.0 and -37.3 ns at FF), but
over 3,297 endpoints under the 10 ps margin against 2,573. The same miss is
spread over 724 more endpoints, and each endpoint needs a buffer of its own.
That the balanced tree (15.6 ps of spread against 71.9) spread it, by taking
away skew that had helped hold on short paths, is an inference from these
counts, read from the tree stage's repair lines of both runs; the paths
themselves were not compared.
