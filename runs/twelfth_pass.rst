P18 and T16: the rebuild of release 1.1, unfinished
====================================================

We rebuilt release 1.1 with the fixes made after it: the ECO stage's slew
margin and third round (ee0ab77) and the partition budgets generated from
T15 with P17 (2087589). The build is one ``make signoff THREADS=4
ROUTE_THREADS=8 SIGNOFF_CORES=8`` on a fresh clone of commit d1d1345 with
build/ linked to an empty folder, started at 03:53. It built and signed off
the partition (P18) and took the tile (T16) to GDS and into its sign-off.

The build folder was lost with its machine before the tile's sign-off, the
project's own checks and the hand-off had ended. No report from the build
was committed, so there are no excerpts and no pictures here. The figures
below were read from the stage logs and reports while the build ran. T16
has no sign-off verdict, and no own check ran on it.

Partition P18
-------------

- Sign-off: SIGNOFF PASS, 29 checks, ``record`` included. Setup +31.4 ps at
  SS, hold +2.9 ps at FF, clock slew 36.5 ps, port skew 18.0 ps, IR drop
  0.487% of 0.70 V. ``--release`` was not run.
- Insertion from the clock pin: 302.6 to 331.3 ps at the tree stage, 316.6
  to 346.6 ps at global route, 311.7 to 341.5 ps after the ECO stage
  (spread 29.8 ps; P17 33.4 ps).
- ECO stage, 1,730 s. Round 1 split the net ``_32133_`` (576 loads) into 64
  groups and rerouted all 2,715 nets. Round 2 listed 128 nets and routed
  them incrementally.

Tile T16
--------

- ECO stage, 4,147 s. Round 1 changed 5,233 cells on 8,204 nets and round 2
  444 cells on 2,030 nets, both whole reroutes. After round 2 the stage read
  setup +27.8 ps, hold +5.0 ps at FF and no slew miss, so round 3 did not
  run.
- Partition clock pins within 9.3 ps (209.4, 210.9, 208.6 and 213.7 ps),
  inside the trunk check's 10 ps.
- Tile registers: 471.6 to 524.0 ps at the tree stage (52.4 ps), 486.7 to
  612.9 ps at global route (126.2 ps), 469.0 to 613.5 ps after the ECO stage
  (144.5 ps). On the final extraction at SS the tile alone read 463.1 to
  607.6 ps. 56 sinks lay past 595 ps, all on leaves of
  ``u_control.g_cfg[0]``, and the 1st to 99th percentile was 474.1 to
  561.0 ps.

The late sinks hang on one feeder chain that global routing takes round the
sensor's keep-out (runs/twelfth_pass_trials.rst, trial g1). The flat figures
include the tile's own registers, so on this layout flat insertion would
exceed 595 ps and the skew 100 ps. T15 met both with the same tile clock
flow on P17's views: the tile's tree has little margin against a wire that
is forced round an obstacle.

What did not run: T16's sign-off verdict, flat timing, flat insertion,
the other own checks, the hand-off and ``--release`` on either level.
