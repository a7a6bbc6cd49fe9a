Runs
====

Every run of the implementation flow that decided something, newest last.
Slack is setup slack at the SS corner in the ``func`` mode with ideal
clocks, 5% OCV derates and 28 ps of uncertainty. Area is the standard-cell
area without taps or macros, and utilization counts cells, taps and macros
over the core. Hold, routing overflow and DRC come with the clock tree and
routing, so they are not measured yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Utilization
   * - :doc:`placement_first`, first RTL
     - tile_renderer
     - global placement
     - -381
     - -40,828
     - --
     - --
     - --
     - 44,017 synthesized
     - 5,483 synthesized
     - 57.3%
   * - :doc:`placement_first`, first RTL
     - tile_renderer
     - placement, not saved
     - -64
     - -2,101
     - --
     - --
     - --
     - --
     - --
     - 58%
   * - :doc:`placement_first`, revised lanes
     - tile_renderer
     - placement
     - -2.1
     - -5.2
     - --
     - --
     - --
     - 40,166
     - 5,631
     - 53.8%
   * - :doc:`placement_first`, revised lanes
     - manuka_rast
     - global placement
     - -857
     - -87,721
     - --
     - --
     - --
     - 36,936 synthesized
     - 7,962
     - --
   * - :doc:`placement_first`, revised lanes
     - manuka_rast
     - placement
     - -320
     - -11,035
     - --
     - --
     - --
     - 46,496
     - 6,360
     - 70.0%
   * - :doc:`placement_first`, current RTL
     - tile_renderer
     - placement, two repair rounds
     - +4.7
     - 0
     - --
     - --
     - --
     - 29,219
     - 4,456
     - 54.0%
   * - :doc:`placement_first`, current RTL, chains of 426
     - manuka_rast
     - placement, two repair rounds
     - -8.4
     - -8.4
     - --
     - --
     - --
     - 38,316
     - 6,252
     - 69.2%
   * - :doc:`placement_first`, current RTL, 20 top chains
     - manuka_rast
     - placement, two repair rounds
     - -14.1
     - -14.1
     - --
     - --
     - --
     - 43,465 placed, taps included
     - --
     - 69%
   * - :doc:`first_full_pass`
     - tile_renderer
     - GDS, full sign-off
     - +20.5
     - 0
     - +5.8
     - 0
     - 0
     - 29,867 synthesized
     - 4,653
     - 55%
   * - :doc:`partition_second_pass`
     - tile_renderer
     - GDS, full sign-off (IR fails)
     - +21.4
     - 0
     - +5.5
     - 0
     - 0
     - 29,867 synthesized
     - 4,641
     - 55%
   * - :doc:`partition_third_pass`
     - tile_renderer
     - GDS, full sign-off, SIGNOFF PASS
     - +25.1
     - 0
     - +7.1
     - 0
     - 0
     - 29,867 synthesized
     - 4,642
     - 55%
   * - :doc:`top_first_route`, run A
     - manuka_rast
     - GDS, full sign-off (fails)
     - -208.8
     - -41,120
     - -54.7
     - 0
     - 0
     - 38,862 synthesized
     - 85,510 with partitions and SRAMs
     - 66%
   * - :doc:`top_first_route`, run C
     - manuka_rast
     - clock tree; global routing stopped
     - -171.7 (flow)
     - -799.6 (flow)
     - -6.8 (flow)
     - 5,003 in a 5-iteration probe
     - --
     - 38,862 synthesized
     - 85,575 with partitions and SRAMs
     - 66%
   * - :doc:`top_clock_trunk`, run D
     - manuka_rast
     - global routing repair (stopped)
     - -32.7 (flow, global route)
     - --
     - +4.6 (flow, tree)
     - 0
     - --
     - 38,862 synthesized
     - --
     - 66%
   * - :doc:`top_clock_trunk`, run E
     - manuka_rast
     - GDS, full sign-off (open)
     - -25.8
     - -70.2
     - -7.9
     - 0
     - 0
     - 39,741 synthesized
     - 85,475 with partitions and SRAMs
     - 66%
   * - :doc:`top_clock_slew`, run F
     - manuka_rast
     - detailed routing (stopped with the session)
     - -87.8 (flow, global route, a scan input)
     - --
     - +14.7 (flow, global route)
     - 0
     - --
     - 39,268 synthesized
     - --
     - 66%
   * - :doc:`top_clock_slew`, run G
     - manuka_rast
     - GDS, full sign-off (open)
     - -5.9
     - -5.9
     - +1.2
     - 0
     - 0
     - 39,268 synthesized
     - 85,509 with partitions and SRAMs
     - 66%
   * - :doc:`top_clock_slew`, run H
     - manuka_rast
     - global routing repair (stopped)
     - -140.1 (flow, before repair)
     - --
     - +0.8 (flow)
     - 0
     - --
     - 39,268 synthesized
     - --
     - 66%
   * - :doc:`top_fanout_slew`, run I
     - manuka_rast
     - detailed routing (ended by memory exhaustion)
     - +4.8 (flow, global route)
     - 0.0 (flow)
     - +14.2 (flow)
     - 0
     - --
     - 39,268 synthesized
     - 85,541 with partitions and SRAMs
     - 66%
   * - :doc:`clean_build_j`, run J
     - tile_renderer
     - GDS, full sign-off (SIGNOFF PASS)
     - +22.3
     - 0
     - +7.6
     - 0
     - 0
     - 29,867 synthesized
     - 4,642
     - 54.8%
   * - :doc:`clean_build_j`, run J, ECO of afc8436
     - manuka_rast
     - GDS, sign-off stopped after its timing checks
     - +0.6 (flow, after ECO)
     - 0.0 (flow)
     - -0.8 (sign-off, shift, FF)
     - 0
     - 0
     - 39,268 synthesized
     - --
     - 66%
   * - :doc:`clean_build_j`, run J, ECO of 8230ca2
     - manuka_rast
     - GDS, full sign-off (open: one slew pin)
     - +21.9
     - 0
     - +1.2
     - 0
     - 0
     - 39,268 synthesized
     - 7,052 own cells
     - 65.5%
   * - :doc:`top_output_buffers_k`, run K
     - manuka_rast
     - final database; sign-off's slack, electrical and clocks pass
     - +13.9 (sign-off)
     - 0
     - +0.8 (sign-off, shift, FF)
     - 0
     - 0
     - 39,268 synthesized
     - --
     - 66%
   * - :doc:`clean_build_l`, run L
     - tile_renderer
     - GDS, full sign-off (SIGNOFF PASS, release bars pass)
     - +25.1
     - 0
     - +7.1
     - 0
     - 0
     - 29,867 synthesized
     - 4,642
     - 54.8%
   * - :doc:`clean_build_l`, run L
     - manuka_rast
     - GDS, full sign-off (FAIL: 48 slew pins on one net, port skew 47.0 ps)
     - +8.8
     - 0
     - +6.7
     - 0
     - 0
     - 39,268 synthesized
     - 7,107 own cells
     - 65.6%
   * - :doc:`fanout_buffers_m`, run M
     - manuka_rast
     - final database; sign-off's slack, electrical and clocks pass
     - +10.8 (sign-off)
     - 0
     - +5.1 (sign-off)
     - 0
     - 0
     - 39,268 synthesized
     - --
     - 66%
   * - :doc:`clean_build_n`, run N (release 1.0)
     - tile_renderer
     - GDS, SIGNOFF PASS with ``--record``, release bars pass
     - +25.1
     - 0
     - +7.1
     - 0
     - 0
     - 29,867 synthesized
     - 4,642
     - 54.8%
   * - :doc:`clean_build_n`, run N (release 1.0)
     - manuka_rast
     - GDS, SIGNOFF PASS with ``--record``, release bars pass
     - +13.9
     - 0
     - +7.1
     - 0
     - 0
     - 39,268 synthesized
     - 7,115 own cells
     - 65.6%
   * - :doc:`release_1_1`, first trial
     - manuka_rast (ECO)
     - final database; 17 pins over the slew limit, hold missed
     - +11.7 (flow)
     - 0
     - -2.4 (flow)
     - 0
     - 0
     - 39,768 synthesized
     - --
     - --
   * - :doc:`release_1_1` (release 1.1)
     - manuka_rast (ECO)
     - GDS, SIGNOFF PASS with ``--record``
     - +13.1
     - 0
     - +5.4
     - 0
     - 0
     - 39,768 synthesized
     - 7,156 own cells
     - 65.6%
   * - :doc:`release_1_1_clean` (run P)
     - manuka_rast (ECO)
     - GDS from a clean checkout, SIGNOFF PASS with ``--record``, own checks and views pass; two parts, 5 h 41 min and 2 h 20 min
     - +13.1
     - 0
     - +5.4
     - 0
     - 0
     - 39,768 synthesized
     - 7,156 own cells
     - 65.6%
   * - :doc:`release_1_2`, run Q (the layout judged ahead)
     - manuka_rast
     - GDS; sign-off's clocks, slack, crossings, electrical and IR pass, own checks pass
     - +15.9
     - 0
     - +5.4
     - 0
     - --
     - 39,171 synthesized
     - --
     - 65.6%
   * - :doc:`release_1_2`, run R, first ECO pass
     - manuka_rast
     - GDS, sign-off FAIL (slack)
     - -39.8
     - --
     - +0.8 (func, FF)
     - 0
     - --
     - 39,171 synthesized
     - --
     - 65.6%
   * - :doc:`release_1_2`, run R, ECO swaps one way only
     - manuka_rast
     - GDS, sign-off FAIL (slack, hold in shift)
     - +6.7
     - 0
     - -2.4
     - 0
     - --
     - 39,171 synthesized
     - --
     - 65.6%
   * - :doc:`release_1_2`, run R (release 1.2 build)
     - tile_renderer
     - GDS, SIGNOFF PASS with ``--record``
     - +25.1
     - 0
     - +7.1
     - 0
     - 0
     - 29,867 synthesized
     - 4,641.6
     - 54.8%
   * - :doc:`release_1_2`, run R (release 1.2 build)
     - manuka_rast
     - GDS, SIGNOFF PASS with ``--record``; flat timing fails (-13.2 ps)
     - +6.7
     - 0
     - +4.0
     - 0
     - 0
     - 39,171 synthesized
     - 7,117 own cells
     - 65.6%
   * - :doc:`release_1_2_run_t`, run S (top ahead, run R's partition)
     - manuka_rast
     - global route; stopped in detailed routing
     - +1.3
     - 0
     - --
     - 0
     - --
     - 39,785 synthesized
     - --
     - --
   * - :doc:`release_1_2_run_t`, run T (release 1.2 build)
     - tile_renderer
     - GDS, SIGNOFF PASS with ``--record``; release bars pass
     - +22.3
     - 0
     - +7.6
     - 0
     - 0
     - 29,867 synthesized
     - 4,641.6
     - 54.8%
   * - :doc:`release_1_2_run_t`, run T, first part
     - manuka_rast
     - GDS; sign-off fails slack (-4.9 ps) and port skew (53.5 ps)
     - -4.9
     - -4.9
     - -0.5
     - 0
     - --
     - 39,785 synthesized
     - --
     - 65.6%
   * - :doc:`release_1_2_run_t`, run T (release 1.2 build)
     - manuka_rast
     - GDS, SIGNOFF PASS with ``--record``
     - +14.1
     - 0
     - +4.5
     - 0
     - 0
     - 39,785 synthesized
     - 7,132 own cells
     - 65.6%
   * - :doc:`release_1_2_run_u`, run U (release 1.2, one clean build)
     - tile_renderer
     - GDS, SIGNOFF PASS with ``--record``, equal to run T's; release bars pass
     - +22.3
     - 0
     - +7.6
     - 0
     - 0
     - 29,867 synthesized
     - 4,641.6
     - 54.8%
   * - :doc:`release_1_2_run_u`, run U (release 1.2, one clean build)
     - manuka_rast
     - GDS, SIGNOFF PASS with ``--record``; release bars pass
     - +17.0
     - 0
     - +3.2
     - 0
     - 0
     - 39,785 synthesized
     - 7,132 own cells
     - 65.6%
   * - :doc:`run_w_slew`, run V (4f48569, default threads)
     - manuka_rast
     - GDS; sign-off fails slew at SS (323.3 ps on ``_49984_/B``) and port skew at FF (47.7 ps on ``feed_ftw_ready_reg``)
     - --
     - --
     - --
     - --
     - --
     - 39,785 synthesized
     - --
     - --
   * - :doc:`run_w_slew`, run W (19a74bf)
     - tile_renderer
     - GDS, SIGNOFF PASS with ``--record``
     - +25.1
     - 0
     - +7.1
     - 0
     - 0
     - 29,867 synthesized
     - --
     - --
   * - :doc:`run_w_slew`, run W (19a74bf)
     - manuka_rast
     - GDS, SIGNOFF FAIL on slew at SS (323.3 ps on ``_49984_/B``, listed in the pending list); the other 28 checks pass
     - +13.2
     - 0
     - +7.7
     - 0
     - --
     - 39,785 synthesized
     - --
     - 65.6%
   * - :doc:`run_x_slew_eco`, run X (8ec9797, run W's partition)
     - tile_renderer
     - sign-off again, SIGNOFF PASS with ``--record``
     - +25.1
     - 0
     - +7.1
     - 0
     - 0
     - 29,867 synthesized
     - --
     - --
   * - :doc:`run_x_slew_eco`, run X (8ec9797, run W's routed database)
     - manuka_rast
     - ECO stage with slew repair to GDS, SIGNOFF PASS with ``--record`` (29 checks); worst slew 281.8 ps at SS; own flat timing misses setup by 5.6 ps at SS
     - +12.8
     - 0
     - +7.6
     - 0
     - 0
     - 39,785 synthesized
     - --
     - 65.6%
   * - :doc:`run_x_slew_eco`, run X2 (8ec9797 at the default threads, run V's routed database)
     - manuka_rast
     - ECO stage with slew repair to GDS, SIGNOFF PASS (29 checks); worst slew 289.3 ps at SS; own checks not run
     - +20.3
     - 0
     - +6.5
     - 0
     - 0
     - 39,785 synthesized
     - --
     - 65.6%

The analyses of release 1.0's and release 1.1's databases for the
planning of release 1.2, which built nothing, are in
:doc:`release_layout_analysis`.
