Second full pass of the partition
=================================

This run took ``tile_renderer`` from its placed database of the first pass
through a new clock tree, global and detailed routing, fillers and GDS, and
then through ``signoff run signoff/tile_renderer.toml --record`` in full, in
the three modes. The RTL is that of the first pass; the bench has the
correlated-splat and early-termination bands. The flow scripts are those of
the commit that brings this record, on 8 threads.

.. image:: tile_renderer_final.png
   :width: 150

What changed in the clock tree
------------------------------

The first pass missed the project's own clock-slew check at SS (87.4 ps
against 60), for two reasons found in the routed database:

- The ``clk`` port wired straight to the tree's root buffer at the centre of
  the partition, 95 um from the pin. The root buffer now stands at the pin.
- Each SRAM's clock pin (25 fF) hung on a leaf net beside 20 registers,
  which slowed that leaf to 80 ps at SS. Each SRAM now has a clock buffer of
  its own at its pin, driven by the net that drives the nearest leaf buffer,
  so that it is clocked at the registers' level.

Flow stages
-----------

Slack is in ps, from the flow's own reports with every test control left
free, at the SS and FF corners together.

==================  =========  ==========  =====  ===========  ==================
Stage               Setup WNS  Hold WNS    TNS    Overflow     Area, utilization
==================  =========  ==========  =====  ===========  ==================
placement           +4.7       --          0      --           9,475 um2, 54%
clock tree, repair  +1.3       +14.1       0      --           9,615 um2, 55%
global route        +0.6       +15.0       0      0            9,619 um2, 55%
final, extracted    +21.4      +5.4        0      0            9,619 um2, 55%
==================  =========  ==========  =====  ===========  ==================

Hold repair added 1,166 buffers after the tree (1,332 in the first pass)
and 51 after global routing. Detailed routing ended with 0 violations
after 43 minutes on 8 threads, with 183,687 um of wire (M2 52,041, M3
86,061, M4 32,855, M5 11,596, M6 1,135) and nothing above M6.

Sign-off
--------

``signoff run signoff/tile_renderer.toml -j 6 --record`` gave SIGNOFF FAIL
with 26 checks passed and one failed (43 minutes):

- ``slack``: all 54 items pass, setup +21.4 ps (SS), hold +5.5 ps (FF).
- ``clocks``: latency 271 ps at SS, skew 18 ps, port skew 9.4 ps, clock
  slew 33.8 ps against 60.
- ``power``: 38.7 mW on the workload (SRAMs 24.5 mW).
- ``mutants``: 26 of 30 (86.7%) and 17 of 20 in control logic (85%).
- ``coverage``: 99.3% of lines and 99.0% of branches.
- ``drc`` 0 (11,854 markers in the 12 rules that stock blocks break too),
  ``lvs``, ``equiv``, ``rtl``, ``gatesim``, ``crossings``, ``electrical``,
  ``placement``, ``grid``, ``macros``, ``routing`` pass.
- ``ir`` fails: 0.45% on VDD and 0.41% on VSS against 0.3% (0.24% in the
  first pass). The worst drop lies at the clock buffers of the two pixel
  buffers' SRAMs, which stand in the core's top row; that row's rail is fed
  through its ends only (the fillers along it read up to 3 mV). The first
  pass had no switching cell there.

The project's own clock-slew check (``checks/clock_slew.py``, every pin of
the tree in the three modes) passes: 46.7 ps at SS, 42.9 ps at TT and
41.5 ps at FF on 4,763 pins, at the input of a level-1 buffer.
