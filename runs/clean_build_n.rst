Clean build of both levels (run N), the release build
=====================================================

Run N is ``make signoff`` of commit 414719f from an empty build folder,
in a clean clone next to the locked limits, as::

  make -j3 signoff SIGNOFF_ARGS=--record FLOW_THREADS=8 JOBS=8

It holds both fixes of run L: setup repair keeps its buffers where a level
limits fanout (055f79c), and the tile counter is clocked with its group
(414719f). Its pending list was empty.

The run was stopped once. It started at 05:39 UTC; by 08:38 both levels
were routed and written to GDS and the partition had passed its sign-off,
and the top's sign-off, started at 08:39, was ended by a stop of the
session a few minutes in. The same command was given again in the same
clone at 08:48; make found every stage up to the top's GDS up to date and
ran the top's sign-off, the own checks and the views. No input of the
build changed between the two.

After the top passed, the clone took commit 71f15b3 (the top's recorded
figures and the empty pending list, both equal to the clone's own) and
later record commits, which changed no input of the build, for the
release runs.

Partition
---------

The partition came out identical to run L's (setup +25.1 ps, hold
+7.1 ps, 183,736 um of wire, 38.75 mW), and its sign-off passed with the
lock compared; its rows in ``runs/signoff.csv`` equal run L's::

  SIGNOFF PASS tile_renderer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top
---

The tree stage inserted 1,703 hold buffers (run L: 1,727). Global route
had no overflow and ended at +0.01 ps of setup after repair, with 591
hold buffers. Detailed routing took 61 minutes with no violation. The ECO
stage brought setup from -62.7 to +13.9 ps with 1,239 threshold swaps and
left no pin over the slew or capacitance limit::

  eco: before, setup -62.7 ps, hold 2.3 ps
  eco: round 0, 1226 swaps, setup 6.5 ps, hold 7.8 ps
  eco: round 1, 13 swaps, setup 13.9 ps, hold 7.8 ps
  eco: round 2, 0 swaps, setup 13.9 ps, hold 7.8 ps
  eco: 1 swaps for slew and capacitance, 0 pins over the slew limit and 0 over the capacitance limit left

Sign-off passed with ``--record`` and the lock compared, 29 checks, in
60 minutes at 8 jobs (drc the longest, 3,585 s)::

  PASS  electrical   19 of 19 items passed, 425 s
  PASS  slack        60 of 60 items passed, 431 s
  PASS  clocks       21 of 21 items passed, 1061 s
  PASS  ir           2 of 2 items passed, 1919 s
  PASS  mutants      2 of 2 items passed, 2646 s
  PASS  drc          3 of 3 items passed, 3585 s
  SIGNOFF PASS manuka_rast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

======================================  ==============  ==============
Top, sign-off                           Run L           Run N
======================================  ==============  ==============
setup slack, SS                         +8.8 ps         +13.9 ps
hold slack (shift, FF)                  +6.7 ps         +7.1 ps
pins over the slew limit                48 (one net)    0
port skew, SS                           47.0 ps         36.7 ps
clock latency / skew                    488.3 / 100.8   485.0 / 108.3
clock slew, TT                          47.9 ps         38.1 ps
IR drop                                 1.30%           1.30%
power on the workload                   186.84 mW       186.84 mW
wire length                             640,475 um      640,693 um
======================================  ==============  ==============

.. image:: manuka_rast_run_n_route.png

Release bars
------------

With the recorded figures of both levels committed (71f15b3, pending list
empty), the clone checked out that commit, with no change to any input of
the build, and ran the release bars of each level on run N's build, side
by side at 7 jobs each, while ``make signoff`` ran its own checks::

  signoff run signoff/tile_renderer.toml --release -j 7 --out build/signoff/tile_renderer.release
  SIGNOFF PASS tile_renderer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  real 34m42.634s

  signoff run signoff/manuka_rast.toml --release -j 7 --out build/signoff/manuka_rast.release
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS manuka_rast: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  real 74m38.862s

Commit 71f15b3 is release 1.0: its build inputs equal those of 414719f,
which run N built, and it holds run N's recorded figures.
