First routed top, and the feed-through placement trial
=====================================================

Two runs of the top ``manuka_rast`` on the frozen RTL (a73c9c9), both at
the SS and FF corners with every test control left free in the flow's own
reports.

- **Run A** took the clock-tree database of the top's previous run (flow of 585fecf) on to GDS
  with the flow of commit 4096b26 on 8 threads: global routing, slew and
  wire repair, no setup or hold repair there (both had stalled on the
  feed-through), detailed routing, fillers, extraction and GDS. Its final
  stage was run again with the net renaming of 17764ad (one net renamed,
  ``scan_lockup_1``) before sign-off. It reads the partition views of the
  second partition pass (flow 4a9e223), whose GDS it holds.
- **Run B** (recorded as the partition's third pass) rebuilt the partition
  with its SRAM clock buffers on the power straps.
- **Run C** started the top again from its floorplan on run B's views, with
  the flow of commit 515ccb6 on 7 threads: the feed-through's registers
  placed by hand at their pins, the clock balancing reading arrivals after
  long-wire repair and legalization, and setup and hold repair on the
  global routes. It was stopped in global routing (below). Its changes
  stay in the flow behind the top's settings ``feed_preplace``,
  ``balance_repair_first``, ``grt_repair_setup`` and ``grt_repair_hold``,
  which the flow now sets as in run A, so that ``make signoff`` builds run
  A's configuration. Two fixes differ from run A's build: the pins' strip
  starts above the south channel (run A's feed-through pins could stand
  from 192.8 um, beside the partitions' top end), and the lockup latch's
  output net has a name of its own from the start.

.. image:: manuka_rast_final_route.png
   :width: 700

Run A's signal and clock wiring on M3 to M7 (M3 green, M4 blue, M5 orange,
M6 red, M7 purple; partitions and SRAMs grey). The strip along the north
edge carries the feed-through and the broadcast; the projection unit and
the dispatcher fill its west end and the channel between the splat-table
SRAM columns.

Run A: flow stages
------------------

==========================  =========  ========  ==========  ===========  ==================
Stage                       Setup WNS  Hold WNS  Setup TNS   Overflow     Area, utilization
==========================  =========  ========  ==========  ===========  ==================
placement                   +3.0       --        0           --           84,798 um2, 65%
clock tree, repair          -94.1      -65.3     --          --           85,419 um2, 65%
global route, before repair -490.0     -92.5     --          0            --
global route, slew repair   -418.0     -86.9     -327,537    0            --
final, extracted            -277.7     -44.2     -154,062    0            85,510 um2, 66%
==========================  =========  ========  ==========  ===========  ==================

Global routing used 14.5% of the tracks (M2 19.9%, M3 14.2%, M4 22.2%, M5
6.4%, M6 21.7%, M7 0.3%) and ended with 0 overflow after 12 extra
iterations. Detailed routing ended with 0 violations after 1 h 54 min on 8
threads (18,388 violations after the first pass, 2,325 after the second),
with 708,249 um of wire: M2 161,710, M3 164,576, M4 201,314, M5 54,616,
M6 124,136 and M7 1,894 um.

Run A: sign-off
---------------

``signoff run signoff/manuka_rast.toml -j 6`` on commit 17764ad's
configuration as it stood at the start of the run gave SIGNOFF FAIL with
22 checks passed and 8 failed (1 h 49 min on 6 cores, the DRC finishing last). The
configuration then gained the ``[[allow]]`` entries and the corrected bump
feed points of 17764ad, and ``--only ir,structure`` ran again on the same
layout.

Passed: ``lock``, ``design``, ``bench`` (17 of 17), ``coverage`` (99.5% of
lines, 99.1% of branches), ``mutants`` (93.3%, control 90.0%),
``gatesim``, ``size``, ``equiv``, ``crossings``, ``placement``, ``macros``,
``grid``, ``routing``, ``power``, ``drc`` (0, with 133,618 markers in the
18 rules that stock blocks break too, on 271 of 1,352 windows), ``lvs``,
``corners``, ``parasitics``, ``sdc``, ``constrained``, ``exceptions``,
``goals``.

Failed, each with a row in ``signoff/pending``:

- ``slack``: setup -208.8 ps at SS in ``func`` and ``mbist``
  (``ftw_data[101]`` into its west register, 1,207 endpoints; -126.0 ps at
  TT, -78.6 ps at FF); hold -24.0, -37.8 and -54.7 ps at SS, TT and FF in
  ``func`` (8, 26 and 120 endpoints); hold -302.2 ps in ``shift`` at SS
  (``count[26]_reg`` into ``axil_rdata[26]_reg``, 1,219 endpoints).
- ``clocks``: port skew 106.4 ps at SS against 46.9 (the feed-through's
  registers clocked 106 ps ahead of the mean), 91.3 at TT and 83.7 at FF;
  clock slew 62.8 ps at TT on 7 of 6,816 pins against 60. Latency
  1,047.5 ps at SS.
- ``electrical``: slew up to 1.19 ns on 321 pins at SS against 0.32 ns, the
  worst at the scan-clock input of the tree builder's clones of the root
  clock mux, which the AND of ``scan_clk`` and ``test_mode`` drives across
  the die without a buffer (99.5 fF against 92.2 in ``shift``).
- ``ir``: in the full run an error, since the bump feed points then fell on
  the other net's M9 strap; with the corrected points 2.81% (19.7 mV) on
  VDD in ``u_tile0`` at (112.0, 103.0) um and 2.56% (17.9 mV) on VSS in
  ``u_tile2``, against 2.1%.
- ``rtl``: 1,458 of 6,712 registers and 396 partition inputs compare
  unequal; 794 registers of the RTL find no partner in the netlist (the
  projection unit's two-dimensional hold registers, such as
  ``u_proj.a2_hold_q[0][100]_reg``, and the multipliers' carries).
- ``structure``: in the full run the lockup latch, the two always-OKAY
  response outputs and 93 ignored inputs were not yet listed; with the
  ``[[allow]]`` entries the ``--only`` run passes (7 of 7).
- ``levels``: the partition run in this build was the second pass, which
  failed on IR.
- ``record``: the run was made without ``--record``.

Power on the workload: 184.66 mW, of which the four partitions and the
four splat-table SRAMs (macros) 173.39 mW, the top's clock 3.75 mW and
leakage 0.68 mW.

Run C: the feed-through at its pins
-----------------------------------

In run A every bit's three feed-through registers stood at the east end of
the strip (x 416 to 511 um), so each ``ftw_data`` input crossed the die to
its first register; that path is the top's worst setup miss in every run.
The plan puts the west stage at the west pins and the east stage at the
east pins. Run C spreads the 514 feed-through pins of each side evenly
over the strip's height (201.3 to 256.5 um; the pin placer had packed them
into the lower 33 um), puts each ``fte_`` pin at the height and on the
layer of its ``ftw_`` twin, and fixes each bit's west register in the
rows nearest its west pin and its output and skid registers in the rows
nearest its east pin before global placement (mean distance from pin to
row 0.16 um, at most 3.5 um).

.. image:: manuka_rast_feedthrough_place.png
   :width: 600

Run C's placement: the feed-through columns at both ends of the strip.

===================  =========  ========  ==========  ===========  ==================
Stage                Setup WNS  Hold WNS  Setup TNS   Overflow     Area, utilization
===================  =========  ========  ==========  ===========  ==================
placement            -4.9       --        -8.1        --           84,771 um2, 65%
clock tree, repair   -171.7     -6.8      -799.6      --           85,575 um2, 66%
===================  =========  ========  ==========  ===========  ==================

After the tree the worst setup path is a scan path that only shift mode
uses (lockup latch ``scan_lockup_1`` of ``clk`` into ``cfg_cx[7]_reg`` of
``ctl_clk``, timed because the flow leaves scan_en free); the worst
functional one is ``px_tready`` into the pixel counter, -90.7 ps. Hold
ends at -6.8 ps at FF (run A: -65.3 ps). The clock groups were balanced to
1,058.7 ps at SS, between 1,056.5 and 1,069.5 ps, each group's own sinks
within 1,019.6 to 1,111.5 ps (run A: groups from 921.7 to 1,000 ps by the
balancing's estimate, with the feed-through registers 180 ps early in the
timing reports, because long-wire repair after the balancing had put
three buffers on one branch of the root).

Hold repair after the tree inserted 9,278 buffers (run A: 109), for 2,454
endpoints that started at -113 ps, mostly at input ports whose registers
now stand at their pins. Global routing of that database did not converge:
after 40 of its 50 extra iterations (97 minutes) the run was stopped. A
one-off global route of the same database with 5 extra iterations, outside
the flow (3 min 47 s on 5 threads), ended with 5,003
overflowing cells, horizontal at both ends of the strip (x 6 to 10 um and
504 to 507 um, y 220 to 246 um), where the through-wires, the pins'
escapes, the registers' local wiring and the hold buffers meet (capacity
19 to 24 tracks a cell, demand up to 32). The next run has to spread
each stage over a wider band and leave the pins' escape free, and
constrain where the hold buffers of the port registers go; run C's
figures decide nothing beyond that.

Run A: the project's own checks
-------------------------------

``make -f checks/checks.mk checks`` on run A's final databases, with the
second pass's partition and sign-off's extracted parasitics:

- ``targets``: pass (SLVT 0%, utilization 65.5%, outline 514.080 x
  257.040 um at 0.5, channels 8.37 um, pin sides, chains, routing layers).
- ``scan_shift``: pass, 84 chains (the top's 20 and the partitions' 64),
  23,231 scan flops, 256 to 341 flops a chain.
- ``mbist_netlist``: pass, all 28 SRAMs with 5,120 enables each under BIST,
  ``mbist_done`` after 5,126 cycles.
- ``flat_timing``: fails in all six sessions: ``func`` setup -242.1 ps at
  SS and -124.1 ps at FF, hold -24.0 ps at SS and -47.9 ps at FF;
  ``shift`` hold -302.2 ps at SS and -203.4 ps at FF.
- ``clock_slew``: fails: in ``func`` 209.1 ps at SS on 65 of 8,330 pins
  (worst at ``clkbuf_block_2/A``, a buffer of the partitions' own tree at
  the top), 184.8 ps at TT; in ``shift`` 1,190.5 ps at the root mux
  clones' scan-clock input.
- ``xcheck``: pass.
- ``power`` (the ratios of idle and one-partition to full-load power): its
  first call stopped on the tree builder's dummy clock loads, buffers whose
  output the netlist leaves unconnected; with the fix it passes:
  standard-cell power at full load 68.15 mW at TT, idle 7.2% of it and
  one partition rendering 29.8% (limits 15% and 40%), no SRAM enable in
  the three waiting partitions, and the feed-through at full traffic
  17.4 mW (9,878 cells).
