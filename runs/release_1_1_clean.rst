Clean build of release 1.1 (run P)
==================================

Run P is ``make signoff-1.1`` of commit cc86481 from an empty build
folder, in a clean clone next to the locked limits::

  make -j3 signoff-1.1 SIGNOFF_ARGS=--record FLOW_THREADS=8 JOBS=8

Commit cc86481 has the build inputs of release 1.1 (3284928). It changes
only the order in which ``signoff-1.1`` runs its steps: once both levels
are written to GDS, release 1.0's top sign-off, own checks and views
(``make signoff``) run beside the ECO, its sign-off, own checks and views
(``make eco-1.1``), and the ECO's MBIST and power checks run beside its
other checks. Before, ``signoff-1.1`` ran ``make signoff`` first (run N's
two parts took 3 h 0 min and 2 h 57 min) and the ECO only after it.

The run started at 22:09:07 UTC. Release 1.1's sign-off passed 5 h
40 min in, at 03:49:13. Soon after, at about 03:50, the end of the
working session stopped the run during the own checks of both releases.
The same command in the same clone, started at 04:04:11, found every
finished stage up to date (the GDS of both levels, the three sign-offs'
status files, the partition's views and the ECO's databases), ran the
own checks of both releases and both tops' views with their check, and
exited 0 at 06:24:33.

Run P therefore ran in two parts, of 5 h 41 min and 2 h 20 min, 8 h 1 min
together. The second part ran again from their start the own checks that
the first had begun (release 1.0's from 02:33, release 1.1's from 03:49),
so an uninterrupted run takes less than the sum: about 7 h 50 min by the
step times below, an estimate and not a measured duration.

Timeline
--------

==============================================  ============  ============
Step                                            Finished      Since start
==============================================  ============  ============
partition to GDS and its views                  22:50         0 h 41 min
partition sign-off, ``--record``, PASS          23:21         1 h 12 min
top to GDS                                      01:09         3 h 0 min
ECO routed, beside 1.0's top sign-off           02:22         4 h 13 min
ECO'd top to GDS                                02:28         4 h 19 min
release 1.0 top sign-off, ``--record``, PASS    02:33         4 h 24 min
release 1.1 sign-off, ``--record``, PASS        03:49         5 h 40 min
run stopped during the own checks               03:50         5 h 41 min
second part started, same command               04:04         --
release 1.1 own checks, PASS                    06:04         +2 h 0 min
release 1.1 views and their check, PASS         06:13         +2 h 9 min
release 1.0 own checks, PASS                    06:13         +2 h 9 min
release 1.0 views and their check, PASS         06:25         +2 h 20 min
``make`` exits 0                                06:25         +2 h 20 min
==============================================  ============  ============

The ECO stages, from the top's GDS to the ECO'd top's, took 79 minutes
beside release 1.0's top sign-off (60 in release 1.1's first build), and
that sign-off took 84 minutes beside them (60 in run N). Release 1.1's
sign-off took 81 minutes at 8 jobs beside release 1.0's own checks (54 at
10 jobs in the first build), drc the longest at 4,849 s.

Same results as before
----------------------

Every file compared came out byte for byte equal to run N's or to
release 1.1's first build: the final netlists and DEFs of both levels,
the top's scan record, the patched synthesis, the ECO's patch, and the
ECO'd top's netlist, DEF, scan record, threshold swap and layout picture.
The databases and GDS files were not among the files compared. Read
later, run P's partition ``6_final.odb`` differs from run N's in 370
bytes and the top's ``4_cts.odb`` in 3, while the top's ``5_route.odb``,
``5_eco.odb`` and ``6_final.odb`` are equal (:doc:`release_layout_analysis`).
The cause was not looked for, and every figure read from both runs'
databases is the same. Both levels' GDS files differ from run N's only
in the date fields of their library and structure headers (696 and
1,488 bytes, every one inside those fields).
The lines that each stage prints equal those of the earlier runs::

  eco: before, setup -62.7 ps, hold 2.3 ps
  eco_diff: 75 cells in 7 cones, 3 new registers, 85 leaf nets
  eco: spare reach, every register within 28.4 um of a spare group
  eco: 226 nets to route again
  eco_timing: 1 swaps, setup 13.1 to 13.1 ps, hold 2.0 to 5.4 ps
  eco_timing: 0 pins over the slew limit, 0 over the capacitance limit

Sign-off ran with ``--record`` at every level, and ``runs/signoff.csv``
in the clone was left unchanged, so each recorded figure equals the
committed one::

  SIGNOFF PASS tile_renderer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS manuka_rast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS manuka_rast_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  PASS  frozen       7 of 7 items passed, 320 s
  PASS  drc          3 of 3 items passed, 4849 s
  PASS  goals        7 of 7 items passed, 0 s

=============================  ============  ============  ============
Figure                         Partition     Top, 1.0      Top, 1.1
=============================  ============  ============  ============
setup slack, SS                +25.1 ps      +13.9 ps      +13.1 ps
hold slack, FF                 +7.1 ps       +7.1 ps       +5.4 ps
IR drop                        0.24%         1.30%         1.30%
power on the workload          38.75 mW      186.84 mW     186.85 mW
routed wire                    183,736 um    640,693 um    642,675 um
=============================  ============  ============  ============

The layout pictures are the committed ones, equal byte for byte:

.. image:: manuka_rast_release_1_1_route.png

Own checks and views
--------------------

The second part ran the own checks and the views of both releases on run
P's databases. Every one passed, and each report file equals that of the
earlier builds (release 1.0's checks of run N, release 1.1's of its first
build) apart from dates, run times and folder names. The one other line,
``flat_timing: 0 spare flops without a clock``, is new in release 1.0's
flat timing report, since the check gained it with the spare cells after
run N had run it. The views' Liberty, LEF, netlist, SDC and parasitics
files equal the earlier ones apart from the dates in their headers.

==========================  =====================================  =====================================
Own check                   Release 1.0 top                        Release 1.1 top (ECO)
==========================  =====================================  =====================================
layout targets              pass, 52,226 top cells, SLVT 1.7%      pass, 52,566 top cells, SLVT 1.7%
scan shift                  pass, 84 chains, 256 to 361 a chain    pass, 84 chains, 23,638 scan flops,
                                                                   256 to 362 a chain
flat timing                 pass, hold in shift at FF +2.4 ps      pass, setup +12.1 ps at SS, hold in
                                                                   shift at FF +2.6 ps
clock slew                  pass                                   pass
MBIST                       pass                                   pass, 28 SRAMs, 5,120 enables each,
                                                                   ``mbist_done`` after 5,126 cycles
power ratios                pass, 8.3% and 31.7% of 70.296 mW      pass, 8.3% and 31.8% of 70.304 mW
views check                 pass at SS, TT and FF                  pass at SS, TT and FF, least share
                                                                   margin 55.8 ps (ready at SS)
==========================  =====================================  =====================================

The output of both makes is kept outside the repository; these are the
lines they print for release 1.1's feed-through shares at SS and its
power ratios::

  feed_shares: ss block's share to ftw_ready: 507.2 ps (<= 563), worst pin ftw_ready ok
  feed_shares: ss PASS
  power: full load 70.304 mW
  power: idle / full load 0.083 (limit 0.15)
  power: one_partition / full load 0.318 (limit 0.40)
  power: PASS
