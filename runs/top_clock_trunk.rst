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
(13.5% of the tracks), before repair at -49.2 ps setup and -12.1 ps hold.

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
