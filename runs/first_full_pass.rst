First full pass of the partition
================================

This run took ``tile_renderer`` from the RTL through the clock tree,
global and detailed routing, fillers and GDS, and then through
``signoff run signoff/tile_renderer.toml`` in full, in the three modes.
Flow scripts of commit cff0afd, RTL of 93450fe, on 8 to 12 threads.

.. image:: tile_renderer_final.png
   :width: 150

The picture is the final partition: SRAM columns (grey) and the rows,
filled with cells, fillers and decaps (blue).

Flow stages
-----------

Slack is in ps, from the flow's own reports with every test control left
free, at the SS and FF corners together: estimated parasitics up to global
routing, the kit's extraction after it.

==================  =========  ==========  =====  ===========  ==================
Stage               Setup WNS  Hold WNS    TNS    Overflow     Area, utilization
==================  =========  ==========  =====  ===========  ==================
placement           +4.7       --          0      --           9,475 um2, 54%
clock tree, repair  +1.2       +13.9       0      --           9,626 um2, 55%
global route        +0.5       +14.9       0      0            9,631 um2, 55%
final, extracted    +20.5      +5.8        0      0            9,631 um2, 55%
==================  =========  ==========  =====  ===========  ==================

The clock tree has the root clock gate at the ``clk`` pin, five buffer
levels below it and the six SRAM clock pins hung on the nearest leaf nets.
Hold repair added 1,332 buffers after the tree and 60 after global
routing. Detailed routing ended with 0 violations after 25 minutes on 12
threads, with 185,010 um of wire (M2 54,150, M3 86,645, M4 31,737, M5
11,448, M6 1,027) and nothing above M6.

Sign-off
--------

``signoff run signoff/tile_renderer.toml`` gave SIGNOFF FAIL with 26
checks passed and two failed (42 minutes at ``-j 6``):

- ``slack``: all 54 items pass, setup +20.5 ps and hold +5.8 ps.
- ``clocks``: latency 294 ps at SS, skew 31 ps, port skew 20 ps, clock
  slew 59.3 ps against 60.
- ``power``: 38.7 mW on the workload (standard cells 14.2 mW, SRAMs
  24.5 mW); ``ir``: 0.24% drop.
- ``drc`` 0, ``lvs``, ``equiv``, ``rtl``, ``gatesim``, ``crossings``,
  ``electrical``, ``placement``, ``grid``, ``macros`` pass.
- ``mutants`` fails: 25 of 30 caught (83.3%) and 80% of control mutants,
  against 85% and 70%. The survivors are the SRAM wrapper's ``bist_en``,
  a lane reset condition, bit 23 of the ``hy`` carry, the sorter's start
  case and its ``link_done`` condition.
- ``record`` fails: the partition has no row in the run table of
  sign-off yet.
