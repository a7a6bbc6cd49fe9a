Third full pass of the partition
================================

This run took ``tile_renderer`` from the placed database of the second
pass through a new clock tree, routing, fillers, GDS and its views, and
then through ``signoff run signoff/tile_renderer.toml --record`` in full,
in the three modes. RTL and bench are those of the second pass. The flow
scripts are those of commit 25af9e2 (clock tree) on 6 threads; the final
stage's net renaming of 17764ad changes no name in the partition, which has
no lockup latch.

.. image:: tile_renderer_final.png
   :width: 150

What changed
------------

The second pass failed sign-off on IR drop: 0.45% on VDD and 0.41% on VSS
against the partition's 0.3%. Reading the drop map and the grid of the
routed database showed the cause. The SRAM clock buffers that the second
pass added stood at the end of their rows beside the SRAM, 2.6 to 3 um
beyond the last M5 strap that the row's rail reaches, so the rail fed
them from one side only. (The second pass's record put it down to the top
row's rail being fed through its ends; the grid dump shows that rail has
its ten M2-to-M5 via stacks like any other row, and the two list-buffer
clock buffers in the middle of the partition read the same drop.)

Each SRAM clock buffer now stands centred on the nearest M5 power strap
that crosses its row outside the SRAM and its halo, 2.9 to 5.8 um from the
SRAM's clock pin.

Flow stages
-----------

Slack is in ps, from the flow's own reports with every test control left
free, at the SS and FF corners together.

==================  =========  ==========  =====  ===========  ==================
Stage               Setup WNS  Hold WNS    TNS    Overflow     Area, utilization
==================  =========  ==========  =====  ===========  ==================
placement           +4.7       --          0      --           9,475 um2, 54%
clock tree, repair  +1.4       +14.1       0      --           9,615 um2, 55%
global route        +0.6       +15.0       0      0            9,619 um2, 55%
final, extracted    +25.1      +6.8        0      0            9,619 um2, 55%
==================  =========  ==========  =====  ===========  ==================

Hold repair added 1,174 buffers after the tree and 46 after global
routing. Detailed routing ended with 0 violations after 48 minutes on 6
threads, with 183,735 um of wire (M2 52,143, M3 86,331, M4 32,812, M5
11,357, M6 1,090) and nothing above M6.

Sign-off
--------

``signoff run signoff/tile_renderer.toml -j 5 --record`` on commit 17764ad
gave **SIGNOFF PASS** with 26 checks passed (58 minutes). The run stood in a
second checkout of that commit whose ``build`` held this run's files, so
``lock`` was not applicable there (the limits are the committed copies,
which the runs in the main checkout compare); ``levels``, ``goals``,
``faults``, ``frozen``, ``rebuilt`` and ``antenna`` do not apply to the
partition.

- ``slack``: all 54 items pass; setup +25.1 ps at SS, hold +7.1 ps at FF
  (+23.4 at SS, +13.1 at TT), the same in the three modes but shift's
  setup (+6.58 ns).
- ``clocks``: latency 271 ps at SS, 204 at TT, 166 at FF; skew 20.5 ps,
  port skew 11.6 ps, clock slew 32.5 ps against 60.
- ``ir``: 0.237% (1.66 mV) on VDD, at a pixel buffer's SRAM, against 0.3%;
  VSS 0.23% (second pass 0.45% and 0.41%).
- ``power``: 38.75 mW on the workload, of which SRAMs 24.54 mW and clock
  3.13 mW.
- ``mutants``: 26 of 30 (86.7%) and 17 of 20 in control logic (85%);
  ``coverage``: 99.3% of lines and 99.0% of branches.
- ``drc`` 0 (11,828 markers in the 10 rules that stock blocks break too,
  on 40 of 200 windows), ``lvs``, ``equiv``, ``rtl``, ``gatesim``,
  ``crossings``, ``electrical``, ``placement``, ``grid``, ``macros``,
  ``routing`` pass.

Its figures are in ``runs/signoff.csv``. The routed top (run A in
``runs/top_first_route.rst``) still holds the second pass's partition; a
top built on this pass's views is the next run.

Own checks on this pass's final netlist, with sign-off's extracted
parasitics: the clock-slew check (``checks/clock_slew.py``, every pin of
the tree, three modes) passes at 47.1 ps at SS, 43.3 at TT and 41.9 at FF
on 4,763 pins; the scan shift (``checks/scan_shift.py``) passes through all
16 chains (256 to 257 flops, 457 cycles at 10 ns).
