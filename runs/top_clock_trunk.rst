Top with a designed clock distribution (runs D and E)
=====================================================

Runs D and E rebuild the top ``manuka_rast`` on the partition's third pass
(signed off) with the clock distribution that the specification now
describes, the feed-through spread over bands at its pins and, in run E,
the denser M8 and M9 mesh and the synthesis that keeps every RTL register.
Both ran on 6 to 8 threads in build folders of their own, from the flow of
commit 772f8b4 (run D) and of commits 469c010 and later (run E, whose
settings and stages are named below).

Cause
-----

Run A's partition branch reached the partitions' clock pins 780 ps after
the root, and every other group was delayed to match, so the top's
registers were clocked about 1,050 ps after the root at SS. The path to
``u_tile0/clk`` in run C's tree shows where it went: the tree builder built
a tree on the ``clk`` port's net with the three clones of the root mux as
its sinks, repair put wire buffers on it, and the mux drove the trunk with
191 ps of slew::

     4   36.20  191.76   91.48 1062.34 v _69035_/Y (AO21x2_ASAP7_75t_L)
     2   37.81   52.10  142.74 1205.08 v clkbuf_block_2/Y (BUFx12_ASAP7_75t_L)
     2   23.15   32.19   76.47 1281.55 v clkbuf_block_3/Y (BUFx12_ASAP7_75t_L)
                 47.46   11.97 1293.52 v u_tile0/clk (tile_renderer)

(821 ps from the ``clk`` pin.) With budgets measured from the mean arrival
and a minimum input delay of 0, every input register then needs about
0.1 x L + 8 ps of hold delay, which is what run C's 9,278 hold buffers
repaired.

Fix
---

- The ``clk``, ``scan_clk`` and ``ctl_clk`` pins stand side by side on the
  north edge above the middle of the four partitions' clock pins.
- Each test clock mux stays fixed at its pin with a BUFx16f of its own, and
  the tree builder gets only the nets below those buffers and the two unit
  clock gates (``-clk_nets``), so nothing clones or moves the mux. The AND
  gate of ``scan_clk`` and ``test_mode`` stands between the two muxes.
- The partitions hang on a BUFx16f trunk: one buffer at their centre on the
  strip's south row and one between each pair.
- Balancing splits every register subtree whose arrivals spread over 40 ps
  and aims at the latest of the partitions and the groups of ten registers
  or more (run E).
- The BIST flag registers stand in the strip's lowest row above their pins
  (run E). In the south channel (run D) they were clocked at 587 ps, 135 ps
  after every other register.
- The tile counter's registers are clocked one delay buffer late (run E),
  since their carry logic follows ``px_tready``, which arrives 470 ps into
  the cycle.

Results
-------

Arrivals at SS after the tree, as the flow's balancing and an own read of
every register clock pin gave them (estimated wires):

=====================================  ==========  ==========  ==========  ==========
Figure                                 Run A       Run C       Run D       Run E
=====================================  ==========  ==========  ==========  ==========
partition clock pins                   about 780   783         175         174
groups balanced to                     1,062       1,059       454         457
registers, earliest to latest          --          --          440 to 587  432 to 500
feed-through west stage, mean          --          --          465         458
hold buffers after the tree            --          9,278       6,832       4,494
setup / hold after the tree (ps)       --          -171.7 /    -28.3 /     -25.9 /
                                                   -6.8        +4.6        +12.7
global-route overflow                  0           5,003       0           0
                                                   (probe)
=====================================  ==========  ==========  ==========  ==========

Run D's global routing ended with no overflow after 12 extra iterations
(13.3% of the tracks used, M7 0.2%), before repair at -84.3 ps setup and
-5.3 ps hold. Setup repair there stopped at -32.7 ps on the tile counter
(``px_tready`` to ``count[15]_reg``), and hold repair added 589 buffers;
the stage then stopped, because the input-path spreading called a
procedure of the tree stage. Run D was not routed.

Run E's global routing ended with no overflow after 7 extra iterations
(13.5% of the tracks), before repair at -49.2 ps setup and -12.1 ps hold;
repair added 620 hold buffers. Detailed routing ended with 0 violations
and 0 antenna violations after 61 minutes on 8 threads (14,425 violations
after the first pass, 1,546 after the second), and the final stage, the
GDS and the pictures took 3 minutes more.

.. image:: manuka_rast_run_e_route.png

Sign-off of run E
-----------------

``signoff run signoff/manuka_rast.toml --record -j 11`` in the main
checkout (65 minutes, DRC last) on the routed run E and the partition's
signed-off third pass: 23 checks passed, and the verdict was FAIL. The
RTL comparison, IR and record passed their items and failed only because
``signoff/pending`` still held rows for them (removed after the run).
Open: slack, clocks, electrical and levels. The sign-off read the RTL of
the working tree, which by then held the dispatcher's change of bc1c7fb
(functionally equal, and run E's netlist was synthesized before it), so
the partition's earlier sign-off no longer matched the files that its
bench reads (``levels``).

==============================  ====================  ==================
Figure                          Run A                 Run E
==============================  ====================  ==================
setup / hold, func SS (ps)      -208.8 / -24.0        -25.8 / -1.9
hold, func FF / shift FF (ps)   -54.7 / -203.4        -5.2 / -7.9
clock latency (ps)              1,047.5               440.2
port skew, limit 46.9 (ps)      106.4                 50.4 (FF)
clock slew at TT, limit 60      62.8                  232.0
IR drop, limit 2.1%             2.81%                 1.30%
RTL comparison                  794 registers         pass
                                unpartnered
mutants, all / control          93.3% / 90.0%         96.7% / 95.0%
coverage, lines / branches      99.5% / 99.1%         99.8% / 99.4%
DRC, LVS                        0, pass               0, pass
power on the workload           184.66 mW             185.91 mW
==============================  ====================  ==================

The setup misses (5 endpoints at SS): the lockup latch of chain 9 into
``clear_toggle[1]_reg``'s scan input (-25.8 ps, half a cycle across the
strip), ``ftw_valid`` into the feed-through's valid register, which the
placer put at the east end (-21.5 ps), and ``px_tready`` into the tile
counter (-9.8 ps) and ``in_flight_q`` (-4.2 ps). The hold misses are
scan hops of the east feed-through and ``fte_ready`` into the skid buffer
in ``shift`` at FF. The clock slew misses are leaf nets driven by the
last BUFx4 of a balancing chain (the worst a 150 um net to two partition
reset registers), and the port-skew miss is the east feed-through at FF,
50 ps after the mean. The electrical misses are the scan input of the
first flop of chains that began 500 um from their ports (0.55 ns).

After the partition's sign-off was made again on the current files and
the obsolete pending rows went, a second full run on the same databases
(checkout of 6d35f9c, ``-j 10``, 80 minutes) gave SIGNOFF OPEN: 26 checks
passed, with slack, clocks and electrical open and the same figures.
``make check-views`` on run E's views passed 80 arcs at each corner.

Own checks on run E (``make -f checks/checks.mk checks`` with the
partition's third pass): layout targets, four-state run and scan shift at
both levels pass; flat timing fails (func setup -35.7 ps at SS, hold
-5.2 ps at FF; shift hold -5.2 ps; run A: -242.1, -47.9 and -302 ps); the
top's clock slew fails in every mode (255.8 ps at SS, 267 pins over
60 ps, the same leaf nets); power ratios pass (idle 7.4% and one partition
30.9% of 69.38 mW full-load standard-cell power at TT, no SRAM enable in
a waiting partition). The BIST run on the netlists first broke, because
its simulation build and the power check's were started together in one
folder and the compiler's precompiled header broke; run alone after the
power check, it passes (``mbist_done`` after 5,126 cycles, 5,120 enables
on each of the 28 SRAMs).

Fixes after run E
-----------------

Each has its commit and waits for the next build (run F):

- the lockup latch at the next domain's first flop (eda36ae);
- the feed-through's valid register at its pin with the BIST flags
  (2acd9af);
- the tile counter's and ``in_flight_q``'s next values kept as nets, so
  that ``px_tready`` only selects (bc1c7fb, 2acd9af);
- the top's own scan ports split between the west and the spare column,
  and strips given to ports by their mean x (375b691);
- the balancing's delay ahead of each group's driver (0b57306).

Run F, from the flow of 0b57306, has its tree: groups balanced to
455 ps, but one group of nine direct sinks (the partition reset registers
among them, spread over 300 um) ended at 625 ps behind a BUFx12 at their
centre, and hold repair after the tree stopped at -124 ps on their scan
hops. That group needs its sinks clustered before it gets a driver.

Open
----

- The tile counter path: with one late buffer on its registers the path
  is still 25.9 ps short after the tree in run E. The counter registers are
  at 489 to 500 ps, about 35 ps after the port registers' mean, so a second
  buffer would break the port-skew limit. The logic is the cause: synthesis
  folded ``px_tready`` into the incrementer's carries (28 timing points from
  the pin, 459 ps unloaded). Keeping the incremented count as a net in the
  RTL gives 8 points and 210 ps in the same synthesis; that change comes
  with the next build of the top.
