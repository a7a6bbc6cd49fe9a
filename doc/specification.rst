Manuka-RAST specification
=========================

Manuka-RAST is the Gaussian-splat rasterizer of our SLAM accelerator. It
takes a stream of camera-space 3D Gaussians and renders them into the pixels
of a 640x480 keyframe, one band of 40 tiles of 16x16 pixels at a time. It is
built in ASAP7 for a core clock of 1.066 GHz (938 ps), which is the LPDDR5X
rate of 8533 MT/s divided by 8.

The block has two levels. The top ``manuka_rast`` holds the projection unit,
the splat table, the dispatcher, the AXI4-Lite registers, the feed-through of
the feature extractor's bus and the test logic. Four instances of the hardened
partition ``tile_renderer`` (``u_tile0`` to ``u_tile3``) each sort and
composite one tile at a time. The ports, registers and formats are given in
the Manuka-RAST interface document, and every bit that the datapath computes
in the Manuka-RAST arithmetic document. A Python reference model computes
exactly what the RTL computes.

Data flow
---------

The map DMA sends a band as a sequence of 256-bit beats, one Gaussian a beat.
The band row, a keyframe-start bit and a null bit travel on ``gs_tuser``, and
``gs_tlast`` closes the band. We never infer the band from a count of beats,
so an empty band is one null beat with ``gs_tlast``.

The projection unit takes one Gaussian every four cycles. It decodes the FP16
fields into a 16-bit-mantissa internal float, projects the mean and the
covariance through the pinhole model, dilates the 2D covariance by 0.3 px^2,
inverts it into the conic, and finds the tile range from the 3-sigma extents.
It culls a Gaussian behind the near plane, with a covariance whose dilated
determinant is not positive, or outside the band. Each surviving splat
becomes a 128-bit record in the splat table. The table has two banks of 512
records, so the projection of band k+1 overlaps the rendering of band k. A
band of 512 Gaussians takes 2,048 cycles to project, against about 82,000
cycles to render a dense band, so the projection is hidden.

The dispatcher hands out the band's tiles in column order to whichever
partitions are ready. A partition is ready when its gather and sort stage is
free. A broadcast pass serves every partition that is ready when it starts.
It begins with a wake strobe at least two cycles ahead, because a waiting
partition has its clock stopped, then sends a header beat with each served
partition's tile and the band's rendering parameters, and then all the band's
records, one a cycle, with no back-pressure. Each partition keeps the records
whose tile range holds its column, up to 256.

Inside a partition a tile passes three stages in order, each holding at most
one tile.

1. Gather and sort. Gather writes each kept record into a free list buffer at
   its arrival index i and gives the sorter the key {depth, i}. The sorter
   sorts blocks of 8 keys with Batcher's odd-even merge-sort network (19
   comparators in 6 layers), merges runs of 8, 16, 32, 64 and 128 in passes
   between the two key buffers, and in the last pass writes each splat's
   successor into its list-buffer entry. Equal depths keep their arrival
   order, so the order is exact.
2. Compositing. The compositor walks the list front to back once for each
   group of LANES pixels. All lanes share the record of the cycle. Each lane
   evaluates the splat's falloff at its pixel, and updates the transmittance
   T' = T(1 - alpha) in a one-cycle loop around a 10-by-8-bit multiply. A pixel
   stops when T falls below TMIN, and a group moves on when all its lanes have
   stopped or the list ends. The head record is held in a register so that a
   new group starts without a bubble.
3. Drain. Finished pixels go into one of two ping-pong pixel buffers, and a
   full buffer drains towards the dispatcher while the next tile composites
   into the other. A tile with no records skips the sort, the compositor and
   the pixel buffers, and its drain sends the background pixel 256 times.

The partitions' pixel streams return along a chain of four merge stages from
east to west. Each stage is a skid buffer with a registered ready that takes
whole tiles in turn from upstream and from its own partition. The last stage
drives the 64-bit pixel stream. Tiles leave in the order in which they finish,
each as 256 beats, with the band row and column on ``px_tuser``.

Throughput
~~~~~~~~~~

A tile of N splats takes 256 N / LANES cycles to composite, and the four
partitions work in parallel. The plan had four lanes. Synthesized with the
flow's settings, the partition came to 38,040 cells with four lanes and
29,879 with two, against the planned 25,000, so LANES is 2 and a tile takes
128 N cycles. The throughput
goal is render_cycles x LANES / (64 x splat_tiles) at most 1.15, where
render_cycles runs from the first Gaussian accepted to the last pixel sent and
splat_tiles is the sum over all tiles of the splats in each tile's list. The
overheads that count against the 15% are these:

================================  ===================================
Overhead                          Size for dense bands (N = 64)
================================  ===================================
first projection                  2,048 cycles, once per run
first pass and sort               about 900 cycles, once per run
group changes                     none (head record held)
pipeline drain per group          lane latency on early termination
last drain                        256 cycles, once per run
imbalance at the band's end       up to one tile time on 3 partitions
================================  ===================================

With three dense bands (about 245,000 cycles of compositing) the fixed costs
are under 2%. A finished partition gets its next tile quickly enough, because
a pass of 512 records takes 517 cycles and the sort of 64 keys about 450,
against 8,192 cycles of compositing.

The pixel stream carries one pixel a cycle, so four tiles need at least 1,024
cycles. Tiles of fewer than 4 x LANES splats (8 at two lanes) are limited by
the stream rather than by compositing. The workload that measures the goal has
at least 64 splats in every tile.

Units
-----

==========  ===============  ====================================================
Level       Unit             Contents
==========  ===============  ====================================================
top         ``proj``         FP16 decode, reciprocal, J Sigma J^T, conic, extents,
                             tile range, culling, initiation interval 4
top         ``splat_table``  4 x fakeram_256x128 as two banks of 512 records
top         ``dispatch``     bank states, tile assignment, wake, broadcast
                             stages, pixel merge chain
top         ``axil_regs``    AXI4-Lite slave and configuration in ``ctl_clk``
top         ``feedthrough``  the 512-bit bus, a west register and an east skid
                             buffer
top         ``mbist``        March C- controller for the top's 4 SRAMs
top         ``clk_rst``      test clock muxes, reset synchronizers, unit clock
                             gates
partition   ``gather``       header decode, tile-range test, list and key writes
partition   ``sorter``       8-key network, merge passes, successor links,
                             2 x fakeram7_256x32 key buffers
partition   ``composite``    group sequencer, list walk, early termination
partition   ``lane``         falloff, alpha, transmittance loop, accumulation
partition   ``pixel_out``    2 x fakeram_256x64 pixel buffers and drain
partition   ``mbist``        the same controller for the partition's 6 SRAMs
partition   list buffers     2 x fakeram_256x128
==========  ===============  ====================================================

Memories
~~~~~~~~

All 28 SRAMs are the platform's single-port fakeram macros behind wrappers
that hold the BIST multiplexers and a read comparator.

==================  =====  =======  ==============  ===================
Macro               Size   Count    Outline (um)    Use
==================  =====  =======  ==============  ===================
fakeram_256x128     4 KB   4 + 8    16.72 x 84.0    splat table, lists
fakeram_256x64      2 KB   8        16.72 x 42.0    pixel buffers
fakeram7_256x32     1 KB   8        8.36 x 42.0     key buffers
==================  =====  =======  ==============  ===================

The macros give read data 218 ps after the clock edge. They have a typical
view only, so timing derates them by 10%.

Clocks, resets and modes
------------------------

=============  ==========================  ========  ===========================
Clock          Source                      Period    Domain
=============  ==========================  ========  ===========================
``clk``        port                        938 ps    datapaths, feed-through,
                                                     partitions
``ctl_clk``    port, ``clk`` divided by    1,876 ps  AXI4-Lite slave and
               two outside, edges aligned            configuration registers
``scan_clk``   port                        10 ns     scan shift
=============  ==========================  ========  ===========================

``clk`` and ``ctl_clk`` are synchronous, so paths between them are timed and
have no synchronizers. The two trees are balanced against each other. An
event that crosses between them is held as a level or toggled, because a
one-cycle pulse of ``clk`` can be missed by ``ctl_clk`` and one of
``ctl_clk`` is seen twice by ``clk``. STATUS clears cross as a toggle, and
status flags, the configuration and the AXI4-Lite domain's reset cross as
levels.

In test mode a clock multiplexer at each root selects ``scan_clk``, so that
every register shifts on one clock. A partition has one clock port ``clk``,
and its shift-mode constraints name the clock on that port ``scan_clk``.

======  ===========================================  ======================
Mode    Settings                                     Clocks
======  ===========================================  ======================
func    test_mode 0, scan_en 0, mbist_en 0           ``clk``, ``ctl_clk``
shift   test_mode 1, scan_en 1                       ``scan_clk`` everywhere
mbist   test_mode 0, scan_en 0, mbist_en 1           ``clk``, ``ctl_clk``
======  ===========================================  ======================

Clock distribution at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three clock pins stand side by side on the north edge, above the middle
of the four partitions' clock pins, with ``scan_clk`` between ``clk`` and
``ctl_clk``. Each test clock multiplexer stands fixed at its pin and drives
one strong buffer, and the tree builder works only on the nets below those
buffers and below the unit clock gates, so it can neither clone nor move a
multiplexer. The gate that passes ``scan_clk`` in test mode stands beside
both multiplexers, so in ``shift`` the two trees share only that short net.

From the ``clk`` buffer a trunk of strong buffers reaches the four
partitions' clock pins: one buffer at their centre on the strip's south row
and one between each pair. The top's own register groups, the unit clock
gates' trees and the splat-table SRAMs branch off at the root buffer, and
each group is delayed by buffers at its root until its mean arrival is that
of the partitions' registers, which is the trunk's delay plus the
partition's own latency. ``ctl_clk`` has its own tree from its own buffer,
balanced to the same arrival. The delay buffers stand ahead of each group's
driver, so that the group's own buffer drives its net, and registers that
share a net with other kinds of sink are first gathered into clusters of at
most 40 um, each behind a buffer at its centre.

Wires on M4 and M5 are resistive enough that an 80 um clock wire alone
gives about 100 ps of slew at SS. Before the arrivals are balanced, every
clock net whose slowest pin is over 40 ps at SS on the placement estimate
gets a stronger driver, up to BUFx16f, and then has its loads split in two
halves, each behind a buffer of its own placed at most 50 um from the
driver. Every load of a net thus keeps the same number of stages. The 40 ps
leaves room under the 60 ps limit for routed wires, which read up to 43%
more slew than the estimate.

Port budgets count from the mean clock arrival at the port registers and the
minimum input delay is 0, so with 5% derates early and late every input
register needs about 0.1 x L + 8 ps of hold delay at a latency L. The first
routed top had 1,050 ps of latency and needed 113 ps at every input; the
target is about 450 ps at SS. The slew repair adds about one stage to most
branches, and the registers of run G are clocked 482 to 543 ps after the
root at SS. The tile counter's registers are clocked with the rest of
their group. A delay buffer that clocked them later in earlier runs put
them 47.0 ps after the mean port-register arrival at SS in run L, over
the 46.9 ps limit, while their setup slack from ``px_tready`` was 117 ps.

Resets
~~~~~~

``rst_n`` resets the ``clk`` domain and ``ctl_rst_n`` the ``ctl_clk``
domain. Each is asserted asynchronously into a two-flop synchronizer that
releases it synchronously. Two plain flops then retime the synchronizer's
output, because its asynchronous assertion would otherwise change the D input
of a live register inside its setup window. Every other register has a
synchronous reset. The core reset reaches each partition from a register
placed next to it.

The retimed reset reaches the registers only at the third edge, so the
ports get a faster path. Each port group (the AXI4-Lite slave, the
Gaussian stream, the pixel stream and each side of the feed-through) has a
port enable of its own, a second two-flop synchronizer of its reset. Its
output falls with the reset pin and rises two edges
after it, ahead of the retimed reset. It gates the group's outgoing readies
and valids and, with them, the incoming valids and readies, so the block
and its neighbour always agree on whether a transfer took place. The
AXI4-Lite enable also gates the slave's write, so a write whose address and
data are held when ``ctl_rst_n`` falls is lost. Performed in the edges
before the retimed reset, it could flip a STATUS clear toggle, which
crosses into the ``clk`` domain that this reset leaves alone.

The feed-through is the exception. Its outgoing ``ftw_ready`` and
``fte_valid`` are gated, but its incoming ``ftw_valid`` and ``fte_ready``
reach it directly, because ``fte_ready`` arrives late in the cycle and
drives the east stage's enables. A beat that the feed-through takes in or
gives up inside itself in the first two edges of the core reset is cleared
at the third edge, and its gated outputs keep that beat from either port.
The west neighbour still holds the beat that it offered, and the east
neighbour never saw one, so no beat is lost or repeated beyond those that
the interface lets a core reset drop.

A ``ctl_clk`` port enable holds a band's first beat during an AXI4-Lite
reset. That one gates registers of a domain that stays live, so an
assertion of ``ctl_rst_n`` inside the setup window of the ``clk`` edge
that would take a waiting first beat can leave the beat's acceptance
undecided, as with any asynchronous input.

Reset opens every clock gate, so that it reaches registers behind a stopped
gate. The minimum assertion of the core reset counts these edges:

==================================  =======
Step                                Edges
==================================  =======
retiming flops                      2
distribution register at the top    1
partition's gate-enable register    1
first gated edge                    1
total                               5
==================================  =======

We ask for 16 cycles of ``clk``, which leaves room for the unit gates at the
top and for a clock that starts with the reset. The AXI4-Lite reset needs 3
edges of ``ctl_clk``, and we ask for 8. What each reset alone does, and how
soon the ports take transfers after it, is in the interface document. A reset
of ``ctl_clk`` alone leaves the shadow copies and every band in flight
untouched, and the next band waits until it has ended.

Configuration
~~~~~~~~~~~~~

The camera intrinsics are copied into the projection unit's shadow set when a
band's first beat is accepted. That beat first waits until the previous band
has left the projection pipeline, so a Gaussian is never projected with the
next band's intrinsics. BG and TMIN are copied into the parameter set of the
splat-table bank that the band fills, and every pass header of that band is
built from the bank's copy. Each tile carries them through its partition. A
write therefore takes effect from the next band, and never in the middle of a
band, even while band k is still being rendered when band k+1 arrives.

Status flags
~~~~~~~~~~~~

TABLE_OVF, LIST_OVF and ROW_RANGE are sticky flags in STATUS. ROW_RANGE
tells software that a band arrived on row 30 or 31, below the keyframe's 30
rows. Such a band is still projected and rendered like any other. The
dispatcher sets the flag from the projection unit's band start and band
row, in the cycle in which it counts a keyframe, one ``clk`` cycle after the
edge that takes the band's first beat. Each flag is read in ``ctl_clk`` as a
level and cleared through a toggle of its own. A clear that meets the flag's
event in the same cycle loses, a reset of ``ctl_clk`` alone keeps the
flags, and the core reset clears them. The register fields and the read and
clear timing are given in the Manuka-RAST interface document, section
Registers (AXI4-Lite).

The testbench reads ID in every run, compares the whole STATUS word at the
end of every run, and checks ROW_RANGE in five runs:

============  =============================================================
Run           ROW_RANGE checks
============  =============================================================
``empty``     empty bands on rows 0 and 29 leave the flag low and on rows 30
              and 31 set it, later beats of a band on rows 30 and 31 set
              nothing, and a read at the first ``ctl_clk`` edge after a first
              beat comes once one and once two ``clk`` edges after it
``config``    a clear that takes effect at the edge that takes the first beat
              leaves the flag set, one that takes effect an edge later
              clears it, a read taken at the edge of a clear returns the
              flag still set, and a write without byte enable 0 clears
              nothing
``overflow``  a clear of ROW_RANGE leaves TABLE_OVF and LIST_OVF set
``resets``    the core reset clears the flag and resets of ``ctl_clk`` alone
              keep it, the first of them after an odd number of clears
``cull``      a band on row 31 with splats sets it, and its pixels are the
              model's
============  =============================================================

Each run's cases name the revision that the model generated them for, and
the testbench stops on cases of another revision.

Clock gating and power
----------------------

Each partition gates its own clock with an ICG right after its clock pin. The
enable comes from a few registers on the ungated branch next to the gate,
because an enable launched from a leaf register would lose the tree's
insertion delay from its cycle. These wake registers take the wake strobe at
the pin, so they are clocked ahead of the partition's other port registers,
and the timing configuration lists them as offset registers. The enable stays
on while any stage holds a tile. Reset, ``mbist_en`` and test mode open the
gate. A waiting partition has its clock stopped and never enables an SRAM.

At the top, ``proj`` and the dispatcher with the splat table have unit clock
gates, so that with no band in flight only the clock root, the AXI4-Lite
domain, the gate-enable registers and the feed-through run. The feed-through
is never gated, and its 1,539 flops count against the idle budget.

=============================================  =========================
Budget                                         Limit
=============================================  =========================
standard-cell power when idle                  15% of full load
one partition rendering, three waiting         40% of full load
SRAM enables in a waiting partition            none
=============================================  =========================

Full load is the sustained workload, all four partitions on dense bands, and
it is the testbench's ``+test=workload`` run. The 40% budget holds only if the
top's dispatch and merge logic use less power than one rendering partition.
The three figures are measured on the routed netlists with the testbench's
activity by the project's own scripts, with the feed-through carrying no
traffic. At full traffic the feed-through alone adds about 9.5 mW (run N:
4.03 mW with no traffic, 13.49 mW at full traffic).

Feed-through
------------

The feature extractor's bus enters on the west edge (``ftw_``) and leaves on
the east edge (``fte_``). The west stage is a plain register next to the west
pins. The east stage is a skid buffer next to the east pins, so its ready is
registered. ``ftw_ready`` is that registered ready, and the west register
advances exactly when it is high, so the only long paths are register to
register across the block and register to the west pins. A beat takes two
cycles edge to edge, within the three that the requirements allow, and the bus
keeps full throughput. The stages hold 3 x 513 = 1,539 flops.

Floorplan
---------

Both outlines are 2:1 rectangles, derived by the floorplan step from the
synthesized netlist of the frozen RTL. They are fixed at RTL freeze:

==========================  ========================  =====================
Level                       Die (um)                  Die area (um^2)
==========================  ========================  =====================
``tile_renderer``           95.310 x 190.620          18,168
``manuka_rast``             514.080 x 257.040         132,139
==========================  ========================  =====================

The partition's core (93.150 x 188.460 um, 1.08 um margins) holds its
cells with scan flops (4,333 um^2), taps (62 um^2) and six SRAMs
(4,916 um^2) at 54% utilization. The top's height is the partitions', the
56 um strip above them and an 8 um routing channel below them, which
carries the partitions' scan and BIST wires from their south edges to the
channels and the test pins: with the partitions flush with the core's edge,
those wires had no horizontal tracks and global routing overflowed at the
foot of every channel. The width is twice the height, which holds the SRAM
block (two columns of two splat-table SRAMs and the channel between them)
and the four partitions in a row with their 8 um channels. The paragraphs
below give the plan's first estimates beside these figures.

Partition
~~~~~~~~~

The partition is about 88 x 176 um, taller than wide, routed on M1 to M6 at
54% utilization (cells, taps and SRAMs over the core). Its six SRAMs cover
4,916 um^2. At 54% of 15,488 um^2 that leaves about 3,450 um^2 for 25,000
cells, 0.14 um^2 a cell, which is typical of an ASAP7 netlist with a fifth of
its cells flops.

The record input, the pixel output, the clock, reset, wake and ready pins are
on the north edge on M5. The scan and BIST pins are on the south edge. The
SRAMs stand along the west and east edges with their pins facing the logic
between them, each with a halo. A column of one list buffer, one pixel buffer
and one key buffer is 168 um tall, so it fits the 176 um height. Gather, the
compositor's sequencer and the drain sit near the north edge, the lanes in the
middle and the sorter towards the south, each next to the SRAMs it uses.

Top
~~~

The top is about 480 x 240 um, routed up to M7, with M8 and M9 for power
only. The four partitions stand in one row along the south edge, above an
8 um routing channel, west to east, all in the same orientation, with plain
channels of 8 um (at most 12) between them. Their north edges face a strip about 56 um tall along the north
edge of the die, which holds the dispatcher, the AXI4-Lite slave and the
pipeline stages of the broadcast and the pixel chain. The four splat-table
SRAMs stand at the west end below the strip, in two columns of two, with
their pins facing a logic channel between the columns. The projection unit
and the dispatcher sit at the strip's west end above them, and the Gaussian
input, pixel output and AXI4-Lite pins are on the north edge above those. The
feed-through crosses the strip, with its west stage at the west edge and its
east stage at the east edge, each bit's registers in the row nearest its pins
and each row's registers spread over a band from 8 to 40 um inside the edge,
so that the pins' wires keep their escape. The test pins and the partitions'
scan ports are on the south edge, apart from ``scan_clk``, which stands with
the other clock pins. The scan ports of the top's own 20 chains are on the
north edge, each above its chain's first or last flop in the strip, since
from the south edge the chains in the middle of the strip ran up to 500 um
to their pins.

The partitions take M1 to M6 and M7 runs north to south, so the strip carries
every horizontal wire of the top. At its busiest cut it carries the
feed-through (514 wires), the broadcast (about 135) and the pixel chain
(about 80). With the horizontal pitches of 48 nm on M4 and 64 nm on M6, a
56 um strip has 1,166 tracks on M4 and 875 on M6 before power, so the
through-wires take about a third of the tracks and the logic under them keeps
the rest. The broadcast has a register stage at each partition, and the pixel
chain has a skid buffer at each partition, so no wire of either runs more than
one partition's width in a cycle.

Power grid
----------

Every level has M1 rails with M2 followpins and straps on M5 and M6. A
partition's supply pins are its M6 straps. The top adds M7 straps that join
the partitions' M6 to M8, and a mesh on M8 and M9 under a bump array of 50 um
pitch over the whole block, with VDD and VSS alternating in a checkerboard.
Sign-off feeds each bump at points on the M9 straps under its pad.

The static IR limit is 3% at 1.25 times full-load power, which is 2.4% at the
full-load power that sign-off uses. It is shared out as 2.1% for the top
(bump to partition pin) and 0.3% for the partition (pin to cell), because the
drops of the two levels add. With each rail's bumps 71 um apart, the top needs
wide M9 straps under each bump and a dense M8 and M9 mesh. The SRAM powers for
the analysis are estimates: 1.6, 1.0 and 0.6 mW for the 256x128, 256x64 and
256x32 macros.

Test
----

Every register except the reset synchronizers' first two stages is a scan
flop, and a chain holds at most 400 flops. The platform's scan flop has no
asynchronous reset and only an inverted output, so the flow swaps it in and
stitches the chains by location with its own scripts. Each partition has 16
chains on its own scan ports, which go straight to top-level pins, and the top
has 20 chains of its own. The partition's 4,100 flops make chains of 257,
and the top's 6,805 flops chains of 341. The plan gave the top 16 chains,
which would hold 426 flops each.

Memory BIST runs March C- at speed on all 28 SRAMs in the ``mbist`` mode,
with a solid and a checkerboard background. Each level has one controller,
and all of a level's SRAMs are tested in parallel in 5,120 SRAM cycles. The
top combines the five controllers' done and fail outputs in a register
next to its pins and drives ``mbist_done`` and ``mbist_fail`` from it, one
cycle after the last controller finishes: unregistered, the partitions'
flags crossed the die and missed setup by 409 ps after the first top clock
tree. Test access is in the RTL: ``test_mode``, ``scan_en`` and
``mbist_en`` are ports, and the clock multiplexers, the reset bypasses and
the clock gates' test enables are RTL.

Budgets
-------

===========================================  =============================
Item                                         Budget
===========================================  =============================
input delay, Gaussian stream                 420 ps of 938, both directions
output delay, pixel stream                   470 ps of 938, both directions
feed-through, each side                      375 ps of 938
AXI4-Lite                                    1,030 ps of 1,876
clock uncertainty                            28 ps setup, 8 ps hold
on-chip variation                            5% early and late, 10% on SRAMs
SLVT                                         at most 32% of cells
cells                                        25,000 per partition and
                                             18,000 of the top's own logic,
                                             about 118,000 in all; missed
                                             (RTL freeze)
scan chains                                  at most 400 flops
===========================================  =============================

RTL freeze
----------

The RTL was frozen for release 1.0 at the commit that registers the top's
BIST flags (a73c9c9). Later changes to the logic came as ECOs on the frozen
databases, the last of them revision 0x02 (Revisions), which is now in the
RTL.
At freeze the partition synthesizes to 29,867 cells with two lanes
(38,040 with four), so ``LANES`` is 2, nearest the planned 25,000. The top's
own logic comes to 38,862 cells, about 25,000 of them in the projection
unit, since 26 full-precision products a Gaussian at an initiation
interval of four need at least seven 16-bit multipliers, which it already
shares over the four cycles. The block therefore misses the requirements'
sizes of 25,000 cells per partition, 18,000 for the top's own logic and
about 118,000 in all. Release 1.0 (run N) has 4 x 29,867 + 39,268 =
158,736 cells after synthesis, 35% over. The plan's own sizes were
corrected to 30,000 per partition and 39,000 for the top's own logic. The
top's ceiling in the sign-off limits is twice that corrected size, 78,000
cells, and the partition's stays at 50,000, twice the first estimate. No function was cut to reach a size. The outlines at freeze follow from the measured area and are goals of
the sign-off: 18,170 um2 for the partition and 132,140 um2 for the top.

Revisions
---------

The block is at revision 0x02, which ID reports in its low byte. Revision
0x01 was release 1.0. Revision 0x02 added the STATUS flag ROW_RANGE and
first shipped as release 1.1, an ECO on release 1.0's routed top with the
partition unchanged. Its RTL, model, cases and testbench are now the
sources from which the next full build starts. Revision 0x01 read ID as
0x4D520001 and STATUS[4] as 0, and differed in nothing else.

Spare cells
~~~~~~~~~~~

Release 1.1 placed spare cells in the top's free sites, so that a later fix
can be made in the metal layers alone. There are 25 groups of 11 cells: two
INVx2, two NAND2x1, two NOR2x1, one AOI22x1, one AO22x1 and two DFFHQNx1
flops, all LVT, and one TIELOx1 that ties every input low. The outputs are
left open. The kit has no two-input multiplexer cell, so the AO22 and one of
the inverters stand in for one. The 275 cells take 34.3 um^2, 0.5% of the
top's own cell area.

A group is placed at the mean place of the top's registers in each 40 um
square of the die, and another at any register that is then further than
30 um from every group. The groups therefore follow the strip and the
projection unit's column, and every register of the top has a group within
30 um of it. The gates are dont_touch, so that timing repair neither sizes
nor removes them. The flops are not, because the clock-tree builder stops
at a dont_touch flop.

The spare flops are the one exception to full scan. They are plain flops
on no chain, with clock and data tied low until a fix connects them, so the
scan shift check, which counts the scan flops, does not see them. The
partition has no spare cells yet, and the full flow places none. Both
levels get them in the flow at the next full build.
