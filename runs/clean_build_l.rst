Clean build of both levels (run L)
==================================

Run L is ``make signoff`` of commit 3897122 from an empty build folder, in
a clean clone next to the locked limits, as::

  make -j3 signoff SIGNOFF_ARGS=--record FLOW_THREADS=8 JOBS=8

It ran without a stop. The clone took one later commit (a747d47, the
partition's recorded figures, the README and run K's record) after the
partition's sign-off, for the partition's release run; that commit
changed no input of the build. Run K's detailed routing ran beside the
partition's flow, and the trial run M beside the top's sign-off.

Partition
---------

The partition came out with the third pass's figures exactly (setup
+25.1 ps, hold +7.1 ps, 183,736 um of wire, 38.75 mW), where run J's
differed a little. Its sign-off passed with the lock compared, and the
release bars passed on the same build after its figures were committed::

  SIGNOFF PASS tile_renderer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS tile_renderer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

The top used the flow of run K, with 335 buffers at partition outputs.
The tree stage inserted 1,727 hold buffers (run K: 462), global route had
no overflow and ended at -2.4 ps of setup after repair, and detailed
routing took 61 minutes with no violation. The ECO stage brought setup
from -46.0 to +11.0 ps with 681 threshold swaps, and reported 48 pins
over the slew limit that no swap could reach::

  eco: before, setup -46.0 ps, hold -2.8 ps
  eco: round 0, 679 swaps, setup 0.8 ps, hold 6.8 ps
  eco: 0 swaps for slew and capacitance, 48 pins over the slew limit and 0 over the capacitance limit left

Sign-off failed on two checks, and every other check passed (27 of 29,
setup +8.8 ps at SS, hold +6.7 ps in shift at FF, IR 1.30%, DRC 0, LVS
pass)::

  FAIL  electrical   10 of 19 items passed, 459 s
        fail slew/func/FF: 48 pins over; worst _54970_/B 0.3708 ns (at most 0.32)
  FAIL  clocks       19 of 21 items passed, 1311 s
        fail port_skew/func/SS/clk: 0.046995 ns (at most 0.0469), count[11]_reg/CLK at 0.5154, mean 0.4684; 3 of 1928 port registers over
  SIGNOFF FAIL manuka_rast (not signed off): 27 passed; failed: clocks, electrical

Slew
~~~~

All 48 pins are OR2 inputs on one net, driven by a BUFx24 that placement
had given seven loads. Placement's fanout repair had hung 128 of the OR2
gates on two buffers of 64 loads each. Setup repair after the tree and at
global route removed both buffers (its buffer-removal move), so the
BUFx24 drove 133 loads, and the global-route estimate kept its slew under
the repair's margin. Tracing the loads back through the stage databases
showed it::

  3_place.odb: place12761 BUFx24_ASAP7_75t_L, 7 loads
  4_cts.odb:   70 loads
  5_grt.odb:   133 loads; in 3_place.odb 64 of them hung on fanout17469 and 64 on fanout17470

Setup repair now skips buffer removal wherever a level limits fanout
(commit 055f79c). In run M, the same placement rebuilt with that flow,
the net keeps its seven loads after the tree, and the largest signal
fanout at global route is 97 (run L: 133).

Port skew
~~~~~~~~~

The 32 registers of the tile counter had a delay buffer on their clock
since the counter's increment missed setup from ``px_tready`` in an
earlier run. In run L, three of them stood 47.0 ps after the mean
port-register arrival at SS, 0.1 ps over the limit, while their setup
slack from ``px_tready`` was 117 ps, far more than the buffer's 11 ps.
The delay is gone (commit 414719f), and the counter's registers are now
clocked with their group.

Own checks and views
~~~~~~~~~~~~~~~~~~~~

``make signoff`` then ran the own checks one at a time on run L's
databases with sign-off's parasitics. Flat timing, clock slew and the
four-state run were also started beside its power check with the same
make targets (``make checks-timing checks-slew checks-xcheck``), so that
their results were in before the landing, and the top's timing models
and constraints were built beside it in the same way. Every check
passed::

  targets: manuka_rast 52117 cells, LVT 44962, RVT 6437, SLVT 718 (1.4%, limit 32%)
  scan_shift: manuka_rast, 84 chains, 23635 scan flops ... PASS
  mbist_netlist: mbist_done after 5126 cycles ... PASS
  power: idle / full load 0.083 (limit 0.15)
  power: one_partition / full load 0.317 (limit 0.40)
  func   slow           7.5            0.0         24.6            0.0          0   (flat timing, setup and hold in ps)
  shift  fast        4717.9            0.0          4.6            0.0          0
  clock_slew: manuka_rast PASS (worst 52.1 ps at SS, tile_reset_n[1]_reg/CLK)
  XCHECK PASS

``make signoff`` then wrote the hand-off views of both levels and checked
the top's timing models against its routed netlist, which passed::

  liberty_check: ss PASS, 80 arcs within 1% or 2 ps
  liberty_check: tt PASS, 80 arcs within 1% or 2 ps
  liberty_check: ff PASS, 80 arcs within 1% or 2 ps

The whole run took 5 h 57 min (``real 357m27s``) and ended with exit
status 1, from the top's sign-off alone.

======================================  ==============  ==============
Top, sign-off                           Run J           Run L
======================================  ==============  ==============
setup slack, SS                         +21.9 ps        +8.8 ps
hold slack (shift, FF)                  +1.2 ps         +6.7 ps
pins over the slew limit                1               48 (one net)
port skew, SS                           44.5 ps         47.0 ps
clock latency / skew                    493.1 / 90.0    488.3 / 100.8
clock slew, TT                          43.0 ps         47.9 ps
IR drop                                 1.30%           1.30%
power on the workload                   186.87 mW       186.84 mW
======================================  ==============  ==============

.. image:: manuka_rast_run_l_route.png
