Runs X and X2: slew repair in the top's ECO stage
=================================================

Runs V and W (:doc:`run_w_slew`) left one pin over the slew limit at SS in
every mode: ``_49984_/B`` at 323.3 ps against 320 ps. Its net is driven by
``place13989``, a BUFx2 at partition 3's ``px_tdata[20]`` pin, 106 um from
the load. From 8ec9797 on, the top's ECO stage ends with a slew repair
(``flow/eco_slew.tcl``):

- once for each sign-off mode (func, shift, mbist), at SS on the stage's
  extracted parasitics, the pins over 290 ps (``eco_slew_limit``) are
  listed, except those on nets that the mode's case analysis holds
  constant, which sign-off does not judge;
- each listed pin's driver is resized to the smallest cell of its
  function whose loads' slew on the routed wires reaches 270 ps
  (``eco_resize_slew``) while hold through the cell keeps its guard;
- the resized cells are legalized with every other cell locked, their
  nets lose their wires, and incremental global routing and detailed
  routing route them again;
- the written database is extracted again, and the routed slew at the
  listed pins is reported.

Both runs start from routed databases that earlier runs built on this
machine, and rerun the ECO stage onward. Neither is a build from an empty
folder.

- Run X: ``make -j3 signoff SIGNOFF_ARGS=--record FLOW_THREADS=8 JOBS=6``
  in the main checkout at 8ec9797, with ``signoff/pending`` emptied, on a
  copy of run W's build folder (19a74bf). The flow between 19a74bf and
  8ec9797 differs in the ECO stage alone, so make reran the ECO stage, the
  final stage, GDS and sign-off at both levels, started at 03:09 UTC on
  2026-12-29.
- Run X2: ``make build/signoff/manuka_rast.status`` with the Makefile's
  defaults (``FLOW_THREADS=4 JOBS=4``) in a clone of 8ec9797 with the same
  pending list, on a copy of run V's build folder (4f48569, also built at
  the defaults). Run V's flow up to detailed routing differs from 8ec9797's
  by the global-route step that buffers partition outputs, which acted on
  no net in runs V and W. Make reran the whole ECO stage, including the
  step that reads the port registers' clock arrival at SS and FF, then
  the final stage, GDS and the top's sign-off. The partition's sign-off
  was not rerun; run V's passed. Run X2 started at 03:57 UTC. Its
  slew-repair session was stopped from 04:08 to 04:16, while run X was
  still routing in detail, so that the two routers did not run at once
  in the machine's 47 GB.

Slew repair
-----------

Both runs listed the same pin in each mode and chose the same cell::

  eco_slew: _49984_/B 323.28 ps
  eco_slew: func mode at SS, 1 pins over 290 ps listed, 3 constant ones left
  eco_slew: place13989 BUFx3_ASAP7_75t_SL, load slew 289.5 ps, setup 517.3, hold 196.9
  eco_slew: place13989 BUFx4_ASAP7_75t_SL, load slew 273.1 ps, setup 515.0, hold 198.4
  eco_slew: place13989 BUFx4f_ASAP7_75t_SL, load slew 272.9 ps, setup 523.0, hold 194.5
  eco_slew: place13989 BUFx5_ASAP7_75t_SL, load slew 263.4 ps, setup 522.6, hold 195.1
  eco_slew: place13989 BUFx2_ASAP7_75t_SL to BUFx5_ASAP7_75t_SL, load slew 323.3 to 263.4 ps
  eco_slew: place13989 moved 0.000 um
  eco_slew: 2 nets to route again: {u_dispatch.u_merge3.tile_tdata\[20\]} net13988

(run X's lines). The three constant pins are partition inputs:
``u_tile3/test_mode`` (468.7 ps), ``u_tile2/test_mode`` (392.8 ps) and
``u_tile3/mbist_en`` (319.7 ps), held constant by every mode's case
analysis. In run X, detailed routing took 49 minutes at 8 threads and
ended with no violation and no antenna violation; the stage's own
extraction then read::

  eco_slew: routed, _49984_/B 264.2 ps
  eco_slew: routed, setup 10.6 ps, hold 7.6 ps

The detailed router passes over the whole die even where two nets lose
their wires: its first iteration alone took about 25 minutes.

Results
-------

Run X's sign-off, against run W's on the same databases before the ECO
stage:

=============================== ============================ ============================
Item                            Run W (19a74bf)              Run X (8ec9797)
=============================== ============================ ============================
partition sign-off              SIGNOFF PASS, 28 checks      SIGNOFF PASS with ``--record``,
                                                             28 checks; figures equal to
                                                             run W's
top sign-off                    SIGNOFF FAIL on electrical   SIGNOFF PASS with ``--record``,
                                                             29 checks
top worst slew at SS, every     323.3 ps at ``_49984_/B``    281.8 ps at ``_49779_/B``
mode (limit 320 ps)
top setup / hold                +13.2 ps / +7.7 ps           +12.8 ps / +7.6 ps
top port skew (limit 46.9 ps)   44.6 ps                      44.9 ps; 44.8 ps at FF on
                                                             ``feed_ftw_ready_reg``
top clock latency, skew         493.8 ps, 67.2 ps            493.9 ps, 67.2 ps
IR drop, power                  1.30%, 186.76 mW             1.30%, 186.76 mW
routed wire                     652,362 um                   652,373 um
top DRC                         pass                         pass (3 of 3 items, 5,204 s)
=============================== ============================ ============================

Run X's top sign-off took 87 minutes at 6 jobs, the DRC check the
longest. Its electrical items::

  slew/func/SS pass 0 pins over; worst _49779_/B 0.2818 ns (at most 0.32)
  slew/shift/SS pass 0 pins over; worst _49779_/B 0.2818 ns (at most 0.32)
  slew/mbist/SS pass 0 pins over; worst _49779_/B 0.2818 ns (at most 0.32)
  port_skew/func/FF/clk pass 0.04478 ns (at most 0.0469), feed_ftw_ready_reg/CLK at 0.3319, mean 0.2871; 0 of 1933 port registers over

Against run W, setup and hold moved by under 0.5 ps and the port skew by
0.3 ps. Which wires besides the two nets' the detailed router changed was
not read.

Run X2 on run V's routed top: the ECO stage's clock-arrival step brought
``feed_ftw_ready_reg`` to 42.6 ps after the mean arrival (sign-off had
read 47.7 ps of port skew on it in run V), the threshold swaps reached
+20.3 ps of setup and +6.4 ps of hold in the flow's timing, and the slew
repair read 264.2 ps at ``_49984_/B`` on the routed wires::

  eco_shift: feed_ftw_ready_reg/CLK now 42.6 ps after the mean arrival
  eco: 572 swaps, setup -27.2 to 20.3 ps, hold -3.7 to 6.4 ps
  eco_slew: routed, _49984_/B 264.2 ps
  eco_slew: routed, setup 20.3 ps, hold 6.5 ps

Its detailed routing took 105 minutes at 4 threads, 8 of them stopped,
and ended with no violation. Run X2's top sign-off (without
``--record``, 4 jobs, 2 h 3 min, DRC the longest at 7,338 s) passed:

=============================== ============================
Item                            Run X2 (8ec9797 on run V)
=============================== ============================
top sign-off                    SIGNOFF PASS, 29 checks
top worst slew at SS, every     289.3 ps at ``_49779_/B``
mode (limit 320 ps)
top setup / hold                +20.3 ps / +6.5 ps
top port skew (limit 46.9 ps)   43.2 ps; 43.1 ps at FF on
                                ``feed_ftw_ready_reg``
top clock latency, skew         494.0 ps, 65.9 ps
IR drop, power                  1.30%, 186.75 mW
routed wire                     652,295 um
=============================== ============================

Run X2's own checks, views and views check were not run.

Run X's own checks, views and views check
-----------------------------------------

Every own check passed but flat timing: layout targets, scan shift at
both levels, MBIST, power ratios (idle 8.4%, one partition 31.7% of
70.21 mW), clock slew at both levels and the unknown-state run. The
views check passed at SS, TT and FF (84 arcs within 1% or 2 ps) with the
feed-through's shares. Flat timing, with both netlists and sign-off's
parasitics, missed setup at SS in func and mbist mode::

  mode   corner    setup WNS      setup TNS     hold WNS       hold TNS  unclocked
  func   slow          -5.6          -64.6         16.1            0.0          0
  func   fast         158.6            0.0          7.6            0.0          0
  mbist  slow          -5.6          -64.6         16.1            0.0          0
  flat_timing: FAIL, 2 of 6 sessions with a negative slack, an unclocked register or no result

The worst path runs from the ``fte_ready`` input (375 ps after the mean
clock arrival) through ``_53772_`` and three fanout buffers to
``fte_data[167]_reg``. Sign-off, which times the partitions by their
views, read +12.8 ps of setup on the same databases. The same check, run by hand
(``sta -no_init -exit checks/flat_timing.tcl`` with run W's final netlists
and sign-off parasitics), read -5.5 ps of setup (TNS 61.4 ps) at SS in
func and mbist mode and +7.7 ps of hold at FF on run W's databases, so
the miss comes before the slew repair.

Layout
------

.. image:: manuka_rast_run_x_route.png
   :alt: top of run X after routing

Open
----

- Neither run is a build from an empty folder; no build of 8ec9797 from
  an empty folder has run.
- Run X's own flat-timing check fails (below), so run X's ``make
  signoff`` exits with status 1.
- Run X2's own checks, views and views check were not run.
- The detailed router passes over the whole die for two changed nets:
  the repair costs 49 minutes at 8 threads and about 97 at 4, also when only
  one driver is resized.
- The repair resizes drivers only. A pin that no cell of its driver's
  function brings to 270 ps is left as it is and reported in the stage's
  log; it would then show at sign-off.
