Release 1.2 rebuilt: the feed-through's inputs ungated (runs S and T)
=====================================================================

Run R's release 1.2 passed sign-off at both levels but failed flat timing
by 13.2 ps at SS on the paths from ``fte_ready`` into the feed-through's
east stage (:doc:`release_1_2`). The port fix of 15eea65 had put the port
enable's AND gate on ``fte_ready`` and ``ftw_valid`` ahead of the stages'
enables, and the block's share of the cycle to ``fte_valid`` had gone from
226.7 ps (run N) to 467.5 ps. A held AXI4-Lite write also still took
effect at the first edge of an AXI4-Lite reset. This record covers the
RTL change for both, the ECO stage's new rules, and the rebuild.

The RTL change
--------------

The feed-through's incoming ``ftw_valid`` and ``fte_ready`` reach it
ungated again, as in release 1.0, and its outgoing ``ftw_ready`` and
``fte_valid`` stay gated by their port enables (c93ac1a). A beat that the
feed-through takes in or gives up inside itself in the first two edges of
a core reset is cleared at the third and never reaches a port. The
AXI4-Lite slave performs a held write only while its port enable is high,
so a write whose address and data are held when ``ctl_rst_n`` falls is
lost, as the interface says, and cannot flip a STATUS clear toggle into
the ``clk`` domain that this reset leaves alone.

The testbench's new test (c99bf1e) renders a band on row 30, writes 0x10
to STATUS with AW and W taken at one ``ctl_clk`` edge, and drops
``ctl_rst_n`` once in each half of the following ``ctl_clk`` cycle. On the
RTL of 15d0302 it failed both times::

  BENCH FAIL ... STATUS reads 00000000 after a STATUS clear cut by the AXI4-Lite reset with ctl_clk high, expected 00000010
  BENCH FAIL ... STATUS reads 00000000 after a STATUS clear cut by the AXI4-Lite reset with ctl_clk low, expected 00000010

On c93ac1a the top's bench passed 17 of 17 items. The unit bench of the
slave checks a held write with the port enable low, and failed with
``write_fire`` ungated (``write to 0x24 performed with port_enable low``).
Each run draws one fall time in each half of the cycle from its seed, so
not every tenth of the cycle is run.

The ECO stage
-------------

Run R's two threshold swaps fixed by instance name (``hold21205``,
``_54564_``) are now in ``eco/run_r_fixed_swaps.tcl``, outside the build;
``flow/eco.tcl`` ran them at 15d0302. In their place the stage lists, in
a shift-mode session at FF, the cells on hold paths under the 10 ps
margin, and a functional session moves each one flavour slower where the
setup slack through it keeps the 10 ps margin, in two rounds (567125d).
On run R's routed top that took the flow's own shift hold at FF from
+2.8 to +5.9 ps with three of the four cells that run R had named.

Run S: the top ahead
--------------------

Run S built the top of 95f69c0 in a clone with run R's partition, to see
the new RTL placed while the testbench test was written. It placed at
+1.7 ps of setup (run R: -82.2 ps), reached +4.0 ps after the tree with
1,309 hold buffers and +1.3 ps at global route with 466 more. It was
stopped in detailed routing, at 21.5 GB, to leave the memory to run T.

Run T, first part: the clean build
----------------------------------

Run T is ``make signoff`` of cb6d2eb from an empty build folder, in a
clean clone next to the locked limits, started at 21:52:49 UTC::

  make -j3 signoff SIGNOFF_ARGS=--record FLOW_THREADS=8 JOBS=8

The partition was written to GDS at 22:24 and passed its sign-off with
``--record``, 28 checks, at setup +22.3 ps and hold +7.6 ps. Its netlist
equals run R's, but its routed DEF differs and its timing views differ by
up to 0.1 ps, so the top, whose floorplan reads them, differs from run
S's from placement on. The top placed at +1.6 ps, reached +4.5 ps after
the tree with 315 hold buffers and +0.9 ps at global route with 193 more,
and routed in 42 min 20 s with no violation.

The ECO stage took setup from -17.6 to -2.9 ps and left the flow's own
shift hold at FF at -5.7 ps, and the top's sign-off failed two checks::

  FAIL  slack        57 of 60 items passed, 343 s
        fail output_setup/func/SS: -0.004879 ns (at least 0), feed_ftw_ready_reg/QN to ftw_ready
        fail hold/shift/FF: -0.000477 ns (at least 0), scan_in[63] to u_tile2/scan_in[11]
        fail output_setup/mbist/SS: -0.004879 ns (at least 0), feed_ftw_ready_reg/QN to ftw_ready
  FAIL  clocks       19 of 21 items passed, 860 s
        fail port_skew/func/SS/clk: 0.053485 ns (at most 0.0469), mbist_done_reg/CLK at 0.5283, mean 0.4748

The run was stopped at 00:24:40, while sign-off's drc and mutants checks
were still running; every other check of the top had passed.

Causes and fixes
----------------

=========================================  ==============================================================
Miss                                       Cause and fix (5fda29c)
=========================================  ==============================================================
setup to ``ftw_ready``, -4.9 ps            The rounds never swapped a cell on a path that ends at an
                                           output port: the walk back from the path's end stopped at
                                           the port itself. It now skips the path's own end.
hold from ``scan_in[63]`` into             The path is one RVT input buffer, so no data cell can get
``u_tile2``, -0.5 ps in shift at FF        slower. The partition's clock now comes earlier: from its
                                           clock pin up, each tree buffer whose loads all lie on the
                                           missing partitions' branches goes one flavour faster, where
                                           setup into them and hold out of them keep the margins.
port skew 53.5 ps at ``mbist_done_reg``    The tree left the south edge's pin registers late. Registers
                                           of ``clk`` over 40 ps after the mean take their clock
                                           buffers one flavour faster, from the leaf up while they stay
                                           late, under the same guards and never where a buffer clocks
                                           a register over 25 ps before the mean.
=========================================  ==============================================================

On run T's routed top these rules gave, in the flow's own timing, setup
+11.5 ps, shift hold at FF +5.4 ps and a latest register of ``clk`` 38.0 ps
after the mean (earliest 27.2 ps before it).

Run T, second part: the top from its ECO stage
----------------------------------------------

The clone took 5fda29c with ``git pull``, which changes only
``flow/eco_procs.tcl`` and ``flow/eco_shift.tcl`` among the build's
inputs, and the same command started again at 00:27:23. Make found the
partition's sign-off and views up to date and ran the top from its ECO
stage on run T's routed database::

  eco: before, setup -17.6 ps, hold -3.2 ps
  eco: round 0, 124 swaps, setup 12.9 ps, hold 4.7 ps
  eco: round 1, 0 swaps, setup 12.9 ps, hold 4.7 ps
  eco_shift: 124 swaps made, shift hold at FF -5.7 ps, 2100 cells on paths under 10 ps
  eco_shift: 772 swaps for shift hold, setup 12.9 to 11.5 ps, hold 4.7 to 5.4 ps
  eco_shift: 896 swaps made, shift hold at FF 5.4 ps, 23 cells on paths under 10 ps
  eco_apply: 896 swaps

Of the 772 swaps of the shift-mode step, 24 are clock-tree buffers moved
to SLVT: four on the branches of ``u_tile2`` and ``u_tile3``, and twenty
above the late registers of ``clk``, among them ``clkslew_7218430``, the
leaf of ``mbist_done_reg`` and ``mbist_fail_reg``. The top's sign-off
(from about 00:35) passed with ``--record``, 29 checks::

  PASS  slack        60 of 60 items passed, 518 s
  PASS  clocks       21 of 21 items passed, 1058 s
  PASS  ir           2 of 2 items passed, 1199 s
  PASS  mutants      2 of 2 items passed, 2210 s
  PASS  drc          3 of 3 items passed, 2763 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS manuka_rast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================================  ==============  ==============
Top, sign-off                               Run R           Run T
==========================================  ==============  ==============
setup slack, SS (func, mbist)               +6.7 ps         +14.1 ps
hold slack, FF (func, mbist / shift)        +5.9 / +4.0 ps  +5.4 / +4.5 ps
port skew, clock latency, skew              31.1, 487.2,    43.7, 494.6,
                                            113.8 ps        65.2 ps
clock slew, TT                              45.8 ps         38.4 ps
IR drop, power on the workload              1.30%,          1.30%,
                                            186.72 mW       186.73 mW
synthesized cells, registers                39,171, 7,234   39,785, 7,234
routed wire                                 645,370 um      650,805 um
threshold swaps in the ECO stage            579             896
==========================================  ==============  ==============

.. image:: manuka_rast_run_t_route.png

Own checks and views
--------------------

``make signoff`` then ran the own checks one at a time on run T's
databases with sign-off's parasitics, and every one passed::

  targets: manuka_rast 52526 cells, LVT 45392, RVT 6981, SLVT 153 (0.3%, limit 32%)
  scan_shift: manuka_rast, 84 chains, 23638 scan flops
  mbist_netlist: mbist_done after 5126 cycles
  power: full load 70.184 mW
  power: idle / full load 0.084 (limit 0.15)
  power: one_partition / full load 0.317 (limit 0.40)
  power: feed-through at full traffic 13.641 mW over 281 ns (its 11937 cells)
  mode   corner    setup WNS      setup TNS     hold WNS       hold TNS  unclocked
  func   slow           4.0            0.0         12.4            0.0          0
  func   fast         167.4            0.0          5.4            0.0          0
  shift  fast        4698.6            0.0          5.2            0.0          0
  flat_timing: PASS
  clock_slew: manuka_rast PASS (worst 53.3 ps at SS, clkbuf_leaf_78_core_clock/A)
  XCHECK PASS

Flat timing, which failed run R by 13.2 ps, passes by 4.0 ps at SS. The
top's clock slew rose from 50.5 ps (run R) to 53.3 ps at SS, on the input
of a leaf buffer whose driver the ECO stage moved to SLVT. ``make views``
wrote the hand-off views of both levels, and the views check passed with
84 arcs at each of SS, TT and FF within 1% or 2 ps. The feed-through's
shares of the cycle all met their budgets, by 92.5 ps at the least (the
block's share to ``fte_data`` and ``fte_valid`` at SS, 470.5 ps). The
command exited 0 at 02:34:55, 2 h 8 min after the second part began.

Release bars
------------

The partition's release bars ran in the clone from 00:28, once its
sign-off had recorded its figures in the working copy of
``runs/signoff.csv`` and before they were committed; they equal the rows
that b306d66 commits. The top's ran from 01:25 on b306d66, which holds
both levels' recorded figures and the empty pending list, beside the own
checks::

  signoff run signoff/tile_renderer.toml --release -j 4 --out build/signoff/tile_renderer.release
  SIGNOFF PASS tile_renderer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  real 36m36.700s

  signoff run signoff/manuka_rast.toml --release -j 6 --out build/signoff/manuka_rast.release
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS manuka_rast: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  real 60m32.267s

Not run or not checked
----------------------

- No uninterrupted ``make signoff`` of the release commit ran. Run T's
  first part failed the top's sign-off and was stopped during its drc and
  mutants checks; the second part ran the top from its ECO stage. The
  partition's sign-off, views and release bars come from the first part.
- Run S was stopped in detailed routing and never signed off.
- The ECO rules of 5fda29c were tried only on run T's routed database. On
  run R's, only the rules of 567125d ran, and sign-off was not run there.
- The top's shift-mode hold in the flow's own timing read 5.2 ps more
  miss than sign-off's at ``scan_in[63]`` (-5.7 against -0.5 ps); the
  cause, which lies in the two extractions or in the sessions, was not
  looked for.
- The partition's routed DEF differs from run R's although both were
  built from the same inputs; the cause was not looked for.
