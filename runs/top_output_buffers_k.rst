Buffers at the partition outputs (run K)
========================================

Run K rebuilds the top ``manuka_rast`` from placement on run J's
partition, with the flow of commit eaa50fd, on 8 threads in a build
folder of its own. It tests the fix for the one pin that run J's
electrical check left open, before the clean build L repeats it.

Cause
-----

Run J's sign-off read one pin over the 0.32 ns slew limit at SS,
``_50097_/B`` at 326.6 ps. It is the load of the partition output
``u_tile3/px_tdata[24]``, 105 um from the dispatcher's AND2. The
partition's view gives 206 ps of slew at the pin with its own output
stage, so the top net has little room left, and a threshold swap at the
load cannot help because the driver is inside the partition. Global
route's slew repair estimated the net under the limit and left it
unbuffered.

Fix
---

The placement stage now buffers every partition output whose net reaches
a load more than 60 um from the pin (``block_output_reach``), with a
BUFx4 placed at the pin (``block_output_buffer``). The buffer takes the
partition's weak output stage off the long wire, so the top net is
driven from a cell whose slew the top controls.

Results
-------

Placement inserted 335 such buffers and read setup +2.53 ps at SS after
its repair. The tree stage needed 462 hold buffers (run J: 1,798),
because the buffers at the partition outputs also add delay to the paths
from the partitions into the top's port registers. Global route had no
overflow, and setup repair there ended at -16.3 ps at SS on
``ftw_ready_reg`` into the east feed-through stage. Detailed routing
finished with no violation after 76 minutes, slower than run J's 57
because the clean build L ran beside it. The ECO stage then started from
-41.6 ps at the flow's extraction::

  eco: before, setup -41.6 ps, hold -0.0 ps
  eco: round 0, 628 swaps, setup 13.7 ps, hold 7.8 ps
  eco: 0 swaps for slew and capacitance, 0 pins over the slew limit and 0 over the capacitance limit left

Of the 628 swaps, 460 went to SLVT and 168 to RVT. A read of slew,
capacitance and fanout limits at SS on the final database with the flow's
SPEF, the same read that gave run J's one pin, listed no violator.

==========================================  ==============  ==============
Top, flow's figures                         Run J           Run K
==========================================  ==============  ==============
buffers at partition outputs                0               335
hold buffers, tree stage                    1,798           462
global-route overflow                       0               0
setup before ECO, SS                        -10.9 ps        -41.6 ps
ECO threshold swaps                         374             628
setup after ECO, SS                         +26.0 ps        +13.7 ps
hold after ECO                              +7.3 ps         +7.8 ps
pins over the slew limit, SS                1               0
utilization with the partitions             65.5%           66%
==========================================  ==============  ==============

Run K had no full sign-off. Sign-off's ``slack``, ``electrical`` and
``clocks`` checks alone (``--only``, 4 jobs) passed on its final database,
with setup +13.9 ps and hold +0.8 ps (shift at FF), 19 of 19 electrical
items and 21 of 21 clock items::

  PASS  electrical   19 of 19 items passed, 390 s
  PASS  slack        60 of 60 items passed, 391 s
  PASS  clocks       21 of 21 items passed, 1604 s
  figures: period_ns=0.938 setup_slack_ns=0.013866 hold_slack_ns=0.00076

The other checks were not run on run K. The clean build L uses the same
flow on a partition of its own and gives the full sign-off figures. Setup before the ECO came
out 31 ps worse than run J's, and the ECO made up for it with more SLVT,
so the margin at sign-off is expected to be smaller than run J's +21.9 ps.

.. image:: manuka_rast_run_k_route.png
