Runs V and W: the top's slew and port skew at sign-off
======================================================

Run V is ``make -j3 signoff`` of 4f48569 (release 1.2) with the Makefile's
defaults (``FLOW_THREADS=4 JOBS=4``) in a fresh clone with an empty build
folder, started at 20:38:30 UTC on 2026-12-28. Run W is ``make -j3 signoff
SIGNOFF_ARGS=--record FLOW_THREADS=8 JOBS=8`` of 19a74bf in a fresh clone
with an empty build folder, started at 21:47:56 UTC. Both ran side by side
on the 15 cores. Neither run's own checks, views or views check were read
for this record.

What 19a74bf changes
--------------------

- The ECO stage's clock-arrival step finds the late registers of ``clk``
  at SS and at FF, each against that corner's mean arrival; before, it
  read SS alone.
- The ECO stage mends slew at a net's driver against 290 ps, below the
  kit's 320 ps, and counts the pins over 320 ps apart.
- The global-route stage buffers each net that a partition's output pin
  drives where a load's slew on the global routes exceeds 220 ps at SS
  (``flow/block_buffers.tcl``).

Results
-------

=============================== ============================ ============================
Item                            Run V (4f48569, 4 threads)   Run W (19a74bf, 8 threads)
=============================== ============================ ============================
partition sign-off              SIGNOFF PASS, 29 checks      SIGNOFF PASS with ``--record``,
                                                             28 checks; setup +25.1 ps,
                                                             hold +7.1 ps
top sign-off                    electrical and clocks fail   SIGNOFF FAIL: electrical
                                (below); its log ends after  fails (below); the other 28
                                the sdc check                checks pass
top slew at SS, func, shift     323.3 ps at ``_49984_/B``,   323.3 ps at ``_49984_/B``,
and mbist                       over 320 ps                  over 320 ps
top port skew, FF, func and     47.7 ps at                   44.6 ps
mbist                           ``feed_ftw_ready_reg``,
                                over 46.9 ps
top setup / hold                --                           +13.2 ps / +7.7 ps
top clock latency, skew         --                           493.8 ps, 67.2 ps
IR drop, power                  --                           1.30%, 186.76 mW
routed wire                     --                           652,362 um
=============================== ============================ ============================

Both partitions gave the same sign-off figures (setup +25.1 ps, hold
+7.1 ps), which differ from run U's (+22.3 ps, +7.6 ps) on another machine.

Slew
----

The pin ``_49984_/B`` is the B input of an AND2x2 of the dispatch's merge
of partition 3's pixels. At placement (run V), its net is driven by
``place13989``, a BUFx2 that placement's repair put at partition 3's
``px_tdata[20]`` pin, 106 um from the load. The global-route estimate read
224 ps at the load (run V), below the 256 ps at which the stage's repair,
with its 20% margin, acts; sign-off reads 323.3 ps on the routed wires.
Run W's ECO stage saw the same figure and swapped the driver to SLVT::

  eco: place13989 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL
  eco: 6 swaps for slew and capacitance, 4 pins over 290 ps of slew and 0 over the capacitance limit left
  _49984_/B                             290.00  323.28  -33.28 (VIOLATED)
  eco: 1 pins over the kit's slew limit

A threshold swap keeps the driver's size, and the slew at the far end of
the wire stayed at 323.3 ps. The three items are listed as misses in
``signoff/pending`` with this figure. The other three pins over 290 ps in
the ECO stage's list are the partitions' ``test_mode`` and ``mbist_en``
inputs, which each sign-off mode holds constant. Partition outputs driven
by the partitions' own pins read at most 98.6 ps at global route in both
runs, so the new global-route step buffered none.

Port skew
---------

Run V repeated the reported port skew exactly: its clocks check passed 19
of 21 items::

  fail port_skew/func/FF/clk: 0.047725 ns (at most 0.0469), feed_ftw_ready_reg/CLK at 0.3346, mean 0.2869; 3 of 1933 port registers over
  fail port_skew/mbist/FF/clk: 0.047725 ns (at most 0.0469), feed_ftw_ready_reg/CLK at 0.3346, mean 0.2869; 3 of 1933 port registers over

In run W, the ECO stage's step found 28 registers over 40 ps after the mean at
SS or FF, among them ``feed_ftw_ready_reg``, whose clock buffers it moved
to faster flavours from 48.2 ps to 44.2 ps after the mean::

  eco_shift: 28 registers of clk over 40 ps after the mean arrival at SS or FF
  eco_shift: feed_ftw_ready_reg/CLK now 48.2 ps after the mean arrival
  eco_shift: feed_ftw_ready_reg/CLK now 44.2 ps after the mean arrival

Sign-off read 44.6 ps of port skew in run W.

ECO stage of run W
------------------

::

  eco: before, setup -31.0 ps, hold -2.5 ps
  eco: 660 swaps, setup -31.0 to 10.6 ps, hold -2.5 to 6.4 ps

Layout
------

.. image:: manuka_rast_run_w_route.png
   :alt: top of run W after routing

Open
----

- Threshold swaps, the ECO stage's only repair at 19a74bf, keep the
  driver's size and cannot mend this slew. The stage's slew repair from
  8ec9797 on resizes such drivers on the routed database and routes their
  nets again (:doc:`run_x_slew_eco`).
- Run V's top sign-off figures other than the electrical and clock
  checks, and both runs' own checks, views and views check, were not read
  for this record.
