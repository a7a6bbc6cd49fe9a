Manuka-RAST design review
=========================

The plan was reviewed against the requirements before design work, by working
concrete cases through it: ordinary operation, limits and mode changes, and
the budgets. A second review added cases S1 to S3, a review at RTL freeze
added R13 and R14, the first routed tops added L1 to L3, and revision 0x02
(STATUS.ROW_RANGE) added V1 to V3. Each row gives the failing
case, its severity, the fix now in the design and the test or run that covers
it. Runs named ``+test=...`` are runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Tile r-1 has 2 splats and tile r has 200. The list buffer frees after
       128 cycles, but sorting r still uses both key buffers, and the next
       pass cannot be refused.
     - serious
     - A partition is ready only when its gather and sort stage is free.
     - ``+test=uneven``
   * - R2
     - A fixed tile-to-partition mapping with N = (100, 60, 60, 60) takes
       6,400 cycles a round against 4,480, a ratio of 1.43.
     - serious
     - Tiles go in column order to whichever partitions are ready, and leave
       in the order they finish, addressed by ``px_tuser``.
     - ``+test=workload`` (goal), ``+test=uneven``
   * - R3
     - 512 small splats give N = 12.8. Four tiles composite in 819 cycles but
       need 1,024 to leave, a ratio of 1.25.
     - serious
     - The stream floor of 1,024 cycles per four tiles is stated, and the
       workload has at least 64 splats in every tile.
     - ``+test=small``, ``+test=workload``
   * - R4
     - Empty tiles make waiting partitions gather and write 256 background
       pixels, about 512 SRAM enables a round each.
     - serious
     - Waiting partitions get no tile, and an empty tile skips the sort, the
       compositor and the pixel buffers.
     - ``+test=one_partition`` with the enable count of the power script,
       ``+test=empty``
   * - R5
     - A stopped partition's first gated edge comes after record 0, and its
       wake registers, clocked at the pin, fail the port-skew limit.
     - serious
     - A wake strobe at least two cycles ahead of each pass, and the wake
       registers listed as offset registers in the timing configuration.
     - every run (passes start with stopped partitions), sign-off clocks
   * - R6
     - With the gates closed during reset, gated registers keep unknown state,
       and a reset in mid-traffic leaves a stale tile.
     - serious
     - Reset, ``mbist_en`` and scan open every gate, and the minimum reset
       lengths count the gate and one gated edge.
     - four-state run after reset, ``+test=resets``
   * - R7
     - A keyframe whose first five bands see no Gaussian has no beat to carry
       ``gs_tlast``, and band 5 is culled as band 0.
     - serious
     - ``gs_tuser`` carries the band row, a keyframe bit and a null bit, and
       an empty band is one null beat with ``gs_tlast``.
     - ``+test=empty``, ``+test=resets``
   * - R8
     - A threshold write during tile 5 renders 120 pixels with the old value
       and 136 with the new, and an AXI4-Lite reset resets the intrinsics for
       every later band.
     - serious
     - Shadow copies loaded at each band's first beat, with BG and TMIN kept
       per bank (see S1).
     - ``+test=config``, ``+test=resets``
   * - R9
     - 910 wires cross the north strip's west end against about 1,030 usable
       tracks in a 40 um strip.
     - serious
     - The pixel returns form one chain, and the strip is 56 um tall.
     - global-route overflow of the top, the track count in the specification
   * - R10
     - With a 50 um checkerboard of bumps, each rail's nearest bump is 71 um
       away, and a sheet model gives 2.2% at the top against 1.8%.
     - serious
     - The 2.4% at full load is shared as 2.1% for the top and 0.3% for the
       partition, with wide M9 straps under the bumps.
     - sign-off's ir check at both levels
   * - R11
     - ``px_tready`` arrives 470 ps into the cycle and cannot reach partition
       3's pixel-buffer read 400 um away.
     - serious
     - Every stage of the pixel chain is a skid buffer with a registered
       ready.
     - sign-off's port budgets on ``px_``, ``+test=stalls``
   * - R12
     - The record needs 140 bits with an FP16 mean; FP16 rounding can make a
       thin Gaussian's determinant zero; a one-cycle pulse between ``clk``
       and ``ctl_clk`` can be missed; ``mbist_en`` must open the partition
       gates; ``ftw_ready`` must be low in reset; a short workload is
       dominated by the first projection.
     - minor
     - The mean is fixed point; the projection dilates and culls first;
       events cross as levels or toggles; ``mbist_en`` opens the gates;
       ``ftw_ready`` is a reset register; the workload has three dense bands.
     - the model's record packing, ``+test=cull``, ``+test=config``,
       ``+test=mbist``, ``+test=resets``, ``+test=workload``
   * - S1
     - Band k is received and 30 of its tiles wait. Band k+1's first beat
       reloads the only shadow set, so band k's last tiles render with band
       k+1's BG and TMIN, and band k's last Gaussians meet band k+1's
       intrinsics in the projection pipeline.
     - serious
     - BG and TMIN are kept with each splat-table bank and carried with each
       tile. A band's first beat waits until the projection pipeline is
       empty before the intrinsics are copied.
     - ``+test=config``
   * - S2
     - ``rst_n`` falls just before a ``clk`` edge. The synchronizer's
       asynchronous clear changes the D inputs of synchronous-reset
       registers inside their setup window, and ``ftw_ready`` can go
       metastable.
     - serious
     - Two plain retiming flops follow each synchronizer, and only their
       output drives resets and gate enables. The minimum lengths count them.
     - sign-off's crossings check, ``+test=resets``
   * - S3
     - A partition draining with ``px_tready`` low takes an empty tile A, is
       ready again, and takes empty tile B, which overwrites A.
     - serious
     - None needed: the three stages hold one tile each in order, so an empty
       tile occupies the gather and sort stage until compositing is free, and
       ready stays low meanwhile.
     - ``+test=empty`` (empty tiles with ``px_tready`` held low)
   * - R13
     - ``ctl_clk`` hung off the ``clk`` trunk would clock the AXI4-Lite slave
       every 938 ps against its 1,030 ps input budget. Built as a separate
       tree, it shares no cell with the ``clk`` tree, so each crossing path
       needs about 0.1 x 470 + 8 = 55 ps of hold delay, and scan hops
       between the domains fail hold the same way.
     - serious
     - ``ctl_clk`` has its own mux, root buffer and tree beside the ``clk``
       trunk, with the two pins side by side. Hold is repaired on the
       crossing bits at SS and FF, and a lockup latch stands wherever a
       chain passes between the domains.
     - sign-off slack in ``func`` and ``shift`` at SS and FF, the scan shift
       simulation on the final netlist (run E, :doc:`top_clock_trunk`;
       both pass on run N, :doc:`clean_build_n`)
   * - R14
     - With a minimum input delay of 0 and budgets measured from the mean
       arrival, each input register needs about 0.1 x L + 8 ps of hold
       delay at a latency L: 113 ps at the first routed top's 1,050 ps,
       which is what filled the strip's ends with 9,278 hold buffers.
     - serious
     - A designed distribution with a latency target of about 450 ps at SS:
       trunk to the partitions' pins at 175 ps, every group balanced to the
       partitions' internal arrival.
     - clock latency, port skew and the hold-buffer count in the run record
       (runs A, C, D and E, :doc:`top_first_route`, :doc:`top_clock_trunk`;
       run N, the release build: 485 ps at SS, 1,703 hold buffers after
       the tree and 591 at global route, :doc:`clean_build_n`)
   * - L1
     - The tree builder cloned the root test clock mux and moved the clones
       across the die, where the AND of ``scan_clk`` and ``test_mode``
       drove them unbuffered: 1.19 ns of slew and 99.5 fF against 92.2 in
       ``shift``.
     - serious
     - Each mux is fixed at its pin with a buffer of its own, the tree
       builder gets only the nets below, and ``scan_clk`` stands between
       the two clock pins, so the AND gate drives two muxes 2 um away.
     - the own clock-slew check in every mode, ``shift`` included, and
       sign-off's electrical check (run E; both pass on run N)
   * - L2
     - With every feed-through register packed against its pin and 9,278
       hold buffers beside them, global routing did not converge at the
       strip's two ends (5,003 overflowing cells in a probe of run C).
     - serious
     - Each row's registers are spread over a band 8 to 40 um inside the
       edge, and the buffers of every input path are spread from 6 um
       inside the edge to the register.
     - global-route overflow of runs D and E (0 after the extra
       iterations), detailed-route violations of run E (0 in run N too)
   * - L3
     - Equal flops were merged in synthesis, so one broadcast register fed
       all four partitions, and register arrays were renamed, so 794 RTL
       registers had no partner in the RTL comparison.
     - serious
     - The top's synthesis maps arrays word by word and keeps every RTL
       register.
     - sign-off's rtl check (run E; passes on run N)
   * - V1
     - Software clears ROW_RANGE with a write that takes effect at the very
       edge that takes the first beat of a band on row 31. Without a rule
       the flag could be lost, and the band would go unreported.
     - moderate
     - The band's first beat wins over the clear, as an overflow does for
       TABLE_OVF and LIST_OVF, so the flag stays set. A clear at any later
       edge clears it.
     - ``+test=config``
   * - V2
     - A band on row 30 holds no Gaussian, so its only beat is a null beat,
       which carries no record for the projection unit.
     - minor
     - ROW_RANGE reads the band row of a band's first beat, null or not, so
       the empty band sets the flag like any other.
     - ``+test=empty``
   * - V3
     - The clear of ROW_RANGE crosses as a toggle. After an odd number of
       clears a reset of ``ctl_clk`` alone returns the toggle to zero,
       which the dispatcher would take as one more clear.
     - moderate
     - The dispatcher ignores the toggles while the AXI4-Lite domain is in
       reset and takes their value afterwards without a clear, as it does
       for the other two flags. A reset of ``ctl_clk`` alone keeps the flag,
       and ``rst_n`` clears it.
     - ``+test=resets``
