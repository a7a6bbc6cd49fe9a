Clean build of both levels (run J)
==================================

Run J is the first ``make signoff`` of both levels from an empty build
folder, with the top built on the partition of the same run. It ran in a
clean clone of commit 1a34c58 beside this checkout, so that sign-off
compared the locked limits, as::

  make -j3 signoff SIGNOFF_ARGS=--record FLOW_THREADS=8 JOBS=8

The build was stopped and resumed four times, and make took up each time
from the last finished stage. Two of the stops came from the make file
itself: ``make -n signoff`` runs a recipe line that names ``$(MAKE)``, and
one such line started a sign-off of the top without a layout (fixed in
1a34c58), and sign-off refuses ``--release`` together with ``--record``.
The third moved the build next to the locked limits, since the first clone
sat where sign-off found no lock. The fourth took the ECO stage of commit
afc8436 after the routed top showed four slew misses. Each later commit
that the clone took changed only that stage, documents, the mutant
proofs and the pending list, and the build's finished stages were kept.

Partition
---------

The partition rebuilt from the committed flow differs from the signed-off
third pass from the clock tree on, since later commits changed the scan
lockup latches and the tree stage. Its sign-off passed with the locked
limits compared::

  SIGNOFF PASS tile_renderer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ==============  ==============
Figure                          Third pass      Run J
==============================  ==============  ==============
setup slack, SS                 +25.1 ps        +22.3 ps
hold slack                      +7.1 ps         +7.6 ps
wire length                     183,736 um      183,719 um
power on the workload           38.75 mW        38.75 mW
IR drop                         0.24%           0.24%
mutants, all / control          86.7% / 85%     90.0% / 85%
==============================  ==============  ==============

Top
---

The top used the flow of run I with the ECO stage of afc8436. Its tree,
global route and detailed route came out close to run I's::

  clock_slew: round 5, 0 nets over 40 ps, worst 39.9 ps
  cts: 43 groups balanced to 504.6 ps, from 494.9 to 533.4 ps
  [INFO RSZ-0032] Inserted 1798 hold buffers.
  worst slack max 1.21      (global route, after repair)
  [INFO DRT-0199]   Number of violations = 0.     (57.5 minutes on 8 threads, 21.2 GB peak)

The ECO stage made 109 threshold swaps for timing and three for slew::

  eco: before, setup -10.9 ps, hold -1.5 ps
  eco: round 0, 109 swaps, setup 0.6 ps, hold 3.4 ps
  eco: 3 swaps for slew and capacitance, 1 pins over the slew limit and 0 over the capacitance limit left

The routed database read four pins over the 0.32 ns slew limit at SS on
the flow's extraction before the slew swaps (worst 332 ps at
``tile_rec_data[400]_reg/SI``), and one after them (``_50097_/B`` at
327 ps), against 142 in run G. SLVT at the driver of a scan input made
the incremental timing update read -901 ps where a full path search found
no violation, so the stage now runs a full update after these swaps.

First sign-off of the top
-------------------------

The first sign-off of the top (ECO of afc8436) was stopped after 21 minutes,
once its timing checks had read a miss that the ECO stage can fix. What it
had read by then::

  PASS  lock, size, placement, structure, design, grid, equiv, crossings,
        parasitics, bench (17 of 17), corners, coverage, macros, lvs, power,
        rtl, exceptions, clocks (21 of 21), constrained, sdc
  OPEN  electrical   16 of 19 items passed
        fail slew/func/SS: 1 pins over; worst _50097_/B 0.3266 ns (at most 0.32)
  FAIL  slack        59 of 60 items passed
        fail hold/shift/FF: -0.00078 ns (at least 0), ftw_data[66] to u_feed.u_east.in_data[66]_reg/D; 3 of 15554 endpoints miss

Setup passed in every mode. The hold miss is on the east feed-through's
inputs in shift mode, where sign-off measures the input budget against
the arrival at a port register 53 ps earlier than the capturing register.
The flow, which times every mode at once, read +6.9 ps on the same path.
The own flat timing on these databases (sign-off's parasitics) read setup
-7.4 ps at SS on ``px_tready`` into ``u_dispatch.u_merge0.u_skid``, where
the flow read +0.6 ps, and passed hold in every mode (+1.2 ps in shift at
FF). Scan shift through all chains of both levels and the layout targets
passed; the MBIST and power ratio checks were stopped with the run.

The remaining slew pin is the load of a partition output,
``u_tile3/px_tdata[24]``, whose view gives 206 ps at the pin, on a long
top net to an AND2 of the dispatcher. No threshold swap reaches it, since
the driver is the partition.

Both misses of the flow's own figures go to margins of 10 ps in the ECO
stage (commit 8230ca2). On run J's routed database the stage then made
374 swaps (286 SLVT, 88 RVT), both cells of the ``ftw_data[66]`` path took
RVT, and the flow read setup +26.0 ps and hold +7.3 ps. The build's
``5_eco.odb`` was removed so that make redid the stage, and the top's
sign-off ran again.

Second sign-off of the top
--------------------------

With the ECO of 8230ca2 the top's sign-off ran in full (62 minutes on 8
cores)::

  OPEN  electrical   16 of 19 items passed
        fail slew/func/SS: 1 pins over; worst _50097_/B 0.3266 ns (at most 0.32)
  PASS  slack        60 of 60 items passed
  PASS  drc          3 of 3 items passed, 3740 s
  SIGNOFF OPEN manuka_rast (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

==============================  ==============  ==============
Figure                          Run G           Run J
==============================  ==============  ==============
setup slack, SS                 -5.85 ps        +21.9 ps
hold slack (shift, FF)          +1.2 ps         +1.2 ps
pins over the slew limit, SS    142             1
clock latency, skew             490.1, 106.4    493.1, 90.0
port skew                       45.0 ps         44.5 ps
clock slew (sign-off, TT)       50.8 ps         43.0 ps
IR drop                         1.30%           1.30%
power on the workload           186.89 mW       186.87 mW
DRC                             0               0
==============================  ==============  ==============

The own checks ran beside it on the same databases with sign-off's
parasitics (``make -f checks/checks.mk``, outside ``make signoff``): flat
timing passed with setup +17.9 ps at SS and hold +3.4 ps in shift at FF,
clock slew passed on all 9,172 tree pins of the top (54.6 ps at SS, run
G 65.5 ps), and scan shift (84 chains of the top with the partitions'),
MBIST and the layout targets (SLVT 0.7% of the top's cells) passed. The
power ratio check had not ended when this record was written. The own
checks and views inside ``make signoff`` had not run yet either.

Own checks inside make signoff
------------------------------

``make signoff`` then ran the own checks under ``make -j3``. Flat timing,
clock slew at both levels, scan shift, the four-state run, the layout
targets and the power ratios passed::

  power: idle / full load 0.084 (limit 0.15)
  power: one_partition / full load 0.318 (limit 0.40)
  power: PASS

MBIST failed before it simulated anything, because it built its
simulation in the same folder as the power check at the same time::

  cc1plus: error: one or more PCH files were found, but they were invalid
  mbist_netlist: FAIL Verilator failed to build activity_tb, see build/checks/power/sim/build.log

The same check alone on the same netlists passed (5,120 enables on each
of the 28 SRAMs, ``mbist_done`` after 5,126 cycles), and ``make signoff``
runs the own checks one at a time since ce94e25. The hand-off views and
their check had not run when this record was written.
