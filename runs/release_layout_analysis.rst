Analyses of the released layouts
================================

We read the databases of release 1.0 (run N) and of release 1.1's ECO'd top
(run P) for the figures that release 1.2, the next full build of revision
0x02, is planned from: setup before and after the threshold swaps, the
feed-through's enables and fanout, hold at FF, the clock trees and
standard-cell power. Nothing was built and no flow or RTL file changed. Every
session loads a database the way the flow stage or sign-off times it, and
every worst slack and power total below was first reproduced to 0.01 ps or
0.01 mW against the stage log, sign-off's ``report.json`` or the own check
that reported it. The scripts are in ``runs/layout_analysis``, and the figures
of each section name the database they come from.

Databases
---------

.. list-table::

   * - Release 1.0
     - run N's build of commit 414719f: every stage database of both levels, the top's ``5_eco.spef`` (extraction of ``5_route.odb``, before the threshold swaps), ``6_final.odb`` with ``6_final.spef``, sign-off's output
   * - Release 1.1
     - run P's build (commit cc86481): the ECO'd top (``build/eco/manuka_rast``), the own checks' netlists and the power check's SAIF files of both releases
   * - Runs K, L and M
     - the surviving databases of the runs between J and N, for the setup trace (run J's build folder is gone)

Run P's release 1.0 databases are not all byte for byte equal to run N's,
although the final DEFs and netlists of both levels are, and the SPEFs differ
only in their date line. The top's ``5_route.odb``, ``5_eco.odb`` and
``6_final.odb`` are equal. The partition's ``6_final.odb`` differs in 370
bytes (its ``5_grt.odb`` and ``5_route.odb`` likewise), the top's
``4_cts.odb`` in 3 bytes and its ``5_grt.odb`` throughout. The cause was not
looked for. Where a figure was read from both runs' databases, it came out
the same. The GDS files of both levels differ only in the date fields of
their library and structure headers.

Reproduction of the recorded figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Recorded
     - Read here
   * - top before the swaps, setup at SS (run N)
     - -62.7 ps
     - -62.72 ps
   * - top final, setup at SS (run N / release 1.1)
     - +13.886 / +13.1 ps
     - +13.89 / +13.13 ps
   * - partition final, setup at SS
     - +25.095 ps
     - +25.10 ps
   * - runs K, L, M before the swaps
     - -41.6, -46.0, -43.6
     - -41.64, -46.03, -43.59
   * - partition hold at FF, every mode
     - +7.083 ps
     - +7.083 ps
   * - top hold at FF, func / shift (release 1.0)
     - +7.824 / +7.087
     - +7.824 / +7.087
   * - top hold at FF, func / shift (release 1.1)
     - +5.366 / +5.637
     - +5.366 / +5.637
   * - flat timing hold at FF, shift / func (1.0)
     - +2.39 / +4.16
     - +2.386 / +4.160
   * - flat timing hold at FF, shift / func (1.1)
     - +2.57 / +4.68
     - +2.572 / +4.679
   * - mean clock arrival at SS, partition
     - 271.236 ps
     - 271.245 ps
   * - mean clock arrival at SS, top clk / ctl_clk
     - 465.052 / 470.661
     - 465.050 / 470.660
   * - full-load standard-cell power at TT (1.0 / 1.1)
     - 70.296 / 70.304 mW
     - 70.2955 / 70.3037

Two sessions read a figure differently from the flow, and the reason is known.
``flow/eco.tcl`` reads the constraints before the SPEF, so the port budgets'
mean-arrival reference is taken without wire parasitics, and it reads the
``px_tready`` paths 5.4 ps better than sign-off does on the same database. With
one corner loaded, the top's final database reads +12.33 ps, since the port
budgets' reference register changes with the corner set. With SS and FF, as
``flow/final.tcl`` runs, it reads +13.89 ps.

1. Setup
--------

Before its threshold swaps, run N's routed top missed setup on 656 endpoints,
and 763 were under +20 ps. Every one of the 656 is launched by one register,
the feed-through's west-stage valid bit ``u_feed.u_east.in_valid_reg``, and
captured in the east stage (455 ``fte_data``, 200 ``skid_data`` and one
control flop). The path crosses the die, then the east stage's load-enable
decode, then a buffer tree to the 1,024 east data registers::

  100.50  605.29 v u_feed.u_east.in_valid_reg/QN (SDFHx3_ASAP7_75t_SL)
  118.78  904.02 v place13570/Y (BUFx3_ASAP7_75t_SL)
   27.34 1076.28 v _53333_/Y (AOI21x1_ASAP7_75t_L)
   37.58 1277.46 v load_slew23338/Y (BUFx12f_ASAP7_75t_SL)
    0.05 1297.70 ^ fte_data[20]_reg/D (SDFHx1_ASAP7_75t_R)
           13.89   slack (MET)

(sign-off's worst path on the final database, shortened to the segment ends).
The worst endpoint before the swaps, ``fte_data[33]``, splits as follows:

.. list-table::
   :header-rows: 1

   * - Segment of run N's worst path before the swaps
     - ps
   * - launch clock at ``in_valid_reg/CLK`` (x = 26 um)
     - 504.8
   * - clock to QN, SDFHx3 SLVT
     - 100.5
   * - crossing: three BUFx3 on 174, 98, 128 and 113 um of M4 and M6
     - 370.4
   * - push decode at x = 475 um: OR3, INV, OA21, AOI21
     - 143.1
   * - enable tree: five buffer levels
     - 240.8
   * - bit multiplexer (AOI21) and wire
     - 24.1
   * - capture clock at ``fte_data[33]_reg/CLK`` (early)
     - 420.6
   * - CRPR, uncertainty, setup
     - +15.6, -28.0, -25.2
   * - slack
     - -62.7

Launch and capture sit on opposite halves of the tree and share only the root
and ``clkbuf_0_core_clock``, so CRPR gives back 15.6 ps of -68.5 ps of skew.
Without the 5% derates the path reads +16.5 ps. Of the 79 ps that the derates
take, 37 ps is on the clock.

The 20 worst endpoints, grouped by launching and capturing unit (depth counts
the data path's cells, buffers in brackets):

.. list-table::
   :header-rows: 1

   * - Database
     - Launch to capture
     - Paths
     - Depth
     - Cell (ps)
     - Wire (ps)
     - Skew (ps)
     - Worst (ps)
   * - top before the swaps (run N)
     - ``u_feed`` west valid to east stage
     - 20
     - 11 to 13 (5 to 8)
     - 634 to 686
     - 190 to 225
     - -65 to -90
     - -62.7
   * - top final (run N)
     - ``u_feed`` west valid to east stage
     - 11
     - 9 to 13
     - 563 to 601
     - 191 to 205
     - -58 to -91
     - +13.9
   * - top final (run N)
     - port ``px_tready`` to ``u_dispatch.u_merge0``
     - 7
     - 7 (3)
     - 267 to 269
     - 74 to 77
     - -62 to -64
     - +15.5
   * - top final (run N)
     - ``ftw_ready_reg`` to port ``ftw_ready``
     - 1
     - 6 (5)
     - 309.4
     - 184.7
     - -23.0
     - +17.8
   * - top final (run N)
     - ``u_proj`` to ``u_proj``
     - 1
     - 15 (0)
     - 794.0
     - 35.9
     - -40.5
     - +22.6
   * - partition final (run N)
     - ``u_composite``: Booth digits, lanes, transmittance loop, stage-3 sums
     - 20
     - 17 to 21
     - 814 to 851
     - 6 to 26
     - -4 to -29
     - +25.1

Every one of the 20 worst endpoints before the swaps, from run N's
``5_route.odb`` with ``5_eco.spef`` timed as ``flow/eco.tcl`` times it
(depth with buffers in brackets; cell delay includes the launch's clock to
Q, and both cell and wire delay carry the 5% derate):

.. list-table::
   :header-rows: 1

   * - No.
     - Launch
     - Capture
     - Depth
     - Cell (ps)
     - Wire (ps)
     - Skew (ps)
     - Slack (ps)
   * - 1
     - ``u_feed.u_east.in_valid_reg``
     - ``fte_data[33]_reg/D``
     - 13 (8)
     - 685.6
     - 193.4
     - -68.5
     - -62.7
   * - 2
     - same
     - ``fte_data[35]_reg/D``
     - 13 (8)
     - 685.6
     - 193.3
     - -68.5
     - -62.6
   * - 3
     - same
     - ``fte_data[18]_reg/D``
     - 13 (8)
     - 684.5
     - 194.7
     - -68.5
     - -62.4
   * - 4
     - same
     - ``fte_data[20]_reg/D``
     - 13 (8)
     - 684.2
     - 194.7
     - -68.5
     - -62.0
   * - 5
     - same
     - ``fte_data[498]_reg/D``
     - 11 (5)
     - 637.4
     - 224.5
     - -80.4
     - -61.6
   * - 6
     - same
     - ``fte_data[48]_reg/D``
     - 13 (8)
     - 684.9
     - 192.9
     - -68.9
     - -61.6
   * - 7
     - same
     - ``fte_data[509]_reg/D``
     - 11 (5)
     - 637.6
     - 224.4
     - -80.3
     - -61.4
   * - 8
     - same
     - ``fte_data[38]_reg/D``
     - 13 (8)
     - 684.3
     - 193.9
     - -68.5
     - -61.4
   * - 9
     - same
     - ``fte_data[51]_reg/D``
     - 13 (8)
     - 684.4
     - 192.8
     - -68.9
     - -60.8
   * - 10
     - same
     - ``fte_data[53]_reg/D``
     - 13 (8)
     - 684.5
     - 192.4
     - -68.9
     - -60.5
   * - 11
     - same
     - ``fte_data[503]_reg/D``
     - 11 (5)
     - 636.6
     - 224.7
     - -80.4
     - -60.3
   * - 12
     - same
     - ``fte_data[508]_reg/D``
     - 11 (5)
     - 635.8
     - 224.5
     - -80.4
     - -59.4
   * - 13
     - same
     - ``fte_data[493]_reg/D``
     - 11 (5)
     - 636.1
     - 224.4
     - -80.4
     - -59.4
   * - 14
     - same
     - ``fte_data[507]_reg/D``
     - 11 (5)
     - 635.5
     - 224.4
     - -80.4
     - -59.1
   * - 15
     - same
     - ``fte_data[352]_reg/D``
     - 11 (5)
     - 641.1
     - 208.7
     - -90.3
     - -58.5
   * - 16
     - same
     - ``fte_data[486]_reg/D``
     - 11 (5)
     - 634.6
     - 224.0
     - -80.3
     - -57.7
   * - 17
     - same
     - ``fte_data[506]_reg/D``
     - 11 (5)
     - 633.7
     - 224.1
     - -80.4
     - -57.5
   * - 18
     - same
     - ``fte_data[510]_reg/D``
     - 11 (5)
     - 633.4
     - 224.1
     - -80.3
     - -56.7
   * - 19
     - same
     - ``fte_data[347]_reg/D``
     - 11 (5)
     - 638.8
     - 209.4
     - -90.4
     - -56.7
   * - 20
     - same
     - ``fte_data[76]_reg/D``
     - 13 (8)
     - 684.5
     - 190.5
     - -65.1
     - -55.0

The 20 worst endpoints of run N's partition, from its ``6_final.odb`` with
``6_final.spef`` timed as sign-off times it:

.. list-table::
   :header-rows: 1

   * - No.
     - Launch
     - Capture
     - Depth
     - Cell (ps)
     - Wire (ps)
     - Skew (ps)
     - Slack (ps)
   * - 1
     - ``u_composite.u_booth_yq.g_digit[5].low_reg``
     - ``u_composite.g_lane[0].u_lane.form_rows[27]_reg/D``
     - 19 (0)
     - 825.2
     - 16.9
     - -20.3
     - 25.1
   * - 2
     - ``u_composite.g_lane[0].u_lane.hx[6]_reg``
     - ``u_composite.g_lane[1].u_lane.form_rows[119]_reg/D``
     - 20 (0)
     - 851.1
     - 6.0
     - -10.6
     - 25.5
   * - 3
     - ``u_composite.g_lane[0].u_lane.t_q[4]_reg``
     - ``u_composite.g_lane[0].u_lane.t_q[9]_reg/D``
     - 20 (1)
     - 850.0
     - 6.0
     - -9.4
     - 26.7
   * - 4
     - ``u_composite.u_booth_by.g_digit[3].low_reg``
     - ``u_composite.s3_hx_sum[9]_reg/D``
     - 20 (2)
     - 833.6
     - 12.3
     - -14.4
     - 27.0
   * - 5
     - ``u_composite.g_lane[1].u_lane.t_q[3]_reg``
     - ``u_composite.g_lane[1].u_lane.t_q[9]_reg/D``
     - 21 (1)
     - 837.0
     - 11.3
     - -7.6
     - 27.1
   * - 6
     - ``u_composite.u_booth_ax.g_digit[4].low_reg``
     - ``u_composite.s3_hx_sum[13]_reg/D``
     - 18 (1)
     - 838.7
     - 13.3
     - -11.9
     - 28.2
   * - 7
     - ``u_composite.u_booth_yq.g_digit[5].low_reg``
     - ``u_composite.g_lane[0].u_lane.form_rows[18]_reg/D``
     - 18 (1)
     - 829.4
     - 15.8
     - -19.0
     - 28.4
   * - 8
     - ``u_composite.out_t_q[0]_reg``
     - ``pixel_data[23]_reg/D``
     - 20 (0)
     - 850.9
     - 11.4
     - -3.9
     - 29.1
   * - 9
     - ``u_composite.u_booth_yq.g_digit[5].low_reg``
     - ``u_composite.g_lane[0].u_lane.form_rows[20]_reg/D``
     - 20 (0)
     - 823.9
     - 15.6
     - -18.9
     - 29.2
   * - 10
     - ``u_composite.u_booth_by.g_digit[3].low_reg``
     - ``u_composite.s3_hy_sum[14]_reg/D``
     - 19 (2)
     - 826.9
     - 15.1
     - -16.2
     - 29.2
   * - 11
     - ``u_composite.out_t_q[7]_reg``
     - ``pixel_data[7]_reg/D``
     - 21 (2)
     - 826.3
     - 26.4
     - -4.6
     - 29.4
   * - 12
     - ``u_composite.u_booth_by.g_digit[3].low_reg``
     - ``u_composite.s3_hx_sum[12]_reg/D``
     - 18 (2)
     - 831.6
     - 12.8
     - -12.9
     - 30.2
   * - 13
     - ``u_composite.u_booth_yq.g_digit[4].low_reg``
     - ``u_composite.g_lane[0].u_lane.form_rows[29]_reg/D``
     - 21 (2)
     - 829.3
     - 10.3
     - -16.8
     - 31.0
   * - 14
     - ``u_composite.u_booth_by.g_digit[3].low_reg``
     - ``u_composite.s3_hy_sum[13]_reg/D``
     - 18 (2)
     - 825.2
     - 14.2
     - -16.9
     - 31.2
   * - 15
     - ``u_composite.u_booth_yq.g_digit[5].low_reg``
     - ``u_composite.g_lane[0].u_lane.form_rows[10]_reg/D``
     - 17 (1)
     - 824.1
     - 13.6
     - -17.7
     - 31.7
   * - 16
     - ``u_composite.u_booth_yq.g_digit[5].low_reg``
     - ``u_composite.g_lane[0].u_lane.form_rows[31]_reg/D``
     - 18 (0)
     - 825.5
     - 14.7
     - -18.1
     - 33.9
   * - 17
     - ``u_composite.g_lane[0].u_lane.form_rows[6]_reg``
     - ``u_composite.g_lane[0].u_lane.s6_negative_reg/D``
     - 20 (0)
     - 828.8
     - 17.4
     - -13.6
     - 34.3
   * - 18
     - ``u_composite.u_booth_ax.g_digit[4].low_reg``
     - ``u_composite.s3_hy_sum[11]_reg/D``
     - 17 (1)
     - 832.1
     - 11.2
     - -15.9
     - 34.9
   * - 19
     - ``u_composite.u_booth_ax.g_digit[3].low_reg``
     - ``u_composite.s3_hx_sum[19]_reg/D``
     - 18 (1)
     - 814.5
     - 14.6
     - -29.2
     - 35.0
   * - 20
     - ``u_composite.s3_hx_sum[2]_reg``
     - ``u_composite.g_lane[0].u_lane.hx[27]_reg/D``
     - 20 (0)
     - 835.8
     - 6.9
     - -8.7
     - 35.0

The partition has no endpoint under +20 ps, and its worst paths are logic
depth with little wire. The 1,239 swaps took 84.4 ps of cell delay off
``fte_data[33]``'s 13 cells and changed no clock arrival.

The loss against run J
~~~~~~~~~~~~~~~~~~~~~~

Run J's build folder and its partition views are gone, so run J survives only
in its record, which gives totals: +1.21 ps after global-route repair, -10.9 ps
before the swaps and +21.9 ps at sign-off. Runs K, L and M survive. Run K was
built on run J's synthesis, floorplan and global placement and is timed here
with run N's partition views, which reproduce its log because none of its
worst paths touches a partition pin. The five commits between run J's and
run N's (1a34c58 to 414719f) are all in ``flow/``, and none touches the
feed-through:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Effect on setup before the swaps
   * - afc8436
     - slew swaps in the ECO stage
     - none, it runs after the figure is read
   * - 8230ca2
     - ECO margins
     - none, as above
   * - eaa50fd
     - 335 BUFx4 at partition outputs
     - no feed-through path carries one (runs K on)
   * - 055f79c
     - setup repair keeps fanout buffers
     - runs M and N
   * - 414719f
     - tile counter's clock delay removed
     - run N

.. list-table::
   :header-rows: 1

   * - Run
     - Global route
     - Before swaps
     - Valid cone
     - Ready cone (reg / pin)
     - Worst outside both cones
     - < 0
     - < +20
     - Swaps
     - Sign-off
   * - J
     - +1.21
     - -10.9
     - --
     - --
     - --
     - --
     - --
     - 109, 374
     - +21.9
   * - K
     - -16.29
     - -41.64
     - -1.5
     - -41.6 / -34.7
     - +19.2
     - 120
     - 259
     - 628
     - +13.9
   * - L
     - -2.38
     - -46.03
     - -46.0
     - +11.0 / +14.7
     - +14.9
     - 302
     - 512
     - 681
     - +8.8
   * - M
     - -20.56
     - -43.59
     - -43.6
     - +7.5 / +24.1
     - +7.9
     - 367
     - 638
     - 824
     - +10.8
   * - N
     - +0.01
     - -62.72
     - -62.7
     - +45.6 / +12.3
     - +6.5
     - 656
     - 763
     - 1,239
     - +13.9

(ps; run J's row from its record. The ready cone is the mirror path from the
east stage's registered ready ``ftw_ready_reg`` to the 512 west-stage
registers and the ``ftw_ready`` pin. K's and M's sign-off figures are their
slack checks.)

In runs K, L, M and N every negative endpoint before the swaps lies in one of
the two cones, and which cone is worst changes from build to build. The same
endpoint moves by up to 99 ps between builds, while the start registers and
the crossing repeaters stand at the same places in runs K and N::

  fte_data[33] from in_valid_reg  K  12 (7) cells  644.5 cell  161.2 wire  skew -48.0  +26.3
                                  L  10 (4)        616.2       178.2       -64.4       +21.7
                                  M  13 (8)        682.7       172.4       -72.9       -43.1
                                  N  13 (8)        685.6       193.4       -68.5       -62.7

Runs M and N share their placement and differ only by 414719f: the endpoint
loses 19.6 ps, nearly all of it wire. Runs L and M share their placement and
differ by 055f79c, which kept three more buffer levels on ``fte_data[33]``
(-64.8 ps) and improved ``fte_data[283]`` by 20.3 ps. In every surviving run
global-route repair closes to its estimate, and extraction then costs the
cones 25 to 63 ps, with every clock about 20 ps faster than estimated and the
east band 10 to 20 ps faster still. Run J's record gives a 12.1 ps loss there.

The trace stops at run J. Its record names neither its worst endpoint before
the swaps nor its makeup, so we can't say whether that path lay in one of the
two cones, nor why its extraction cost 12 ps where the later runs lost 25 to
63. What the surviving runs show is a path whose slack turns on buffer-tree
depth, wire and skew that every build draws anew, in front of about 470 ps of
clock-to-Q and die crossing that no swap or fanout limit removes.

2. The feed-through's enables
-----------------------------

Each 512-bit register stage of the feed-through loads under a condition built
from four handshake registers and the ``fte_ready`` port. The kit's flops have
no enable and the kit has no two-input multiplexer, so synthesis folds every
enable into each bit's D logic. Run N's synthesized netlist leaves seven nets
of 512 to 1,025 loads:

.. list-table::
   :header-rows: 1

   * - Stage (registers)
     - Load condition in the RTL
     - Nets in synthesis (loads)
   * - west (``in_data``)
     - ``ftw_ready``, the registered ``ready_q``
     - ``ftw_ready_reg/QN`` 1,025 (NAND2 and OA21 a bit)
   * - east output (``fte_data``)
     - ``skid_valid ? pop : push && (!main_valid || pop)``
     - ``_53333_`` AOI21 512, ``_53334_`` AO21 512, ``_37059_`` INVx13 515, ``skid_valid_reg/QN`` 515
   * - skid (``skid_data``)
     - ``!skid_valid && push && main_valid && !pop``
     - ``_54868_`` AND3 513, ``_54869_`` OR3 512

Signal nets over 64 loads at each stage of run N's top (clock and power nets
apart):

.. list-table::
   :header-rows: 1

   * - Database
     - Nets
     - Nets, loads, driver and load box
   * - 3_gpl
     - 57
     - 23 in the enable trees (up to 132), ``scan_en`` 7,215, ``mbist_en`` 195, 31 other placement buffers of 65 to 106 loads
   * - 3_place to 6_final
     - 3
     - net12764 96 (place12765 BUFx10, 0.92 x 50.22 um), net15517 66 (BUFx5, 0.75 x 30.26 um), net15523 65 (BUFx5, 0.43 x 17.05 um)
   * - release 1.1 final
     - 3
     - the same three

Timing-driven global placement buffers the seven nets for slew, capacitance
and length only, because the top sets its fanout limit in ``flow/place.tcl``
alone, and it hangs groups of up to 132 loads on one buffer, most of them one
register column of the preplaced feed-through. Placement's repair then meets
three leaf groups in columns under 1 um wide, which its region split can't
divide. The trees at the final database:

.. list-table::
   :header-rows: 1

   * - Root
     - Buffers
     - Levels
     - Leaf pins
     - Worst slew (ps)
     - Root to leaf (ps)
   * - ``ftw_ready_reg/QN``
     - 30
     - 9
     - 1,026
     - 217.8
     - 634.9
   * - ``skid_valid_reg/QN``
     - 18
     - 5
     - 516
     - 225.9
     - 282.2
   * - ``_37059_/Y``
     - 13
     - 3
     - 515
     - 237.6
     - 282.4
   * - ``_53333_/Y`` (east)
     - 21
     - 5
     - 512
     - 184.9
     - 207.9
   * - ``_53334_/Y`` (east)
     - 15
     - 2
     - 512
     - 205.5
     - 148.2
   * - ``_54868_/Y`` (skid)
     - 22
     - 2
     - 513
     - 180.3
     - 146.1
   * - ``_54869_/Y`` (skid)
     - 11
     - 2
     - 512
     - 175.8
     - 145.7

Global placement of run N's ``2_pdn.odb`` was run again in two scratch
sessions (nothing written, chains not stitched), as ``flow/global_place.tcl``
runs it and with ``set_max_fanout 64`` ahead of it:

.. list-table::
   :header-rows: 1

   * - Global placement of run N's floorplan
     - As the flow runs it
     - With ``set_max_fanout 64``
   * - repair, first and second pass
     - 4,363 and 1,243 buffers
     - 4,230 and 1,141 buffers ("Found 73 fanout violations")
   * - timing-driven delta area
     - 799.78 um2
     - 797.85 um2
   * - worst setup after (no chains)
     - +35.03 ps
     - +33.45 ps
   * - signal nets over 64 loads
     - 57
     - 3: ``scan_en``, ``mbist_en``, one net of 66 loads 29 um wide
   * - widest net of the enable trees
     - 132
     - 64

The limit costs neither area nor run time and leaves no enable net over 64,
but the seven large nets still leave synthesis, the trees keep slews near
200 ps, and the fix still rests on where the loads happen to stand when the
resizer divides them. Register copies next to their loads remove the large
nets before any tool sees them.

3. Hold
-------

Every hold path under +10 ps at FF, grouped by cause (skew is the capture's
late less the launch's early arrival before CRPR, data delay from the launch
clock pin):

.. list-table::
   :header-rows: 1

   * - Design
     - Mode
     - Cause
     - Paths
     - Worst
     - Skew
     - Data
   * - partition
     - all
     - ``rec_data`` ports, input delay 0 at the mean
     - 3
     - +7.08
     - 23.0
     - 45.8
   * - partition
     - func
     - register to SRAM input
     - 2
     - +8.58
     - 25.5
     - 77.1
   * - top 1.0
     - func
     - skew between trees (proj gate to dispatch gate)
     - 1
     - +7.82
     - 47.9
     - 64.1
   * - top 1.0
     - shift
     - scan input across the partition boundary
     - 9
     - +7.09
     - --
     - 12.1
   * - top 1.0
     - shift
     - the top's own inputs (``ftw_data`` 86, ``ftw_valid``)
     - 87
     - +7.73
     - 48.3
     - 70.0
   * - top 1.1
     - func
     - skew between trees, the ECO's ``ctl_clk`` to ``clk`` crossing first
     - 4
     - +5.37
     - 47.1
     - 64.6
   * - top 1.1
     - shift
     - the same
     - 4
     - +5.64
     - 49.0
     - 64.6
   * - flat 1.0
     - shift
     - scan input across the partition boundary
     - 38
     - +2.39
     - 46.9
     - 68.4
   * - flat 1.0
     - func
     - the same
     - 32
     - +4.16
     - 45.8
     - 68.4
   * - flat 1.0
     - shift
     - skew between trees, SRAM inputs
     - 1, 8
     - +7.82, +8.58
     - 49.8, 44.7
     - 64.1, 77.1
   * - flat 1.1
     - shift
     - scan input across the partition boundary
     - 39
     - +2.57
     - 46.8
     - 68.4

(At the top the partition is a view whose hold arc on ``scan_in`` holds its
internal clock, so the skew of those rows means nothing and is left out.)

The scan inputs into the partitions are the only cause that makes flat timing
worse than the levels. Each level times the same path against its own
reference::

  timed at                     launch ref  arrival  capture clock  hold time  slack
  partition alone              154.0       205.2    174.9          6.6        +15.68
  top with the partition view  272.6       286.6    154.4          117.1      +7.09
  flat                         278.9       343.1    326.1          6.6        +2.39

(``scan_in[71]`` to ``u_tile3/u_sorter.u_merge.u_queue_a.entry[0][62]_reg/SI``,
shift, FF). The partition counts the derates on its own 160 ps of latency, but
in the chip that flop is clocked 326 ps after ``scan_clk``, and the outer
partitions' registers stand 11 to 14 ps later than the top's mean at FF
(``u_tile0`` and ``u_tile3`` hold 32 of the 38 flat paths). Release 1.1's own
cause is the ECO's crossing from ``clear_toggle[2]_reg`` (``ctl_clk``) to
``u_dispatch.clear_seen_q[2]_reg``, which the threshold swaps left without a
hold buffer.

Every hold buffer is a BUFx2 named ``hold<n>``, added at the tree and at
global route, and none of the kit's HB cells is used:

.. list-table::
   :header-rows: 1

   * - Design
     - 3_pl.
     - 4_cts
     - 5_grt
     - 6_final
     - Area
     - Share of cell area
   * - partition (each)
     - 0
     - 1,174
     - 1,220
     - 1,220
     - 88.9 um2
     - 1.92%
   * - top, release 1.0
     - 0
     - 5,019
     - 5,613
     - 5,613
     - 409.2
     - 5.75%
   * - top, release 1.1
     - --
     - --
     - --
     - 5,611
     - 409.0
     - 5.72%
   * - chip, release 1.0
     - --
     - --
     - --
     - 10,493
     - 764.9
     - 2.98%

By the cause of the worst path through each buffer, over the chip: scan hops
between neighbouring flops 35.5%, the top's own inputs 28.2% (1,913 on
``ftw_data``), the partitions' functional ports 12.4%, skew between trees
11.8%, SRAM inputs 8.6%, scan inputs into the partitions 2.3% and short
functional paths 1.2%. The top's tree log reads ``Inserted 1703 hold buffers``
while ``4_cts.odb`` holds 5,019 (``3_place.odb`` none, and the buffers are not
chains: 4,040 of them take their input from a cell other than a hold buffer).
The partition's log and database agree. We did not find the reason.

4. Clock
--------

Insertion delay at SS, midway between early and late arrival as sign-off
counts it, by stage of the tree (ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - Partition mean
     - Top ``clk`` mean
     - Top ``clk`` latest
     - Top ``ctl_clk`` mean
   * - port
     - 4.6
     - 1.1
     - 1.1
     - 1.1
   * - test clock mux
     - --
     - 26.2
     - 26.2
     - 21.7
   * - root
     - 40.6
     - 26.1
     - 25.1
     - 26.5
   * - buffers ahead of the gate
     - 32.5
     - 57.3
     - 90.8 (3)
     - --
   * - clock gate
     - 22.8
     - 40.8
     - 52.9 (2)
     - --
   * - tree levels and wire
     - 131.2
     - 145.2
     - 129.8 (4)
     - 69.2
   * - slew repair
     - --
     - 15.9
     - 35.7
     - 57.3
   * - balancing
     - --
     - 114.4
     - 100.9 (4)
     - 294.9 (12)
   * - leaf
     - 39.4
     - 38.2
     - 34.8
     - --
   * - total
     - 271.2
     - 465.1
     - 497.3
     - 470.7

Sign-off's 485 ps is ``scan_clk`` in shift, the func tree plus 19.8 ps of the
AND gate ahead of both test muxes. The partition's two buffers ahead of its
clock gate (73.1 ps, a quarter of its latency) are there because the tree
builder got the clock pin's net with the gate and the two ungated registers as
sinks. It then balanced those two registers, the wake register
``clock_on_q_reg`` among them, to the gated tree with nine BUFx12 delay
buffers (203.2 ps). The wake register is therefore not clocked ahead of the
other port registers, as the specification's clock gating section describes.
Its gate enable still has +460 ps of setup.

Balancing makes up 114.4 ps of the top's ``clk`` latency on average and 294.9
ps of ``ctl_clk``'s, in 211 BUFx4 (21.5 um2, 28% of the top's 750 clock cells):

.. list-table::
   :header-rows: 1

   * - Branch of the top's func tree
     - Sinks
     - Mean
     - Balancing
     - Mean without it
   * - partition clock pins
     - 4
     - 204.2
     - 0
     - 204.2
   * - feed-through registers
     - 1,540
     - 458.0
     - 154.7
     - 303.3
   * - projection, behind its gate
     - 3,925
     - 465.9
     - 101.2
     - 364.7
   * - dispatcher, behind its gate
     - 1,552
     - 469.7
     - 108.3
     - 361.4
   * - splat-table SRAMs
     - 4
     - 475.2
     - 27.3
     - 447.9
   * - ``ctl_clk`` registers
     - 190
     - 470.7
     - 294.9
     - 175.8

The partitions' registers sit about 266.6 ps behind their pins, near 471 ps,
so the target follows the partition. It is not set by the partition alone::

  cts: group at clkslew_6418039, 10 register sinks, 504.5 ps, 0.0 ps early
  cts: group at clkbuf_block_2, 4 block sinks, 495.2 ps, 9.3 ps early
  cts: 44 groups balanced to 504.5 ps, from 494.7 to 520.5 ps

(run N's ``4_cts.log``, late arrivals on the placement estimate). The group at
``clkslew_6418039`` is the splat table's BIST registers with two SRAMs at the
west end. On the final database 81 of the top's 7,224 registers arrive later
than 430 ps before any balancing, and 191 later than 405 ps. The tree builder
also moved the two unit clock gates 172 um and 90 um away from the root, where
``flow/cts.tcl`` had put them, and slew repair then added buffers ahead of
them (90.8 ps ahead of the projection unit's gate).

Skew and the share that OCV takes on the uncommon branches (func, SS):

.. list-table::
   :header-rows: 1

   * - Path group
     - Check
     - Worst slack
     - Nominal skew
     - OCV
     - Skew timed
     - Uncommon branches
   * - partition, register to register
     - setup
     - 25.1
     - 3.1
     - 17.2
     - 20.3
     - 218.8
   * - top, register to register
     - setup
     - 13.9
     - 21.6
     - 47.0
     - 68.6
     - 749.0
   * - top, register to register
     - hold
     - 24.9
     - 11.6
     - 51.9
     - 63.5
     - 806.3
   * - top register to partition input
     - setup
     - 225.4
     - -21.6
     - 56.9
     - 35.2
     - 841.9
   * - partition output to top register
     - setup
     - 69.3
     - 17.1
     - 56.7
     - 73.8
     - 846.4
   * - ``clk`` to ``ctl_clk``
     - hold
     - 56.4
     - -16.3
     - 64.2
     - 47.9
     - 955.3
   * - ``ctl_clk`` to ``clk``
     - hold
     - 51.5
     - -1.4
     - 64.2
     - 62.9
     - 947.1

(ps; the cross-level rows add the partition's mean port-register branch to the
top's figures, so they are estimates by that mean.) OCV grows with the
uncommon branch at about 0.065 ps per ps over 500 to 1,000 ps of branch, 1.3
times the derates' 0.05, because the early and late arrivals carry different
slews. A path that splits at the root so loses about 0.13 ps of setup and of
hold margin per ps of latency. On the top's worst setup path 254.5 ps of the
749 ps of uncommon branch is balancing delay, which stands below the point
that the group's paths share. In release 1.1 the tree is the same, except the
ECO's ``ctl_clk`` to ``clk`` crossing, whose worst hold falls from 51.5 to
31.0 ps in the func session of the top alone.

5. Power
--------

Standard-cell power at TT with the activity of run P's power check (the
workload window of 269,729 cycles, and the idle window of 2,000), on the flat
design with the four partitions annotated inside the top's run, SRAMs apart.
The run's annotation lines equal those of the power check::

  Sequential             3.00e-02   2.51e-03   6.38e-05   3.26e-02  21.1%
  Combinational          9.84e-03   1.00e-02   1.78e-04   2.00e-02  13.0%
  Clock                  7.72e-03   9.97e-03   5.90e-06   1.77e-02  11.5%
  Macro                  8.03e-02   0.00e+00   3.61e-03   8.39e-02  54.4%

Each cell falls in one class, in the order of the table: hold buffers
(``hold<n>``), port buffers (``input<n>``, ``output<n>``), the clock tree
(every cell with a clock on an output, the gates included), register clock
pins (each register's internal power with no transition but its clock),
registers (the rest of each register), the feed-through (its registers and
logic, as the power check groups them), repair buffers and combinational
logic.

.. list-table::
   :header-rows: 1

   * - Class, release 1.0 (mW)
     - Partitions (4): internal / switching / leakage
     - Top
     - Total 1.0
     - Total 1.1
     - Idle 1.0
   * - register clock pins
     - 20.830
     - 3.388
     - 24.218
     - 24.222
     - 0.156
   * - clock tree
     - 5.122 / 7.378 / 0.003
     - 5.187
     - 17.690
     - 17.694
     - 3.117
   * - combinational logic
     - 8.174 / 6.440 / 0.107
     - 1.424
     - 16.146
     - 16.146
     - 0.200
   * - registers
     - 3.195 / 2.309 / 0.045
     - 0.532
     - 6.080
     - 6.081
     - 0.066
   * - repair buffers
     - 0.536 / 2.317 / 0.008
     - 0.531
     - 3.392
     - 3.392
     - (in comb.)
   * - feed-through: clock pins, registers, logic
     - --
     - 2.262, 0.003, 0.022
     - 2.287
     - 2.287
     - 2.287
   * - hold buffers
     - 0.255 / 0.116 / 0.000
     - 0.058
     - 0.430
     - 0.430
     - (in comb.)
   * - port buffers
     - 0.046
     - 0.006
     - 0.052
     - 0.052
     - (in comb.)
   * - total
     - 56.882
     - 13.414
     - 70.296
     - 70.304
     - 5.827

The clock network (tree, register clock pins and the feed-through's clock
pins) draws 44.2 mW, 63% of full load. Internal power is 68% of the total,
switching 22.5 mW (10.0 mW of it the tree's nets) and leakage 0.25 mW. The
feed-through carries no traffic in the workload, so its 4.03 mW (clock pins,
registers and logic above, plus the 1.74 mW of the 239 tree buffers that serve
it alone) is clock only, and 69% of idle power. The 10,493 hold buffers draw
0.43 mW. Release 1.1 is 8 uW above release 1.0: the three new registers' clock
pins, the leaf buffers that now drive them, and the spare and ECO cells. Each
level alone with sign-off's activity gives the partition 14.215 mW and the top
13.440 mW, equal to sign-off's figures less the macros.

Most partition registers are clocked in every cycle and change rarely. The
sorter network's stage valid is high on 257 of 269,729 cycles in the window::

  (QN (T0 241066) (T1 252764934) (TC 514))

(``u_tile0.u_sorter.u_network.stage_valid`` in the workload SAIF, 0.095%).
Banks of eight or more bits that load on at most 20% of clocked cycles:

.. list-table::
   :header-rows: 1

   * - Unit
     - Bits
     - Clock pins (mW)
     - Saving (mW)
     - Gates
   * - partition ``u_sorter``
     - 3,464
     - 4.376
     - 3.741 to 4.369
     - 64
   * - partition ``u_composite``
     - 836
     - 1.063
     - 1.044 to 1.062
     - 32
   * - partition ``u_pixel_out``
     - 500
     - 0.641
     - 0.637 to 0.641
     - 16
   * - partition, other
     - 476
     - 0.625
     - 0.614 to 0.624
     - 40
   * - top ``u_dispatch``
     - 487
     - 0.631
     - 0.630 to 0.631
     - 11
   * - top ``u_proj``
     - 1,269
     - 0.412
     - 0.388 to 0.411
     - 48
   * - top, other
     - 186
     - 0.150
     - 0.150
     - 10
   * - all 108 banks
     - 7,242
     - 7.914
     - 7.220 to 7.905
     - 222

(bits over the four partitions; the saving's lower bound is each bank's summed
output changes, the upper its busiest bit's, and the gates are costed at
2.03 uW each, the partitions' root gates at full load).

6. Proposals for release 1.2
----------------------------

These are proposals only. Nothing in the flow or RTL changed in this job, and
the figures to reach come from the segment delays, stage delays, OCV rate and
activity measured above, not from a build.

.. list-table::
   :header-rows: 1

   * - Item
     - Change at the cause
     - Figure to reach
   * - setup before any threshold swap
     - RTL: the east stage's data enables are built from east-local registers and ``fte_ready`` only, without the far west valid, which then reaches three control flops (the bench checks ``fte_data`` only while ``fte_valid`` is high); the east stage split into 16 skid buffers of 32 bits, each with its own handshake flops among its bits; ``ftw_ready_reg`` placed at the middle of the band so that the ready crossing is split between its D and Q sides (+313 ps spare on D); ``flow/eco.tcl`` reads the SPEF before the constraints, as sign-off does
     - no feed-through endpoint under +20 ps and worst slack positive before the swaps (run N: -62.7 ps, 656 endpoints under 0); setup swaps from 1,239 to the few paths under the ECO's 10 ps margin
   * - final setup margin
     - the above, and the clock changes below
     - at least +15 ps at SS at both levels; +21.9 ps (run J) needs the ``px_tready`` path too (+15.5 ps now)
   * - fanout
     - the register copies above, and ``set_max_fanout 64`` ahead of timing-driven global placement
     - no signal net over 64 loads from 3_place on (run N: 3); largest enable net 67 loads in synthesis (1,025); worst enable slew 100 ps (238)
   * - hold margin
     - scan inputs retimed on the falling edge: a negative-edge flop beside each ``scan_in`` pin as the first element of each of the 16 partition and 20 top chains; hold repair margin 18 ps in place of 15 at both levels, since extraction takes about 8 ps off it
     - +10 ps at FF in every mode at both levels and in flat timing (now +7.08, +7.09 and +2.39 ps)
   * - latency
     - partition: the clock gate driven from the pin, the tree builder given the gated net alone, six delay buffers for the two ungated registers; top: the deepest west-end branches (splat-table BIST and SRAMs, 61 feed-through registers) shortened so that the target follows the partition; balancing delay kept above shared points
     - partition at most 205 ps (271.2); top about 430 ps on ``clk`` and ``ctl_clk``, 450 ps in shift (465.1, 470.7, 485.0); about 150 balancing buffers (211); about 4.5 ps less OCV on root-common paths
   * - spare reach at the partition
     - 20 spare groups a partition by the top's rule with 30 um squares and a 20 um reach (27.4 um2 a partition, utilization 54.80% to 54.95%)
     - every partition register within 20 um of a group of its own partition (now no spare in reach)
   * - standard-cell power at full load
     - enable clock gates behind the ICG wrapper on the banks that hold, first the sorter's, then the compositor's head record, the pixel output and the top's dispatcher and projection banks; the feed-through stays clocked, as the requirements ask
     - 70.30 mW within 0.01 mW from a rebuild of revision 0x02 (release 1.1 is 8 uW over 1.0); 66.7 mW or less with the sorter gated, 63.5 mW or less with all 108 banks; idle and one partition stay under 15% and 40%

The partition's wake register is balanced to its gated tree today, and
the latency change keeps it so for the hold of its paths into that tree.
The specification's clock gating section and the reason of the
partition's timing offset entry, which both say it is clocked ahead of the
other port registers, must then be brought in line with what is built, or
the tree must put it ahead.

The two feed-through changes act on the same cone and fit together. With the
east enables free of the far valid bit, the valid crossing ends at three
flops (about +265 ps by the measured segments), and the 16 lane copies leave
no enable net over about 35 loads in the east band. The west stage's ready
still crosses the die to 512 loads, so its copies and its place decide that
cone, and the new worst path has not been timed.

The scripts were moved into ``runs/layout_analysis`` after the studies,
with the machine's paths taken out and the SPEF readers shared, and the
main session of each study was run again from there. The setup split, the
hold reproduction and cause tables, the clock tables, the power classes
and banks at full load, and the feed-through's fanout tables by stage came
out equal to the first runs. The global placements with and without the
fanout limit, runs K, L and M, and the idle and one-partition power
splits were not run again.

What was not done
-----------------

- No database was built with any change, so every release 1.2 figure above is
  a target derived from the measured figures.
- Run J's worst path can't be split, as its database is gone.
- The hold study ties each buffer to a cause at the levels only. The flat
  design's 10,493 buffers were not traced one by one, and the cost of an
  18 ps repair margin in buffers was not estimated.
- The clock study read SS alone, and func and shift only (mbist's clocks and
  sign-off slacks equal func's). On paths across the levels the partition's
  branch is the mean of its port registers. The partition view's
  ``min_clock_tree_path`` (247.9 ps) matches none of the arrivals read and was
  not reconciled.
- Power: the enable rate was measured for the sorter network only, and the
  other banks' savings are bounds from their output changes. The gate cost is
  an estimate. The one-partition window was split for release 1.0 only, and
  the feed-through's traffic window for neither release.
- The fanout limit was tried at global placement alone, in one run without
  scan stitching. The partition's planned spare points were not legalized.
- The reason why the top's tree log counts fewer hold buffers than its
  database holds, and why run P's partition database differs from run N's in
  370 bytes, was not found.
