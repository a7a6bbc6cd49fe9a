Manuka-RAST integration
=======================

Chip integration takes the top ``manuka_rast`` as one hard block of
514.08 x 257.04 um. It holds four instances of the hardened partition
``tile_renderer`` and the top's own logic and SRAMs, routes its signals up
to M7 and uses M8 and M9 for power only, under a bump array that covers the
whole block. Its ports, registers and the behaviour seen at them are given in
the Manuka-RAST interface document, and the design in the Manuka-RAST
specification. This document gives what the chip needs to place, clock,
supply, time and test the block.

The block's function is revision 0x02 (ID 0x4D520002, with STATUS.ROW_RANGE).
Release 1.0 is revision 0x01, and release 1.1 is revision 0x02 made as an
ECO of release 1.0's top. Release 1.2 is revision 0x02 by the full flow
(run U), with every ready and valid output low from the first edge that
samples its reset low, one Gaussian in each four-cycle slot, means of
exactly -8192 kept and an AXI4-Lite write lost when its reset falls while
the write is held (the interface document gives the behaviour). Its pins,
pin order, outline, power grid and partition are those of release 1.0,
and its cells and clock tree are its own. Release 1.2 passed sign-off at
both levels.

The figures below come from run U and stand in one table at the end of
this document with the part of the run that made each. Run N (release 1.0)
and run A, the first routed run with the old clock distribution, are
quoted where they help to compare.

Pins
----

Every signal pin is on the block's edge. The abstract (below, under Views)
gives each pin's shape, and the table gives the edges and layers. The x
and y spans are those of run G; run N's abstract has the same edges and
layers, and its pin centres lie within 0.1 um of these spans.

======  ======  ============================================  ===================
Edge    Layer   Pins                                          Span (run G)
======  ======  ============================================  ===================
north   M5      ``gs_*`` (265), ``px_*`` (79),                x 116.7 to 159.4 um
                ``axil_*`` (98), ``rst_n``, ``ctl_rst_n``
north   M5      ``clk``, ``scan_clk``, ``ctl_clk``            x 264.8 to 269.1 um
north   M5      ``scan_in[19:0]``, ``scan_out[19:0]``         x 14.2 to 499.3 um
west    M4, M6  ``ftw_data`` (512), ``ftw_valid``,            y 201.3 to 256.4 um
                ``ftw_ready``
east    M4, M6  ``fte_data`` (512), ``fte_valid``,            y 201.3 to 256.4 um
                ``fte_ready``
south   M5      ``scan_in[83:20]``, ``scan_out[83:20]``       x 65.1 to 464.8 um
south   M5      ``scan_en``, ``test_mode``, ``mbist_en``,     x 55.7 to 56.1 um
                ``mbist_done``, ``mbist_fail``
======  ======  ============================================  ===================

The scan pins of the top's own 20 chains stand above each chain's first
and last flop in the north strip, so their order along the edge follows
the chains, not the port index. The partitions' chains keep their pins on
the south edge under each partition.

Supplies enter from the bumps on M9 only: the abstract gives VDD and VSS as
the M9 straps, and every layer from M1 to M9 is an obstruction over the
whole block.

Clocking
--------

=============  =========  ================================================
Clock          Period     Use
=============  =========  ================================================
``clk``        938 ps     core, feed-through, partitions
``ctl_clk``    1,876 ps   AXI4-Lite slave and configuration registers
``scan_clk``   10 ns      scan shift, asynchronous to both
=============  =========  ================================================

``clk`` and ``ctl_clk`` are synchronous and the paths between them are
timed without synchronizers. The chip must deliver them with the rising
edges of ``ctl_clk`` aligned with every second rising edge of ``clk`` at
the pins. The block's constraints place both rising edges at time 0 at
their pins, so any skew between the two pins comes off the slack of every
path between the domains, in both directions. ``scan_clk`` is low outside
shift, and ``clk`` and ``ctl_clk`` are low during shift.

Inside the block each clock passes a test clock multiplexer at its pin,
which selects ``scan_clk`` when ``test_mode`` is high, and then its own
tree. In the new distribution each multiplexer is fixed at its pin with a
buffer of its own, and a trunk of strong buffers carries ``clk`` along the
north strip to the four partitions' clock pins, with the top's register
groups and SRAMs balanced to the partitions' internal arrival. The
insertion delay from each pin to the block's registers (the earliest and
the latest, the partitions' own trees included) is in the table of figures.
The timing models carry it as the clock pins' minimum and maximum clock
tree paths, so a chip clock tree can balance against them.

Port budgets are measured against the clock edge as the block's port
registers see it. That is the mean arrival of the port registers of the
interface's clock, and the constraints take it from the register whose
arrival lies nearest that mean at every corner. An input budget of 420 ps
on the Gaussian stream, for example, allows the chip 420 ps from that edge
to the pin, and the block keeps the rest of the cycle less 28 ps of
uncertainty. The chip therefore clocks its own interface registers at the
block's mean port-register arrival (in the table of figures), and the
minimum input and output delays are 0 from the same edge.

=================================  ==================  ==============
Interface                          Clock               Budget
=================================  ==================  ==============
Gaussian stream ``gs_``            ``clk``             420 ps
pixel stream ``px_``               ``clk``             470 ps
feed-through ``ftw_``, ``fte_``    ``clk``             375 ps a side
AXI4-Lite ``axil_``                ``ctl_clk``         1,030 ps
``scan_in``, ``scan_out``,         ``clk``             200 ps
``mbist_done``, ``mbist_fail``
every port in shift                ``scan_clk``        3,000 ps
=================================  ==================  ==============

Each budget holds for both directions of its interface's handshake. The
block's outputs are timed into a load of 8 fF and its inputs from a
``BUFx4_ASAP7_75t_R`` driver.

Feed-through at the abutment
----------------------------

The feature extractor's 512-bit bus enters on the west edge and leaves on
the east edge two cycles later, with the west neighbour's and the east
neighbour's registers abutting the block. Each side has 375 ps of the
938 ps cycle outside the block, counted from the mean arrival of the
block's ``clk`` port registers. On the west side the neighbour's data and
valid must reach ``ftw_data`` and ``ftw_valid`` within 375 ps of that edge,
and ``ftw_ready`` reaches the neighbour with at least 375 ps left before
the next edge. On the east side ``fte_data`` and ``fte_valid`` leave with
375 ps left, and ``fte_ready`` may arrive up to 375 ps after the edge. The
minimum delays are 0 on both sides, and the neighbours need no hold margin
of their own. ``ftw_ready`` and ``fte_valid`` each come from a register
through one gate that holds them low from the first edge of the core
reset.

In run A every bit's three registers stood at the east end of the block,
so the west inputs crossed the die before their first register and missed
the west budget (table of figures). The new implementation places the west
stage at the west pins and the east stage at the east pins, and in run U
every share of the cycle meets its budget at every corner. The least
margin is the block's share to ``fte_data`` and ``fte_valid`` at SS, 461.6
of 563 ps (run N: 226.7 ps), since ``fte_valid`` passes the gate of its
port enable. ``make check-views`` reads these shares from the top's
functional models (``checks/feed_shares.py``), with the mean port-register
arrival from sign-off, and fails where one misses; a model with one
``ftw_data`` setup arc raised to 150 ps failed it (319.6 ps against 375).

Reset
-----

Both clocks run during a reset. ``rst_n`` resets the ``clk`` domain, the
partitions included, and ``ctl_rst_n`` the AXI4-Lite slave and its
registers. Each is asserted asynchronously and released through a
synchronizer in its own domain.

==============  ===========================  ===============================
Reset           Minimum assertion            Ports after release
==============  ===========================  ===============================
``rst_n``       16 cycles of ``clk``         ``gs_tready`` and ``ftw_ready``
                                             low for at most 12 cycles
``ctl_rst_n``   8 cycles of ``ctl_clk``      AXI4-Lite readies low for at
                                             most 6 cycles of ``ctl_clk``
==============  ===========================  ===============================

At power-up both resets are asserted together with the clocks running and
released in either order. No port takes a transfer while the logic behind
it is in reset. A reset of ``ctl_clk`` alone keeps the band in flight and
the shadow configuration, and a reset of ``clk`` alone keeps the AXI4-Lite
registers. The interface document gives each reset's effect in full. In
shift mode both resets are held high, since ``test_mode`` bypasses the
synchronizers.

Power and IR drop
-----------------

Power is measured on the routed netlists at the typical corner with the
testbench's activity, in four workloads. Full load is the sustained
workload with all four partitions on dense bands, which sign-off also uses
for power and IR drop. The standard-cell figures are those of the
project's power check. The SRAMs have typical-only views and estimated
power, so every figure that includes them is an estimate. The figures of
run U are in the table of figures.

The feed-through's registers are never gated, so their clock power counts
in every workload. Its power at full traffic is given on its own, for the
chip's budget when the feature extractor streams.

The bumps stand on a 50 um checkerboard over the whole block, starting 25
um from its south-west corner: ten columns at x = 25 to 475 um and five
rows at y = 25 to 225 um, VDD where the column and row numbers add up to an
even number, 25 bumps of each net. Each bump's 16 um pad lands on the M9
straps of its own net under it. The static IR limit is 3% at 1.25 times
full-load power, which is 2.4% at full-load power, shared out as 2.1% for
the top (bump to partition pin) and 0.3% for the partition (pin to cell).
The analysis feeds each bump at five points along its pad, with ideal
supplies. The drop rests on the SRAMs' estimated power, so it is an
estimate.

Test access
-----------

==============  ====================================================
Mode            Settings
==============  ====================================================
func            ``test_mode`` 0, ``scan_en`` 0, ``mbist_en`` 0
shift           ``test_mode`` 1, ``scan_en`` 1, ``rst_n`` and
                ``ctl_rst_n`` 1, ``clk`` and ``ctl_clk`` 0
mbist           ``test_mode`` 0, ``scan_en`` 0, ``mbist_en`` 1,
                ``clk`` and ``ctl_clk`` at speed
==============  ====================================================

Scan. With ``test_mode`` high, both clock roots take ``scan_clk``, the reset
synchronizers are bypassed and every clock gate is open, so every register
of both levels shifts on one clock. The chip shifts at up to 100 MHz with
``scan_en`` high, driving ``scan_in`` and strobing ``scan_out`` within
3,000 ps of the ``scan_clk`` edge. The block has 84 chains: ``scan_in[19:0]``
and ``scan_out[19:0]`` are the top's 20 chains, and ``scan_in[16k+35:16k+20]``
with the same bits of ``scan_out`` are the 16 chains of partition
``u_tile<k>``. A full load or unload takes as many ``scan_clk`` cycles as
the longest chain (table of figures). One top chain passes from the ``clk``
tree to the ``ctl_clk`` tree through a lockup latch. Capture cycles are
clocked by ``scan_clk`` with ``scan_en`` low, and the block's constraints
time the shift mode only.

Memory BIST. With both resets released and the clocks at speed, raising
``mbist_en`` starts a March C- test on all 28 SRAMs at once, with a solid
and a checkerboard background. ``mbist_done`` rises when every controller
has finished and stays high while ``mbist_en`` is high, and ``mbist_fail``
is valid while ``mbist_done`` is high (1 for a failing SRAM). Both are
registered next to the south-edge pins. Lowering ``mbist_en`` returns both
to 0. BIST takes every SRAM's port and overwrites its contents, so it runs
with no band in flight and with ``gs_tvalid`` held low.

Views
-----

``make views`` writes the hand-off views of both levels into
``build/manuka_rast/views`` and ``build/tile_renderer/views`` from the final
databases, and ``make check-views`` checks the top's functional timing
models against the routed netlist. None of the views is committed. The
timing models are written one corner a session, from the block's
constraints without their port drivers, and they leave out the derates and
the clock uncertainty, which the chip applies. The corners are SS (0.63 V,
100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). The kit has one set of
extraction rules, so each corner's parasitics are the same extraction.

=============================  =====================================  ===========  ===============
File (``manuka_rast``)         Contents                               Corners      Modes
=============================  =====================================  ===========  ===============
``manuka_rast.gds``            final layout with the partitions       --           --
``manuka_rast.lef``            abstract: pins, obstructions on M1     --           --
                               to M9, VDD and VSS on the M9 straps
``manuka_rast_func_*.lib``     timing model                           SS, TT, FF   func and mbist
``manuka_rast_shift_*.lib``    timing model                           SS, TT, FF   shift
``manuka_rast.v``              final netlist, the partitions as       --           --
                               ``tile_renderer`` instances
``manuka_rast_*.spef``         extracted parasitics of the top        SS, TT, FF   --
``manuka_rast_<mode>.sdc``     the block's constraints                --           func, shift,
                                                                                   mbist
``manuka_rast_power.txt``      power of each workload and the static  TT           func
                               IR drop, estimates marked
=============================  =====================================  ===========  ===============

The partition's views, which the top reads, lie beside them under the same
names: its abstract (pins on M5 on the north and south edges, VDD and VSS
on its M6 straps), its functional timing models at the three corners, its
final netlist and parasitics, its constraints of each mode and its layout,
which the top's GDS already holds. A chip netlist of the block reads the
top's and the partition's netlists together.

A timing model is written for ``func`` and for ``shift``. The ``mbist``
mode runs ``clk`` and ``ctl_clk`` at speed on the same port registers as
``func``, and its only outputs, ``mbist_done`` and ``mbist_fail``, are
clocked by ``clk`` in both modes, so the functional models serve it. The
shift models are written with the clock gates passing the clock while
their test enable is held at 1, as the gate's function gives. With the
kit's views as they stand, the static timer passes no clock through such a
gate, and the chains behind the top's unit gates had no arcs.

``make check-views`` times the routed netlist with its parasitics at each
corner under the models' own conditions, and compares 84 arcs of each
corner with the models: the setup and hold constraints of nine inputs of
every interface, the clock-to-output delay of nine outputs at 11.52 and
23.04 fF, and the earliest and latest insertion delay of ``clk`` and
``ctl_clk``. It fails on a difference over 1% or 2 ps. On run A every arc
at SS, TT and FF agreed within 0.4 ps, and a model with one setup arc
moved by 10 ps failed; on run N every arc agreed within 0.1 ps, and on
runs R and T within 2 ps, with the models' clock tree paths set from the
netlist. Under
about 8 fF the timer's delay on the output port nets changed with the
order in which loads were set, by up to 21 ps, so the check reads the models at the block's own port load and above. The
netlist's insertion delays count the partitions' own trees from their
models, which write_timing_model leaves out of the top's clock arcs. Since
run R the latest sinks of ``clk`` are inside the partitions, so the flow
sets each clock's clock tree paths in the models from the netlist's
arrivals with the partitions' own trees.

Figures
-------

Every figure below is from run U, release 1.2, with the run's part named
in the last column; run N's figure (release 1.0) follows in brackets where
it helps to compare.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 30

   * - Figure
     - SS
     - TT
     - FF
     - Run, status
   * - ``clk`` insertion delay, earliest to latest (ps)
     - 428 to 516
     - 329 to 400
     - 264 to 336
     - run U timing models (run N: 415 to 502 at SS)
   * - ``ctl_clk`` insertion delay, earliest to latest (ps)
     - 455 to 479
     - 340 to 359
     - 272 to 289
     - run U timing models (run N: 455 to 478 at SS)
   * - mean arrival of the ``clk`` port registers (ps)
     - 474.7
     - 356.4
     - 288.2
     - run U sign-off (run N: 465.1, 348.9, 282.1)
   * - mean arrival of the ``ctl_clk`` port registers (ps)
     - 470.3
     - 351.1
     - 281.2
     - run U sign-off (run N: 470.7, 351.4, 281.5)
   * - mean arrival of the ``scan_clk`` port registers in shift (ps)
     - 494.8
     - 370.7
     - 299.2
     - run U sign-off
   * - port skew, limit 46.9 ps (ps)
     - 44.0, the worst mode and corner
     - --
     - --
     - run U sign-off, passes (run N: 36.5 of ``clk`` in func at SS)
   * - worst setup slack in func (ps)
     - +17.0
     - +110.5
     - +166.3
     - run U sign-off, passes (run N: +13.9 at SS)
   * - worst hold slack in func / in shift (ps)
     - +18.3 / +18.3
     - +20.1 / +20.1
     - +4.8 / +3.2
     - run U sign-off, passes (run N: +7.8 / +7.1 at FF)
   * - flat setup / hold slack across the hierarchy, func (ps)
     - +6.1 / +18.3
     - --
     - +166.3 / +4.8
     - run U flat timing check, passes; hold in shift at FF +4.6 (run N: +12.3 at SS)
   * - west neighbour's share of the cycle to ``ftw_data``, budget 375 (ps)
     - 714.2
     - 793.0
     - 835.9
     - run U timing models, without derates, passes (run N: 715.3 at SS)
   * - block's share of the cycle to ``ftw_ready``, 563 allowed (ps)
     - 455.3
     - 372.9
     - 326.5
     - run U timing models at 11.5 fF, without derates, passes (run N: 505.5 at SS)
   * - block's share of the cycle to ``fte_data`` and ``fte_valid``, 563 allowed (ps)
     - 461.6
     - 365.6
     - 309.0
     - run U timing models at 11.5 fF, without derates, passes (run N: 226.7 at SS)
   * - east neighbour's share of the cycle to ``fte_ready``, budget 375 (ps)
     - 500.6
     - 621.6
     - 684.8
     - run U timing models, without derates, passes (run N: 511.8 at SS)
   * - power at full load, all cells and SRAMs (mW)
     - --
     - 186.72
     - --
     - run U sign-off, estimate (SRAM power)
   * - standard-cell power at full load / one partition / idle (mW)
     - --
     - 70.18 / 22.23 / 5.89
     - --
     - run U power check
   * - one partition and idle against full load, limits 40% and 15%
     - --
     - 31.7% / 8.4%
     - --
     - run U power check, passes
   * - SRAM power at full load / one partition / idle (mW)
     - --
     - 84.0 / 32.3 / 3.6
     - --
     - run U power check, estimate
   * - feed-through, no traffic / full traffic (mW)
     - --
     - 4.03 / 13.64
     - --
     - run U power check
   * - static IR drop, limit 2.1% (top share)
     - --
     - 1.30%
     - --
     - run U sign-off, estimate (SRAM power)
   * - static IR drop inside the partition, limit 0.3%
     - --
     - 0.24%
     - --
     - run U partition sign-off, estimate
   * - scan chains and flops per chain
     - 84 chains, 256 to 361
     - --
     - --
     - run U scan-shift check of the final netlists
   * - cycles from ``mbist_en`` to ``mbist_done``, the first edge counted
     - 5,126
     - --
     - --
     - run U MBIST check of the final netlists

The neighbours' shares count from the mean port-register arrival and leave
out the 5% derates and the 28 ps uncertainty, which sign-off applies. Run
U's shares all meet their budgets, by 101.4 ps at the least. The power
figures are at the typical corner.

Open items
----------

- Margins: both levels passed sign-off and the release bars on run U, but
  the top has +17.0 ps of setup at SS, +3.2 ps of hold in shift at FF and
  44.0 ps of port skew against 46.9, and flat timing across the hierarchy
  +6.1 ps of setup at SS and +4.6 ps of hold in shift at FF. The flat session takes the port budgets against
  the mean clock arrival of every register, the partitions' included, and
  sign-off against the top's own.
- The timing models are not checked against the netlist below 8 fF on the
  outputs, where the timer's result was not stable, and the shift models
  have no check of their own.
- The SRAM power and the SRAMs' typical-only timing are estimates, and so
  are the power total and the IR drop that rest on them.
