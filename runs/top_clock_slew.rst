Top clock slew, scan pins and threshold ECO (runs F and G)
==========================================================

Runs F and G rebuild the top ``manuka_rast`` on the signed-off partition
after run E's sign-off, with the RTL of commits bc1c7fb and 2acd9af. Run F
used the flow of commit 0b57306 and was stopped in detailed routing when
its session ended. Run G used the flow of commits ee2c1bd (placement to
detailed routing), 8033968 and fe1a49a (ECO and final stage), on 8
threads in a build folder of its own, from the synthesized netlist of run
F, which the later commits do not change.

Cause
-----

Run E left three classes open. Its clock slew came from the delay
buffers of the balancing: each was inserted after its group's driver, so
a BUFx4 drove the group's net (a leaf net of 150 um to two partition
reset registers read 232 ps at TT). An own read of run E's tree on its
routed parasitics found 267 tree pins over 60 ps at SS in three kinds:

===============================================  ==========  ============
Driver                                           Pins over   Worst (ps)
===============================================  ==========  ============
balancing BUFx4 after a group's driver           115         256
level, trunk and gate buffers far from loads     64          155
leaf buffers over sinks spread up to 200 um      72          118
wire buffers of a 120 um SRAM clock net          16          222
===============================================  ==========  ============

The placement estimate read 24 to 43% less than the routed parasitics on
these nets, and the tree builder did not aim below the kit's 320 ps.

The top's own scan chains had their pins on the south edge, and the
chains in the middle of the strip ran up to 500 um to them (0.55 ns of
slew at ``fte_data[3]_reg/SI`` in run E, and a chain of nine wire
buffers to ``scan_in[10]`` in run F).

Run F put the balancing delay ahead of each driver, but gave one buffer
to nine direct sinks spread over 160 um; its first delay buffer took load
off the long wire before it, the step was measured as 5 ps, and the group
ended at 625 ps against a target of 455 ps.

Fix
---

- Every clock net below the root buffers whose slowest pin is over 40 ps
  at SS on the estimate gets its driver sized up to BUFx16f, and then its
  loads split in two halves, each behind a BUFx12 at the half's centre or
  at most 50 um from the driver on the way there, in rounds
  (``repair_clock_slew``).
- The balancing delay goes ahead of each group's driver, direct sinks are
  first gathered into clusters of at most 40 um, and a measured step is
  taken as at least 15 ps.
- The top's own scan pins stand on the north edge above each chain's
  first and last flop, placed when the chains are stitched.
- Timing ECO on the routed database by threshold swaps only (SLVT on
  setup misses, RVT on hold misses, each with a guard on the other check),
  which keeps every wire. The swaps are found on extracted parasitics and
  made in a session of their own.

Results
-------

Run G's tree (flow's estimate at SS):

.. code-block:: text

   clock_slew: round 0, 49 nets over 40 ps, worst 181.1 ps
   clock_slew: round 1, 21 nets over 40 ps, worst 100.6 ps
   clock_slew: round 5, 0 nets over 40 ps, worst 39.7 ps
   cts: 45 groups balanced to 505.2 ps, from 497.0 to 534.2 ps

=====================================  ==============  ==============
Figure                                 Run E           Run G
=====================================  ==============  ==============
partition clock pins (ps, SS)          174             243
registers, earliest to latest (SS)     432 to 500      482 to 543
                                                       (counter 568)
clock nets sized / split               --              73 / 46
hold buffers after the tree            4,494           5,089
setup / hold after the tree (ps)       -25.9 / +12.7   +1.8 / +12.9
global route, before repair (ps)       -49.2 / -12.1   -140.1 / +0.8
global route, after repair (ps)        --              +0.4 / +13.9
global-route overflow                  0               0
detailed routing                       0 violations,   0 violations,
                                       61 min          68 min
ECO swaps (SLVT / RVT)                 --              179 / 17
=====================================  ==============  ==============

The ECO read -34.3 ps setup and -5.8 ps hold on the routed database with
every mode's paths at once, and left -9.6 ps and +2.2 ps. The setup miss
left is ``fte_ready`` into ``fte_data[511]_reg``, whose path already runs
on SLVT and passes a BUFx10 with 108 loads:

.. code-block:: text

     108   42.20 1091.84 v place12009/Y (BUFx10_ASAP7_75t_SL)
       1  190.43 1282.28 v _67084_/Y (OA211x2_ASAP7_75t_SL)

.. image:: manuka_rast_run_g_route.png

Sign-off
--------

The first full sign-off of run G (stopped after 23 minutes, once LVS had
failed) passed the clocks check, slew and port skew included, so its
pending row is obsolete. Every hold check passed in every mode. Setup
missed by 5.85 ps at SS on the one path above (func and mbist). Electrical
failed on 142 pins over 0.32 ns at SS, worst 0.68 ns at
``u_dispatch.u_stage3.rec_valid_reg/D``, which a BUFx3 drives over 282 um
after the global-route stage's setup repair, and 0.37 ns on a BUFx6f net
of 177 loads. LVS failed on five M2 patches of the router that the
database had and the GDS lacked, because the ECO session had extracted
parasitics before it wrote the database. The ECO now makes its swaps in
a fresh session, and the final stage and sign-off were run again.

The second full sign-off (``--record``, checkout of fe1a49a, 71 minutes
on 9 jobs) passed 26 checks, LVS, DRC (0 markers), IR (1.30%) and the
bench among them, with the same setup miss and slew misses. Its verdict
was SIGNOFF FAIL only because the clocks check, which passed, found its
pending row obsolete; the row is removed since. The clocks check run
again alone on the same databases with the committed rows
(``signoff run signoff/manuka_rast.toml --only clocks``) gave
``PASS  clocks  21 of 21 items passed``.

.. code-block:: text

   OPEN  slack        58 of 60 items passed
           fail setup/func/SS: -0.00585 ns (at least 0), fte_ready to fte_data[511]_reg/D
   FAIL  clocks       21 of 22 items passed
           fail pending/*: nothing fails under the pending row manuka_rast:clocks: remove the row
   SIGNOFF FAIL manuka_rast (not signed off): 26 passed; failed: clocks; open: slack, electrical

=================================  ===============  ===============
Sign-off figure                    Run E            Run G
=================================  ===============  ===============
setup at SS, func (ps)             -25.8            -5.85
worst hold, any mode (ps)          -7.9 (shift FF)  +1.2 (shift FF)
clock latency, skew (ps)           440.2, 125.7     490.1, 106.4
port skew, limit 46.9 (ps)         50.4 at FF       45.0
clock slew at TT (ps)              232.0            50.8
pins over 0.32 ns of slew at SS    19               142
IR drop                            1.30%            1.30%
=================================  ===============  ===============

Run H started from run G's tree with a fanout limit of 32 and a slew
margin in the global-route stage's repair. Its repair had not finished
the first pass after 45 minutes on 4 threads and was stopped. The fanout
limit now sits in placement's repair, where it works on the estimate, and
the global-route stage repairs slew with 20 ps of margin after its setup
repair (commit f122029); no build has shown them yet.

Own checks on run G: clock slew on every tree pin 65.5 ps at SS on one
pin (``clkbuf_leaf_78_core_clock/A``), against 255.8 ps on 267 pins in
run E; scan shift passes at both levels; the four-state run passes; flat
timing passes hold in every mode (+2.3 ps at FF) and shift, and misses
setup by 26.6 ps at SS on the ``fte_ready`` paths.
