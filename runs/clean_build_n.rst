Clean build of both levels (run N), the release build
=====================================================

Run N is ``make signoff`` of commit 414719f from an empty build folder,
in a clean clone next to the locked limits, as::

  make -j3 signoff SIGNOFF_ARGS=--record FLOW_THREADS=8 JOBS=8

It holds both fixes of run L: setup repair keeps its buffers where a level
limits fanout (055f79c), and the tile counter is clocked with its group
(414719f). Its pending list was empty.

The run was stopped once. It started at 05:39:37 UTC; by 08:38 both
levels were routed and written to GDS and the partition had passed its
sign-off, and the top's sign-off, started right after, was ended at
08:40 by the end of the working session, about a minute in. The same
command was given again in the same clone at 08:47:43; make found every
stage up to the top's GDS up to date and ran the top's sign-off, the own
checks and the views, and ended at 11:45:03 with exit status 0. No input
of the build changed between the two parts, which took 3 h 0 min and
2 h 57 min.

After the top passed, the clone took commit 71f15b3 (the top's recorded
figures and the empty pending list, both equal to the clone's own, and
the records of runs L and M), which changed no input of the build, for
the release runs.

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
port skew of clk in func, SS            47.0 ps         36.5 ps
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

Own checks and views
--------------------

``make signoff`` then ran the own checks one at a time on run N's
databases with sign-off's parasitics, while the release bars ran beside
them (below). Every check passed::

  targets: manuka_rast 52226 cells, LVT 44420, RVT 6932, SLVT 874 (1.7%, limit 32%)
  targets: whole block 184322 cells, SLVT 0.6%
  scan_shift: manuka_rast, 84 chains, 23635 scan flops
  scan_shift: chain lengths 256 to 361 (limit 400)
  mbist_netlist: mbist_done after 5126 cycles
  mbist_netlist: 28 SRAMs, 5120 to 5120 enables each under BIST (at least 5120)
  power: full load 70.296 mW
  power: idle / full load 0.083 (limit 0.15)
  power: one_partition / full load 0.317 (limit 0.40)
  func   slow          12.3            0.0         24.9            0.0          0   (flat timing, setup and hold in ps)
  shift  fast        4731.4            0.0          2.4            0.0          0
  clock_slew: tile_renderer PASS (worst 47.1 ps at SS, clkbuf_1_0__f_clk/A)
  clock_slew: manuka_rast PASS (worst 43.4 ps at SS, tile_reset_n[0]_reg/CLK)
  XCHECK PASS

Flat timing's hold in shift at FF fell from +4.6 ps (run L) to +2.4 ps,
the thinnest margin of the build; sign-off, which times the partitions by
their views, reads +7.1 ps there.

``make signoff`` then wrote the hand-off views of both levels, one corner
a session, and checked the top's functional models against its routed
netlist, which passed with every arc within 0.1 ps::

  liberty_check: ss PASS, 80 arcs within 1% or 2 ps
  liberty_check: tt PASS, 80 arcs within 1% or 2 ps
  liberty_check: ff PASS, 80 arcs within 1% or 2 ps

The insertion delays in the models, earliest to latest rising edge, are
415 to 502 ps of ``clk``, 455 to 478 ps of ``ctl_clk`` and 434 to 522 ps
of ``scan_clk`` in shift at SS (run L: 417 to 529, 454 to 480, 436 to
550).

The feed-through's shares of the cycle at the abutment were read from
the same models afterwards, by ``checks/feed_shares.py`` (written after
the release commit, and since then part of ``make check-views``), run by
hand on run N's views with the mean port-register arrival from run N's
sign-off. Every share meets its budget at every corner::

  feed_shares: ss west neighbour's share to ftw_data, ftw_valid: 715.3 ps (>= 375), worst pin ftw_data[46] ok
  feed_shares: ss block's share to ftw_ready: 505.5 ps (<= 563), worst pin ftw_ready ok
  feed_shares: ss block's share to fte_data, fte_valid: 226.7 ps (<= 563), worst pin fte_data[11] ok
  feed_shares: ss east neighbour's share to fte_ready: 511.8 ps (>= 375), worst pin fte_ready ok
  feed_shares: ss PASS
  feed_shares: tt PASS
  feed_shares: ff PASS

``make check-views`` of commit 01465c0, in run N's clone on its build,
then ran both checks again and passed at each corner in 3 min 48 s::

  liberty_check: ss PASS, 80 arcs within 1% or 2 ps
  feed_shares: ss PASS
  liberty_check: tt PASS, 80 arcs within 1% or 2 ps
  feed_shares: tt PASS
  liberty_check: ff PASS, 80 arcs within 1% or 2 ps
  feed_shares: ff PASS

On a copy of run L's SS model with the setup arc of ``ftw_data[3]`` raised
to 150 ps it failed (west share 319.6 ps, exit status 1), and on a copy
without the pin ``fte_ready`` it failed as a missing pin.
