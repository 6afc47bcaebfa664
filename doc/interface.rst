.. ===========================================================================
.. interface.rst : vp9_ipr ports, commands and registers
.. ===========================================================================

=====================
vp9_ipr interface
=====================

1. Ports
========

vp9_ipr has two clocks, two resets, three valid/ready streams on the core
clock, a request/acknowledge control port on the configuration clock and the
scan ports. Every port is listed in the following table. Directions are seen
from the block.

============== ===== ====== ========= ===============================================
Port           Dir   Width  Clock     Function
============== ===== ====== ========= ===============================================
clk            in    1      --        core clock, 943 ps
rst_n          in    1      --        core reset, active low, sampled on clk
cfg_clk        in    1      --        configuration clock, 10 ns, asynchronous to clk
cfg_rst_n      in    1      --        configuration reset, active low, sampled on cfg_clk
coef_valid     in    1      clk       coefficient beat valid
coef_ready     out   1      clk       coefficient beat accepted
coef_cmd       in    1      clk       beat is a command, not coefficients
coef_data      in    128    clk       eight coefficients or one command
inter_valid    in    1      clk       inter-sample beat valid
inter_ready    out   1      clk       inter-sample beat accepted
inter_first    in    1      clk       first inter beat of a frame
inter_frame    in    4      clk       frame number, read with inter_first
inter_data     in    32     clk       four predicted pixels of one column
pix_valid      out   1      clk       pixel beat valid
pix_ready      in    1      clk       pixel beat accepted by the loop filter
pix_data       out   32     clk       four reconstructed pixels of one column
pix_x          out   12     clk       column of the beat's pixels in its plane
pix_y          out   12     clk       row of the beat's top pixel in its plane
pix_plane      out   2      clk       0 luma, 1 U, 2 V
pix_last       out   1      clk       last beat of a transform block
cfg_req        in    1      cfg_clk   access request, held until cfg_ack
cfg_we         in    1      cfg_clk   access is a write
cfg_addr       in    16     cfg_clk   byte address of a 32-bit register
cfg_wdata      in    32     cfg_clk   write data
cfg_ack        out   1      cfg_clk   access done, held until cfg_req falls
cfg_rdata      out   32     cfg_clk   read data, valid while cfg_ack is high
scan_en        in    1      --        scan shift enable, 0 in functional mode
scan_in        in    8      --        scan chain inputs, chain 0 on cfg_clk
scan_out       out   8      --        scan chain outputs
============== ===== ====== ========= ===============================================

A transfer on a stream takes place at a rising edge of clk at which both
valid and ready are high. Valid, once high, is held with its data until the
transfer. Ready may rise and fall at any edge. While valid is low, the other
inputs of the stream (coef_cmd, coef_data, inter_first, inter_frame and
inter_data) are ignored. coef_ready, inter_ready and
every pixel output come straight from flip-flops. The valid and data inputs
are registered before any logic, with one exception: coef_valid and coef_cmd
also select the next value of coef_ready (section 3.4).

2. Reconstruction model
=======================

The block reconstructs VP9 profile 0 frames (8-bit samples, 4:2:0). Frame
width and height are each 1 to 4,096 luma pixels. Coefficients are the
dequantized values of the VP9 specification (*VP9 Bitstream and Decoding
Process Specification*, version 0.6, section 8.6.2, dequantization), and the
inverse transform, the intra prediction and the reconstruction follow its
sections 8.7.1 and 8.7.2 (inverse transform) and 8.5.1 (intra prediction).
A frame that the frame-start command marks lossless uses the 4-point inverse
Walsh-Hadamard transform (WHT) of the same sections instead (section 2.2).

Every butterfly output, every sum or difference (the input sum of the 4-point
ADST included) and every stored intermediate is wrapped to 16 bits in two's
complement. The specification makes streams that exceed 16 bits
non-conforming, so the wrap changes nothing for a conforming stream and gives
a defined result for any other.

The frame is decoded in mode-info (MI) units of 8x8 luma pixels.
``mi_cols = (width + 7) / 8`` and ``mi_rows = (height + 7) / 8``, rounded
down. The decoded area of a plane is ``8 * mi_cols`` by ``8 * mi_rows``
luma pixels and ``4 * mi_cols`` by ``4 * mi_rows`` chroma pixels. The above
and left edges of intra prediction read the decoded area, and a position
beyond its right or bottom edge reads the last column or row of the decoded
area, as the intra prediction process of the VP9 specification does.

2.1 Decode order
----------------

A frame is a sequence of tiles, and a tile is a rectangle of 64x64
superblocks (SB). The superblocks of a tile are decoded in raster order.
Each superblock is split into prediction blocks by the VP9 partition tree and
the blocks are decoded in recursive Z order. A block command carries only the
block's size, so the block's position is found by the sequencer: it is the
first 8x8 position of the superblock, in Z order, that is inside the frame
and not covered by an earlier block of that superblock. When every 8x8
position of a superblock that is inside the frame is covered, the next
superblock of the tile begins.

Within a prediction block, the transform blocks are decoded plane by plane
(luma, U, V) and, within a plane, in raster order. A transform block whose
top-left pixel lies at or beyond the right or bottom edge of the decoded area
of its plane is absent: it has no coefficient beats, no inter beats and no
pixel beats. A transform block that starts inside the decoded area is
reconstructed whole, even where it extends beyond the frame, and all its beats
are sent. The pixels beyond the frame edge are part of the stream and are
discarded by the loop filter.

The chroma block of a prediction block smaller than 8x8 luma is the 4x4
chroma block of the 8x8 area that holds it.

2.2 Transform size and type
---------------------------

The luma transform size is given by the block command. The chroma transform
size is the luma size, limited to the largest size that fits the chroma
block (4x4 for blocks smaller than 8x8, 4x4 for 8x8, 8x8 for 16x16 and so
on), as in the VP9 specification's get_uv_tx_size. Inter blocks and chroma
blocks use DCT in both directions. 32x32 transforms use DCT. Every other
intra luma transform block takes its type from its prediction mode:

============ ==================== ======================
Mode         Vertical (columns)   Horizontal (rows)
============ ==================== ======================
DC           DCT                  DCT
V            ADST                 DCT
H            DCT                  ADST
D45          DCT                  DCT
D135         ADST                 ADST
D117         ADST                 DCT
D153         DCT                  ADST
D207         DCT                  ADST
D63          ADST                 DCT
TM           ADST                 ADST
============ ==================== ======================

For a luma block smaller than 8x8, the mode of each 4x4 transform block is
its own sub-block mode.

In a lossless frame every transform block is 4x4 and uses the inverse WHT in
both directions, in luma and chroma, in intra and inter blocks and in skip
blocks, whatever the mode. The tx_size field of the block command is
ignored and taken as 0, as VP9 does for the transform mode ONLY_4X4, so a
size larger than the block sets no error. Beat counts, coefficient and pixel
order and the timing of section 3.4 are those of any 4x4 block. Each row of
the block (coefficients 4i to 4i+3) is transformed with a shift of 2, then
each column of the row results with a shift of 0. The column results are
the residual. The final Round2 by 4 of the other 4x4 blocks is not applied.
The 1-D transform of T0 to T3 with shift s is the following, with
arithmetic shifts and every sum and difference wrapped to 16 bits, a - d
before it is shifted. Its outputs are a, b, c and d. ::

    a = T0 >> s    c = T1 >> s    d = T2 >> s    b = T3 >> s
    a = a + c
    d = d - b
    e = (a - d) >> 1
    b = e - b
    c = e - c
    a = a - b
    d = d + c

2.3 Edge availability
---------------------

The above edge of a transform block is available unless the block lies on
the frame's top row. The left edge is available unless the block lies on the
left column of its tile. The above-right pixels of a transform block are
real pixels only for a 4x4 transform block that is not in the right-most 4x4
column of its prediction block in its plane, where a block smaller than 8x8
counts as its 8x8 area. On the block's top row these pixels come from the
block above. Every other block extends its last above pixel. The
substitution of 127 and 129 for missing edges and the above-right extension
follow the VP9 specification's intra prediction process.

3. Coefficient stream
=====================

3.1 Beats
---------

A beat with coef_cmd low holds eight signed 16-bit coefficients. Coefficient
``k`` of the beat is ``coef_data[16*k+15:16*k]``. Coefficients are sent in
raster order within the transform block, so an NxN block takes N*N/8 beats
(two for 4x4, 128 for 32x32). Transform blocks follow the decode order of
section 2.1. A block with the skip flag set sends no coefficient beats, and
neither does an absent transform block.

3.2 Commands
------------

A beat with coef_cmd high is a command. ``coef_data[3:0]`` is the opcode, and
the unused bits of a command must be zero. The commands are given in the
following tables.

Frame start, opcode 1:

============ ========== ==========================================
Field        Bits       Meaning
============ ========== ==========================================
opcode       3:0        1
width        19:4       luma width in pixels, 1 to 4,096
height       35:20      luma height in pixels, 1 to 4,096
frame        39:36      frame number, modulo 16
lossless     40         1 for a lossless frame (section 2.2)
============ ========== ==========================================

A frame-start command with a width or height of 0 or over 4,096 is rejected.
It sets the error bit FRAME_SIZE, and every beat up to the next frame-start
command is dropped. The frame number is compared with inter_frame (section
4.2).

Tile start, opcode 2:

============== ========== ==========================================
Field          Bits       Meaning
============== ========== ==========================================
opcode         3:0        2
sb_col_start   10:4       first superblock column of the tile
sb_col_end     17:11      last superblock column plus one
sb_row_start   24:18      first superblock row of the tile
sb_row_end     31:25      last superblock row plus one
============== ========== ==========================================

A tile-start command whose start is not below its end, or whose end lies
beyond the frame's superblocks, sets the error bit COMMAND and every beat up
to the next tile-start or frame-start command is dropped.

A frame-start or tile-start command may come at any block boundary. The rest
of the current tile is then given up without an error.

Block, opcode 3:

============ ========== ==========================================================
Field        Bits       Meaning
============ ========== ==========================================================
opcode       3:0        3
bsize        7:4        0 4x4, 1 4x8, 2 8x4, 3 8x8, 4 8x16, 5 16x8, 6 16x16,
                        7 16x32, 8 32x16, 9 32x32, 10 32x64, 11 64x32, 12 64x64
                        (width x height)
inter        8          inter block: predictions come from the inter stream
skip         9          no coefficient beats, residual zero
tx_size      11:10      luma transform: 0 4x4, 1 8x8, 2 16x16, 3 32x32
y_mode       15:12      luma intra mode (section 5.1), for 8x8 and larger
sub_mode     31:16      four 4-bit luma modes, one for each 4x4 of the 8x8 area
                        in raster order (bits 19:16 top-left), for blocks
                        smaller than 8x8
uv_mode      35:32      chroma intra mode
============ ========== ==========================================================

A block command is accepted only inside a tile. The following cases set the
error bit COMMAND, and the block is dropped with every coefficient beat up to
the next command, without BEAT_COUNT: bsize
over 12, a block command before the first tile-start command of a frame, a
block that would start after the last superblock of its tile, and a luma
transform larger than the block (for example 16x16 in an 8x16 block). An
intra mode over 9 sets COMMAND and is taken as DC. An unknown opcode sets
COMMAND and the beat is dropped, with every coefficient beat up to the next
command. An unknown opcode that arrives while coefficient beats are still due
also sets BEAT_COUNT (section 3.3). Modes are ignored for inter blocks.

3.3 Beat count errors
---------------------

The number of coefficient beats follows from each block command. A command
that arrives while coefficient beats of the previous block are still due sets
the error bit BEAT_COUNT. The missing coefficients are then taken as zero, so
the block is still reconstructed and the pixel stream keeps its order, and the
command is decoded normally. A coefficient beat that arrives while a command
is due sets BEAT_COUNT and is dropped.

3.4 Flow control and the 4x4 latency bound
------------------------------------------

coef_ready is low for at least one cycle after every accepted command beat,
which gives the block's logic a cycle to decode the command before a
coefficient beat can follow. This is the reason that coef_valid and coef_cmd
feed the next value of coef_ready.

Before the first coefficient beat of each 4x4 transform block, coef_ready
is held low until the block can be reconstructed in time. The pixel stream
then delivers that block's last beat within 16 cycles of edge t, the edge at
which its first coefficient beat was accepted, provided that pix_ready is
high at every edge from edge t to the block's last pixel beat, the second
coefficient beat is offered in the cycle after the first, and the block's
own inter beats are at the head of the inter stream whenever one is due in
that time. coef_ready is high for that second beat. The bound holds whatever
the size of the transform blocks before, with or without their
coefficients, and however pix_ready and the inter stream behaved before
edge t.

The pixel beats of a transform block of 8x8 or larger can wait while the
coefficient beats of a later transform block are still due.

A chain of 4x4 intra blocks in which each block holds edge pixels of the
next completes one block every 8 cycles, when the coefficient beats are
offered as soon as coef_ready allows.

coef_ready is also low while CTRL.ENABLE is 0 (taking effect at the next
command boundary is not guaranteed: it stops the stream at any beat) and
while the core is in reset, and once two beats wait behind a frame-start
command that the inter stream's frame alignment holds (section 4.2).

4. Inter-sample stream
======================

4.1 Beats
---------

An inter beat holds four predicted pixels of one column of a transform
block, top pixel in ``inter_data[7:0]``. Beats are sent in the pixel order of
section 5.2 for every transform block of every inter block, skip blocks
included, and for no intra block. Absent transform blocks (section 2.1) have
no beats.

4.2 Frame alignment
-------------------

inter_first is high on the first inter beat of a frame, and inter_frame then
carries that frame's number, as given in its frame-start command. Every inter
beat belongs to the frame named by the last inter_first beat before it.
Frame numbers count up by one from one frame-start command to the next,
rejected ones included. When the core needs an inter beat for frame F, a
beat of an earlier frame (``(F - beat frame) mod 16`` in 1 to 8) is dropped,
a beat of frame F is used, and a beat of a later frame waits. By the lead
rule, the inter_first beat of frame F must therefore be sent only after a
pixel beat of frame F - 7 or a later frame has left the core, or, if
frames F - 7 to F - 1 send no pixel beat, only after every pixel beat
before frame F has left and the frame-start command of frame F has been
accepted. After
rst_n, and until the first inter beat with inter_first high, every inter
beat is dropped.

Some beats are dropped without waiting for a frame to need them, however
many frames pass before the next inter beat is needed:

* every beat of a frame after its inter_first beat, once the core has moved
  on from that frame to a later one or has finished it, or when that
  inter_first beat was itself dropped,
* every beat of a frame that had an inter block command but none of whose
  inter blocks the core decodes (its frame-start command was rejected, or
  all its inter blocks were rejected or given up), once a block of a later
  frame has reached the core's adder or every frame with blocks before it
  is finished.

A frame is finished once every pixel beat of it has left the core and a
frame-start command after it has been accepted.

Until then such beats wait at the head of the stream, and the beats behind
them wait too. The adder is the stage that adds prediction and residual,
and the frame at the adder is that of the next transform block whose
pixels it forms, in decode order. The command stream may run any number
of frames ahead of the frame at the adder.

A frame whose frame-start command was rejected therefore has its inter
beats dropped too, and so has every beat that its own frame did not
consume, however many frames without a block follow it and however many
of them share its number. The number of a frame whose beats are never
decoded stays marked until that frame's inter_first beat has been dropped,
or until the inter_first beat of one of the 8 frames after it is used.
While it is marked, the frame-start command that ends another such frame
of the same number waits inside the core until the mark is gone, and
coef_ready falls once the core's two-beat coefficient buffer behind it is
full. That command is at the earliest the frame-start command of frame
F + 17 for a frame F. Motion compensation must therefore send the inter
beats of frame F without waiting for the core to accept any command after
the frame-start command of frame F + 17. A frame with an inter block
command must also send at least one inter beat, or the inter_first beat
of a later frame with the same number is dropped, and the frame-start
command that ends the next such frame of that number waits until the
inter_first beat of one of the 8 frames after the first is used.

A beat of a later frame (``(F - beat frame) mod 16`` in 9 to 15) at the head
of the stream when frame F needs an inter beat is not taken, and the error
bit INTER_FRAME is set. From then until the next accepted frame-start
command, every inter beat that frame F needs is replaced by four predicted
pixels of 128, without taking or waiting for an inter beat, and each
replaced beat sets INTER_FRAME again. The later
frame's beats stay in the stream for their own frame. The pixel stream keeps
its order and BLOCK_COUNT counts these blocks as usual. A frame whose
inter_first beat is missing from the stream is handled by the same rule. Its
other beats count as the previous frame's and are dropped, and once the
next frame's inter_first beat is at the head, the frame's remaining inter
blocks are predicted from 128.

inter_ready is low while the core is in reset and while CTRL.ENABLE is 0.

5. Pixel stream
===============

5.1 Intra modes
---------------

The ten intra modes use the numbering of the VP9 specification: 0 DC, 1 V,
2 H, 3 D45, 4 D135, 5 D117, 6 D153, 7 D207, 8 D63, 9 TM.

5.2 Beats
---------

A pixel beat holds four reconstructed pixels of one column of a transform
block, top pixel in ``pix_data[7:0]``. pix_x and pix_y give the top pixel's
position in its plane, and pix_plane the plane. Within a transform block the
beats go column by column from left to right, and within a column from top to
bottom, so an NxN block takes N*N/4 beats. pix_last is high on the last beat
of each transform block. Transform blocks leave in decode order.

pix_ready acts directly on the output register, so a beat can leave at every
edge at which pix_ready is high. pix_valid is low while the core is in reset.

6. Resets
=========

6.1 Core reset
--------------

rst_n is sampled by a three-stage synchronizer on clk. Let edge R1 be the
first rising edge of clk at which rst_n is sampled low, and R2, R3 and R4
the three edges after it. coef_ready, inter_ready and pix_valid are low from
R3 onwards, and every other register of the clk domain is in its reset state
from R4 onwards. A transfer at R3 or earlier completes normally.
Every transfer that the logic has accepted before R4 is lost.

Let edge S1 be the first rising edge of clk at which rst_n is sampled high
again, and S2 to S4 the edges after it. The logic leaves reset at S3, and
coef_ready and inter_ready may be high from S3, so the first transfer can
take place at S4. pix_valid is low until the first pixel beat is ready.

After the core reset, beats on the coefficient stream are dropped up to the
next frame-start command, and inter beats up to the next inter_first beat
(section 4.2). If the first inter beat of the frame whose frame-start
command comes first after the reset was transferred before R4, the rest of
that frame's inter beats are dropped, since no inter_first beat has been
seen. The inter_first beat of the next frame with inter blocks then stands
at the head of the inter stream, so INTER_FRAME is set and the frame's
inter blocks are reconstructed from a prediction of 128. The frames after it are
decoded normally. The counters and error bits of the clk domain return to zero.
The control port keeps working, and STATUS.CORE_RESET is 1 from the third
cfg_clk edge after rst_n falls until the third cfg_clk edge after it rises,
whether or not the configuration side is in reset. A core reset does not
change CTRL, so coef_ready and inter_ready stay low after it while
CTRL.ENABLE is 0.

6.2 Configuration reset
-----------------------

cfg_rst_n is sampled by a three-stage synchronizer on cfg_clk, with edges
named as in section 6.1. cfg_ack is low from R3 onwards and the register
file is in its reset state from R4 onwards. The first request can be
acknowledged at S4. A request that is high at S4 is taken at S4, and a read
of STATUS then returns CORE_RESET as section 6.1 gives it. The core keeps
decoding, with CTRL at its reset value (ENABLE high). After power-up, the
configuration side must have reached R4 of cfg_rst_n at least two clk cycles
before the core's S3, so that the core leaves its reset with CTRL at a
defined value.

The status handshake between the two domains restarts after either reset,
so the first read of a status word after a reset returns zero until the first
handshake after the reset completes.

7. Control port
===============

7.1 Access
----------

An access is a four-phase handshake on cfg_clk. The requester drives
cfg_we, cfg_addr and cfg_wdata and raises cfg_req, and holds them until it
sees cfg_ack high. The block takes the access at the first edge at which
cfg_req is high and cfg_ack is low, and raises cfg_ack after that edge, with
cfg_rdata valid for a read. The requester then lowers cfg_req, and cfg_ack
falls after the next edge. A new request can be raised once cfg_ack is low.
Writes to read-only or unused addresses are ignored, and reads of unused
addresses return zero.

7.2 Registers
-------------

The registers are listed in the following table.

======= ============== ===== ============ ========================================
Address Name           Type  Reset        Contents
======= ============== ===== ============ ========================================
0x0000  CTRL           rw    0x0000_0001  bit 0 ENABLE, bit 1 ERROR_CLEAR
0x0004  STATUS         ro    0x0000_0000  bit 0 CORE_RESET, bit 1 BUSY, bit 2 ERROR
0x0008  ERROR          ro    0x0000_0000  sticky error bits (section 7.3)
0x000C  FRAME_COUNT    ro    0x0000_0000  frame-start commands accepted
0x0010  BLOCK_COUNT    ro    0x0000_0000  transform blocks whose last beat left
0x0014  ID             ro    0x5650_3949  block identifier
======= ============== ===== ============ ========================================

cfg_addr is decoded in all 16 bits, so every address not in the table is
unused, the byte addresses inside a register (0x0001 to 0x0003, 0x0005 and
so on) included.

ENABLE and ERROR_CLEAR cross to clk as levels through two-stage
synchronizers, so they act on clk three to four clk cycles after the write.
While ERROR_CLEAR is 1 the error bits are held at zero.

STATUS.BUSY, STATUS.ERROR, ERROR, FRAME_COUNT and BLOCK_COUNT are sampled in
the clk domain and copied to cfg_clk by a four-phase handshake, so a read
returns one consistent sample of all of them. A sample is at most ten
cfg_clk cycles old while clk runs. Counters wrap at 2^32 and never decrease
except at rst_n.
STATUS.CORE_RESET comes from rst_n through a synchronizer on cfg_clk.

7.3 Error bits
--------------

The error bits are listed in the following table. Each is set in the cycle
that the error is seen and stays set until ERROR_CLEAR or rst_n.

=== ============ ==============================================================
Bit Name         Cause
=== ============ ==============================================================
0   BEAT_COUNT   coefficient beat count does not match the block command
1   COMMAND      unknown opcode, bad tile, bad block command or mode
2   FRAME_SIZE   frame width or height of 0 or over 4,096
3   INTER_FRAME  inter beat of a later frame at the head of the inter stream
                 when the current frame needs one (section 4.2)
=== ============ ==============================================================

8. Order of requests on shared resources
========================================

Requests that meet on one address or resource are ordered as the following
table gives. Each row is a property of the block that the testbench may rely
on.

================================ ==============================================
Resource                         Outcome
================================ ==============================================
Line SRAM port                   fixed schedule (see the specification, section
                                 on the adder and edge store): the adder's
                                 write of a block's bottom row always lands
                                 before any later block reads that row, so the
                                 order is invisible at the ports
Transpose words                  a block's column pass reads a word only after
                                 its row pass wrote it, and a new block writes
                                 a word only after the column pass read it
Control register, write and      the write takes effect at the edge of the
read at the same time            access, and a read in a later access returns it
ERROR_CLEAR and a new error      the clear wins while ERROR_CLEAR is 1
in the same clk cycle
rst_n and cfg_rst_n together     each domain follows its own section 6 rules
================================ ==============================================

9. Scan
=======

scan_en selects shift for every flip-flop. Chain 0 holds the cfg_clk
registers and chains 1 to 7 the clk registers. In the RTL, scan_out is tied
low and scan_in is unused. The chains are stitched after placement.
