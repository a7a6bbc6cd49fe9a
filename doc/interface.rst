Manuka-RAST interface
=====================

This document gives everything that is seen at the ports and registers of
the top ``manuka_rast`` and of the partition ``tile_renderer``. The testbench
is written from it, and the arithmetic that decides every bit of a splat
record and of a pixel is given in the Manuka-RAST arithmetic document.

Conventions
-----------

Every bus is little-endian: bit 0 is the least significant bit of field 0.
Fixed-point formats are written Qi.f (i integer bits including the sign for
signed formats, f fraction bits). A signed value is two's complement. All
streams follow AXI4-Stream: a beat moves in a cycle where ``valid`` and
``ready`` are both high, ``valid`` never waits for ``ready``, and data and
side-band signals are stable while ``valid`` is high and ``ready`` low.

Top ``manuka_rast``
-------------------

Clocks and resets
~~~~~~~~~~~~~~~~~

=============  =====  ===================================================
Port           Dir    Function
=============  =====  ===================================================
``clk``        in     core clock, 938 ps
``ctl_clk``    in     AXI4-Lite clock, 1,876 ps, ``clk`` divided by two
                      outside the block, rising edges aligned with every
                      second rising edge of ``clk``
``scan_clk``   in     scan shift clock, 10 ns, asynchronous to both
``rst_n``      in     core reset, active low, asserted asynchronously,
                      released through a synchronizer in ``clk``
``ctl_rst_n``  in     AXI4-Lite reset, active low, asserted asynchronously,
                      released through a synchronizer in ``ctl_clk``
=============  =====  ===================================================

Gaussian stream (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~

================  =====  =====  =============================================
Port              Dir    Width  Function
================  =====  =====  =============================================
``gs_tvalid``     in     1      beat valid
``gs_tready``     out    1      beat accepted when high with ``gs_tvalid``
``gs_tdata``      in     256    one Gaussian, layout below
``gs_tlast``      in     1      last beat of a band
``gs_tuser``      in     7      [4:0] band row (0 to 29), [5] keyframe start,
                                [6] null beat
================  =====  =====  =============================================

``gs_tdata`` layout (FP16 is IEEE 754 binary16):

=========  ======  ==========================================
Bits       Field   Format
=========  ======  ==========================================
[15:0]     x       FP16, camera space, m
[31:16]    y       FP16, m
[47:32]    z       FP16, m, depth along the optical axis
[63:48]    s_xx    FP16, covariance, m^2
[79:64]    s_xy    FP16
[95:80]    s_xz    FP16
[111:96]   s_yy    FP16
[127:112]  s_yz    FP16
[143:128]  s_zz    FP16
[151:144]  opac    8-bit unsigned, opacity times 255
[159:152]  red     8-bit unsigned
[167:160]  green   8-bit unsigned
[175:168]  blue    8-bit unsigned
[255:176]  --      ignored
=========  ======  ==========================================

A band is the sequence of beats up to and including the beat with
``gs_tlast``. Its first beat is the first beat after reset or after a beat
with ``gs_tlast``. The band row and the keyframe bit are taken from the first
beat of the band and ignored on the others. A null beat (``gs_tuser[6]``)
carries no Gaussian, and may stand anywhere in a band. An empty band is one
null beat with ``gs_tlast``, and it is rendered as 40 background tiles. A
band row outside 0 to 29 is taken modulo 32 and its tiles carry that row.

``gs_tready`` is low while the core is in reset, while the AXI4-Lite domain
is in reset and a band's first beat is waiting, while a band's first beat
waits for the projection pipeline to empty (so that the new band's camera
intrinsics never reach a Gaussian of the previous band), and while both
splat-table banks are in use. Otherwise the projection unit takes one beat
every four cycles. Beats are taken in fixed slots, one cycle in four, so a
beat presented after a gap waits up to three cycles for its slot. Once the
projection pipeline has emptied the unit's clock stops, and a beat presented
after that waits two to five cycles, because the clock restarts first. A
band with more than 512 surviving splats keeps the first 512 and sets
STATUS.TABLE_OVF.

Pixel stream (``clk``)
~~~~~~~~~~~~~~~~~~~~~~

================  =====  =====  =============================================
Port              Dir    Width  Function
================  =====  =====  =============================================
``px_tvalid``     out    1      beat valid
``px_tready``     in     1      beat accepted
``px_tdata``      out    64     one pixel, layout below
``px_tlast``      out    1      last (256th) beat of a tile
``px_tuser``      out    12     [4:0] band row, [10:5] tile column (0 to 39),
                                [11] keyframe start bit of the tile's band
================  =====  =====  =============================================

Every tile leaves as 256 consecutive beats, pixel index p = 0 to 255 in
raster order (pixel column ``16 * column + p % 16``, pixel row
``16 * row + p / 16``), and ``px_tuser`` is constant over the tile. The beats
of two tiles never interleave. The order of the tiles is free: tiles leave
in the order in which they finish, so a receiver places each tile by its
``px_tuser``. Tiles of bands with the same row and keyframe bit carry the
same ``px_tuser`` and may leave in either order, so such a band is sent only
when STATUS.BUSY is low. Every band gives exactly 40 tiles, one for each
column.

Tiles reach the pixel stream through four merge stages, one beside each
partition, from ``u_tile3`` in the east to ``u_tile0`` in the west. Each
stage takes whole tiles either from its own partition or from the stage
east of it. After the last beat of a tile from one side it takes the next
tile from the other side if that side has a beat waiting, and while the
side it serves has nothing to send it turns to the other side between
tiles. A tile therefore waits at each stage for at most the tile in
progress from the other side. After reset each stage serves its own
partition first.

``px_tdata`` layout:

=========  ========  ===============================================
Bits       Field     Format
=========  ========  ===============================================
[7:0]      red       8-bit unsigned
[15:8]     green     8-bit unsigned
[23:16]    blue      8-bit unsigned
[31:24]    --        0
[41:32]    alpha     10-bit unsigned, 1023 minus the final transmittance
[47:42]    --        0
[63:48]    depth     Q8.8 unsigned, m, transmittance-weighted depth
=========  ========  ===============================================

``px_tvalid`` is low during the core reset.

AXI4-Lite (``ctl_clk``)
~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  =====  ======================================
Port                Dir    Width  Function
==================  =====  =====  ======================================
``axil_awvalid``    in     1      write address valid
``axil_awready``    out    1
``axil_awaddr``     in     8      byte address, bits [1:0] ignored
``axil_wvalid``     in     1      write data valid
``axil_wready``     out    1
``axil_wdata``      in     32
``axil_wstrb``      in     4      byte enables
``axil_bvalid``     out    1      write response
``axil_bready``     in     1
``axil_bresp``      out    2      always OKAY (0)
``axil_arvalid``    in     1      read address valid
``axil_arready``    out    1
``axil_araddr``     in     8      byte address, bits [1:0] ignored
``axil_rvalid``     out    1      read data valid
``axil_rready``     in     1
``axil_rdata``      out    32
``axil_rresp``      out    2      always OKAY (0)
==================  =====  =====  ======================================

The slave takes one write and one read at a time. A write needs both its
address and its data beat, which may come in either order or together. An
unmapped address reads 0, and a write to it or to a read-only register is
ignored, with an OKAY response. A read and a write in the same cycle are
independent, and where a read meets a write to the same register in the
same cycle the read returns the old value. All ready and valid outputs are
low during ``ctl_rst_n``.

A write takes effect at the ``ctl_clk`` edge after both of its beats have
been taken, and ``axil_bvalid`` rises at that edge. If that edge samples
``ctl_rst_n`` low, the write is lost and no response comes. ``axil_awready`` and
``axil_wready`` each stay low from the handshake of their own beat until
the write's response has been taken, and ``axil_arready`` stays low from a
read's handshake until its data has been taken. A read whose address is
taken at the edge at which a write takes effect returns the register's old
value, and a read taken at any later edge returns the new one.

Feed-through (``clk``)
~~~~~~~~~~~~~~~~~~~~~~

==============  =====  =====  ==========================================
Port            Dir    Width  Function
==============  =====  =====  ==========================================
``ftw_valid``   in     1      west side, from the feature extractor
``ftw_ready``   out    1
``ftw_data``    in     512
``fte_valid``   out    1      east side, to the fabric
``fte_ready``   in     1
``fte_data``    out    512
==============  =====  =====  ==========================================

Every beat taken on the west side leaves on the east side, in order and
unchanged, two cycles later when ``fte_ready`` is high. The bus keeps one
beat per cycle while ``fte_ready`` stays high, and no beat is lost or
repeated for any pattern of ``fte_ready``. ``ftw_ready`` and ``fte_valid``
each come from a register through one gate that holds them low in reset,
and ``fte_data`` is a register output.
``ftw_ready`` and ``fte_valid`` are low from the first ``clk`` edge that
samples ``rst_n`` low until the core reset has ended, so no transfer takes
place on either side during it. Beats held in the feed-through when the
core reset is asserted are lost. The feed-through is never clock-gated.

Test
~~~~

================  =====  =====  ============================================
Port              Dir    Width  Function
================  =====  =====  ============================================
``test_mode``     in     1      selects ``scan_clk`` at both clock roots,
                                bypasses the reset synchronizers, opens
                                every clock gate
``scan_en``       in     1      shift enable
``scan_in``       in     84     [19:0] top chains, [16k+35:16k+20] the
                                chains of partition ``u_tile<k>``
``scan_out``      out    84     as ``scan_in``
``mbist_en``      in     1      starts memory BIST on all 28 SRAMs
``mbist_done``    out    1      high when every controller has finished
``mbist_fail``    out    1      high when any SRAM failed, valid with done
================  =====  =====  ============================================

In the functional mode ``test_mode``, ``scan_en`` and ``mbist_en`` are low.
``scan_out`` is low until the chains are stitched in the layout.

Registers (AXI4-Lite)
~~~~~~~~~~~~~~~~~~~~~

=======  =========  ====  ==========  ==========================================
Offset   Name       Type  Reset       Fields
=======  =========  ====  ==========  ==========================================
0x00     ID         RO    0x4D520002  [31:8] block identifier 0x4D5200,
                                      [7:0] revision
0x04     LANES      RO    LANES       [2:0] pixel lanes per partition
0x08     FX         RW    0x2000      [15:0] focal length x, px, Q12.4
0x0C     FY         RW    0x2000      [15:0] focal length y, px, Q12.4
0x10     CX         RW    0x1400      [15:0] principal point x, px, Q12.4
0x14     CY         RW    0x0F00      [15:0] principal point y, px, Q12.4
0x18     ZNEAR      RW    0x0020      [15:0] near plane, m, Q8.8
0x1C     BG         RW    0x000000    [7:0] red, [15:8] green, [23:16] blue
0x20     TMIN       RW    0x004       [9:0] termination threshold
0x24     STATUS     RO/   0           [0] TABLE_OVF, [1] LIST_OVF, [4]
                    W1C               ROW_RANGE (sticky, write 1 to clear),
                                      [2] BUSY (a band is in flight), [3]
                                      CORE_RESET (the core domain is in reset)
0x28     COUNT      RO    0           [15:0] tiles sent, [31:16] keyframes
                                      started (both wrap)
=======  =========  ====  ==========  ==========================================

Byte enables apply to every RW register. Bits outside the listed fields
read 0 and ignore writes. The reset values give a 512 px
focal length with the principal point at the frame's centre.

Configuration takes effect from the next band. The projection unit copies
FX, FY, CX, CY and ZNEAR into its shadow set when a band's first beat is
accepted, and the dispatcher copies BG and TMIN into the parameter set of
the splat-table bank that the band fills. A band is projected with its own
intrinsics and rendered with its own BG and TMIN, whatever is written
meanwhile. A write whose response has arrived before a band's first beat is
accepted takes effect for that band. A write that meets the first beat in
the same cycle may or may not take effect for it (the order is free).

STATUS flags are set in the ``clk`` domain and read in ``ctl_clk``. A
write of 1 to a sticky flag clears it, and an event in the same cycle as
the clear wins (the flag stays set). A read taken at the edge at which the
clearing write takes effect returns the flags before the clear. A read
taken at the next ``ctl_clk`` edge may return them before or after the
clear (the order is free, since the dispatcher's clock may first have to
start), and a read taken at any later edge returns them cleared, unless a
new event has set them again. A clear takes effect only with byte enable 0
set. A reset of ``ctl_clk`` alone leaves the flags as they are, and
``rst_n`` clears them. A read taken at one of the first four ``clk`` edges
that sample ``rst_n`` low may return the flags as they were before the
reset. CORE_RESET reads 1 from the third edge that samples ``rst_n`` low
through the fourth edge that samples it high.

TABLE_OVF is set within 50 ``clk`` cycles of the edge that takes the beat
of a dropped splat. LIST_OVF is set by a dropped record in any partition,
during the pass that drops the record and before the first pixel of that
tile leaves.

BUSY is set at the edge after the band's first beat is taken, so a read
taken at the second ``clk`` edge after that beat returns 1. It stays 1
until the edge that takes the last pixel of the last band in flight, and a
read taken at that edge still returns 1.

ROW_RANGE is set by the first beat of a band whose band row
(``gs_tuser[4:0]``) is 30 or 31, the two rows below the keyframe. A null
beat counts like any other, so an empty band sets the flag too. Only the
first beat of a band is read, and a later beat with row 30 or 31 sets
nothing. The band is projected and rendered like any other, and its tiles
carry its row on ``px_tuser``. The flag is set one ``clk`` cycle after the
edge that takes the band's first beat, in the same cycle in which COUNT
counts a keyframe, and a read taken at the edge at which it is set returns
it as it was. For example, with the beat taken at ``clk`` edge n, a read
taken at edge n + 1 (when that edge is also a rising edge of ``ctl_clk``)
returns the flag as it was before the band, and a read taken at edge n + 2
returns it set. For this flag the event that beats a clear is the band's
first beat, so a clearing write that takes effect at the edge that takes
that beat leaves the flag set, and one that takes effect at any later edge
clears it.

COUNT counts a tile at the edge that takes its last beat on the pixel
stream, and a keyframe one ``clk`` cycle after the edge that takes the
first beat of a band with the keyframe bit. A read taken at the edge of
the count returns the value before it. COUNT is kept in the ``clk`` domain,
so ``rst_n`` clears it and a reset of ``ctl_clk`` alone keeps it.

Revisions
~~~~~~~~~

This document describes revision 0x02 of the block, which ID reports in its
low byte. Revision 0x01 (release 1.0) read ID as 0x4D520001 and had no
ROW_RANGE flag, so STATUS[4] read 0. The ports, the streams, the resets and
the other registers are the same in both revisions.

Resets
~~~~~~

====================  ==========================  ============================
Reset                 Minimum length              Effect
====================  ==========================  ============================
``rst_n`` alone       16 cycles of ``clk``        Every register of the
                                                  ``clk`` domain, the
                                                  partitions included, returns
                                                  to reset. The band in flight,
                                                  the splat table, the feed-
                                                  through's beats and the
                                                  STATUS flags are lost. The
                                                  AXI4-Lite slave keeps
                                                  running and its registers
                                                  keep their values.
``ctl_rst_n`` alone   8 cycles of ``ctl_clk``     The AXI4-Lite slave and the
                                                  configuration registers
                                                  return to reset. A write in
                                                  progress is lost. The shadow
                                                  copies and every band in
                                                  flight are untouched, and the
                                                  next band's first beat waits
                                                  until the reset has ended.
both                  16 cycles of ``clk``        both of the above
====================  ==========================  ============================

Both clocks must run during a reset. Each minimum length covers the
synchronizer, two retiming flops, the distribution registers, the clock-gate
enable registers and one gated edge. After ``rst_n`` rises, ``gs_tready``
and ``ftw_ready`` stay low for at most 12 cycles of ``clk``. After
``ctl_rst_n`` rises, the AXI4-Lite readies stay low for at most 6 cycles of
``ctl_clk``. No port takes a transfer while the logic behind it is in reset.

Each reset acts on the ports from the first edge of its own clock that
samples it low. From that edge until the reset has ended, every ready and
valid output of its domain is low and no transfer is taken. A band's first
beat is not taken at any ``clk`` edge that samples ``ctl_rst_n`` low.

Partition ``tile_renderer``
---------------------------

The partition sees one clock and a synchronous reset. Each of the four
instances ``u_tile0`` to ``u_tile3`` has its own wake, ready and pixel
ports, and all take the same record broadcast, each from its own register
stage.

==================  =====  =====  ============================================
Port                Dir    Width  Function
==================  =====  =====  ============================================
``clk``             in     1      core clock (``scan_clk`` in shift mode)
``rst_n``           in     1      synchronous reset, active low, registered
                                  at the top. ``ready`` and ``px_tvalid``
                                  can still be high at the first two edges
                                  that sample it low, and are sampled low
                                  from the third
``part_id``         in     2      instance number, tied at the top
``wake``            in     1      wake strobe
``rec_valid``       in     1      broadcast beat valid (no back-pressure)
``rec_header``      in     1      beat is a pass header
``rec_last``        in     1      last beat of the pass
``rec_data``        in     128    header or splat record
``ready``           out    1      the partition can take a tile
``ovf``             out    1      one-cycle pulse when a record beyond 256 is
                                  dropped
``px_tvalid``       out    1      pixel stream of this partition, as the top's
``px_tready``       in     1
``px_tdata``        out    64
``px_tlast``        out    1
``px_tuser``        out    12
``test_mode``       in     1      as at the top
``scan_en``         in     1
``scan_in``         in     16     the partition's chains
``scan_out``        out    16
``mbist_en``        in     1
``mbist_done``      out    1
``mbist_fail``      out    1
==================  =====  =====  ============================================

Pass header (``rec_header`` high)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  ===============================================================
Bits        Field
==========  ===============================================================
[5:0]       tile column for partition 0
[6]         partition 0 takes a tile in this pass
[13:7]      the same for partition 1
[20:14]     partition 2
[27:21]     partition 3
[32:28]     band row
[33]        keyframe start bit of the band
[57:34]     background, [41:34] red, [49:42] green, [57:50] blue
[67:58]     termination threshold TMIN
[127:68]    0
==========  ===============================================================

A pass is one header beat followed by the band's records in splat-table
order, one per cycle with ``rec_valid`` high and no gaps, the last with
``rec_last``. A pass of an empty band is the header alone, with
``rec_last``. Between passes ``rec_valid`` is low for at least 4 cycles.

Splat record (``rec_header`` low)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  =======  =======================================================
Bits        Field    Format
==========  =======  =======================================================
[5:0]       first    first tile column covered, 0 to 39
[11:6]      last     last tile column covered, first to 39
[23:12]     conic_c  12-bit unsigned mantissa of c
[35:24]     conic_b  12-bit signed mantissa of b
[47:36]     conic_a  12-bit unsigned mantissa of a
[51:48]     conic_e  exponent E, 0 to 15
[59:52]     red      8-bit unsigned
[67:60]     green    8-bit unsigned
[75:68]     blue     8-bit unsigned
[83:76]     opac     8-bit unsigned
[99:84]     depth    Q8.8 unsigned, m
[113:100]   mean_y   Q11.3 signed, px
[127:114]   mean_x   Q11.3 signed, px
==========  =======  =======================================================

The splat's falloff at a pixel whose centre lies (dx, dy) from the mean is
exp(-q) with q = a dx^2 + 2 b dx dy + c dy^2, where a, b and c are the
mantissas times 2^-(E + 11) per px^2. Inside a partition the list buffer
keeps the record as received, except that the sorter replaces bits [11:0]
with the successor link: [7:0] index of the next splat in depth order and
[8] the end of the list.

Wake, ready and the pass
~~~~~~~~~~~~~~~~~~~~~~~~

A partition's clock is stopped while it has no tile. The dispatcher raises
``wake`` of every partition that it will serve in a pass at least two cycles
before the pass's header beat, and holds it high up to and including the
header beat. A partition takes the tile named in its header field, and
ignores a pass in which its field is not valid. It keeps every record whose
tile range holds its column (first <= column <= last), in arrival order, up
to 256, and pulses ``ovf`` for each record kept beyond that.

The dispatcher starts a pass when the bank to be rendered is full and at
least one partition is ready. It serves the ready partitions in the order
``u_tile0`` to ``u_tile3`` and gives them the band's next columns in that
order, one each: with all four ready and columns c to c+3 left, ``u_tile0``
takes c and ``u_tile3`` takes c+3. When fewer columns are left than
partitions are ready, the lowest-numbered ready partitions are served, and
the others wait for the next band. The bank is released after the pass
that hands out column 39.

``ready`` is a register output. It is high when the partition's gather and
sort stage is free, that is, when the partition can take a tile in the next
pass without losing one already taken, an empty one included. After a
header that gives the partition a tile, ``ready`` falls at the first
``clk`` edge after the edge that takes the header, so it is sampled low
from the second, and it stays low at least until the pass has ended. The dispatcher counts a partition as ready
only after it has seen ``ready`` low following that partition's last
assignment, so a header never reaches a partition that is not ready.

Inside the partition a tile moves through three stages in order, each
holding at most one tile: gather and sort, compositing, and drain. A tile
with no records passes compositing at once and its drain sends the
background pixel 256 times without enabling an SRAM. Compositing writes one
pixel buffer while the drain reads the other.

Test and memory BIST
~~~~~~~~~~~~~~~~~~~~

With ``mbist_en`` high every controller runs a March C- test at speed on
its SRAMs: (w0) up; (r0, w1) up; (r1, w0) up; (r0, w1) down; (r1, w0)
down; (r0) up, with the data background all zeros and its inverse all ones,
then once more with the checkerboard background 0x55 in every byte.
``mbist_done`` rises one cycle after every SRAM has been tested (the flags
are registered at the top) and stays high while
``mbist_en`` is high, and ``mbist_fail`` is valid while done is high. Both
fall one ``clk`` edge after the first edge that samples ``mbist_en`` low,
so ``mbist_en`` must stay low for at least two edges between runs. The controller at the top tests the
four splat-table SRAMs, and each partition's tests its six. ``mbist_en``
opens every clock gate. A BIST run takes ten operations a word for each
of the two backgrounds, 5,120 SRAM cycles, and all SRAMs of a level are
tested in parallel. With the core out of reset, ``mbist_done`` is first
seen high 5,125 ``clk`` cycles after the first edge that samples
``mbist_en`` high, or 5,124 cycles if the dispatcher's clock gate and all
four partitions' gates are already open at that edge.

BIST takes every SRAM's port from the functional logic while ``mbist_en``
is high, and overwrites every word. It is therefore run with no band in
flight (STATUS.BUSY low) and with ``gs_tvalid`` held low, because a beat
taken meanwhile writes no SRAM and its splat is lost. While ``rst_n`` is
low the controllers stay in reset and ``mbist_done`` stays low, and a
BIST run starts when ``mbist_en`` is high with the core out of reset.
