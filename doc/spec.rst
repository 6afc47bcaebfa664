.. ===========================================================================
.. spec.rst : vp9_ipr design specification
.. ===========================================================================

=========================
vp9_ipr specification
=========================

1. Design
=========

vp9_ipr reconstructs every transform block of a VP9 profile 0 (8-bit 4:2:0)
stream for one decoder core, sized for 3840x2160 at 120 frames/s. Dequantized
coefficients and block commands arrive from the entropy decoder, intra blocks
are predicted inside the block, inter predictions arrive from motion
compensation, and reconstructed pixels leave for the loop filter. The block
is one flat ASAP7 level, closed at 943 ps (1.06 GHz) at the SS corner. The
ports, commands and registers are specified in the interface document
(*vp9_ipr interface*).

The required rate is 3840 x 2160 x 1.5 x 120 = 1.49 Gpixel/s. At 4 pixels a
cycle the adder is busy 35% of the time at 1.06 GHz, and 70% when every
block is a dependent 4x4 intra block at 8 cycles per 16 pixels.

The RTL is frozen at the retimed transform engine (commit e5d7f83, with the
engine's parameters rewritten for Icarus Verilog and proven equivalent
after it). The outline of section 13 was fixed from that synthesis. From
the freeze on, an RTL change needs a reason from a report, a design review
finding or a failing test, and names it in its commit. Four such changes
have been made. The engine's control registers were copied per lane group
(run r08), because the worst setup paths of runs r04 and r07 were single
control registers and the take decision broadcast to both networks. The
revision of commit ab473e2 gave the transpose its own tile-select
registers (the slew misses of runs r19 and r20), cut net8's 4x4 residual
path (the worst setup path of runs r13 to r20), added lossless frames
(finding R25) and the INTER_FRAME outcome of the reverse reset skew
(finding R22). The RTL was frozen again at that commit, whose model
self-test, bench, coverage, mutant check and four-state run pass (run
r22). The third change rebalanced the engine's stages for the stage
balance of section 10 (commit a9e5a3e, run r27), because the per-stage
slack table of runs r21 and r23 put stages 1 and 2 several hundred
picoseconds behind stages 4, 7 and 10. Its model self-test, bench, coverage,
mutant check and four-state run passed (run r27). The fourth change mended
three faults at the ports (commits 76cada6, 9f21436 and f7588c5): the level
synchronizers between the domains lost the other domain's level in a reset
of their own (section 6), the 4x4 admission let the bound slip after a pixel
stall or an inter gap (section 8.2), and the inter buffer took a rejected
frame's beats for a later frame's after nine or more frames (section 8.3).
The RTL is frozen again at commit f7588c5, whose model self-test, bench,
coverage, mutant check and four-state run pass. Run r30 laid it out from an
empty build folder (commit f7183a4).

2. Units
========

The units and their RTL modules are listed in the following table.

==================== ================ =============================================
Unit                 Module           Function
==================== ================ =============================================
Top                  vp9_ipr          ports, unit instances, clock gates
Reset                ipr_reset_sync   three-stage reset synchronizer, one per domain
Synchronizer         ipr_sync         two-flip-flop level synchronizer, no reset
Clock gate           ipr_icg          ICG cell wrapper, test enable on scan_en
Coefficient buffer   ipr_coef_buf     skid buffer, command split, 4x4 admission
Sequencer            ipr_seq          superblock walk, availability, tokens
Inter buffer         ipr_inter_buf    skid buffer, frame alignment
Control port         ipr_cfg          cfg_clk register file and access handshake
Status transfer      ipr_status_xfer  four-phase clk to cfg_clk word transfer
Transform engine     ipr_xform        row and column passes, LANES lanes
Transpose            ipr_transpose    staging and ping-pong transpose SRAMs
Transpose SRAM       ipr_tram         fakeram7_64x256 wrapper
Intra predictor      ipr_intra        edge buffer, corner store, ten modes
Adder                ipr_recon        add, clip, left column, line SRAM port
Line SRAM            ipr_lram         fakeram_256x128 wrapper
Pixel buffer         ipr_pix_buf      output register and skid register
==================== ================ =============================================

3. Internal interfaces
======================

The units are joined by valid/ready links with the same transfer rule as
the ports. The links are listed in the following tables.

3.1 Coefficient beats to the transform engine
---------------------------------------------

One beat of eight coefficients of a transform block that has coefficients,
in the raster order of the coefficient stream. The size, the type and
xf_lossless are held constant over the transform block. A lossless block
has xf_size 0 and both ADST bits 0.

=============== ===== ============================================
Signal          Width Meaning
=============== ===== ============================================
xf_valid        1     beat valid
xf_ready        1     beat taken by the engine
xf_data         128   eight coefficients, coefficient 0 in bits 15:0
xf_first        1     first beat of a transform block
xf_last         1     last beat of a transform block
xf_size         2     0 4x4, 1 8x8, 2 16x16, 3 32x32
xf_row_adst     1     rows use ADST (horizontal transform)
xf_col_adst     1     columns use ADST (vertical transform)
xf_lossless     1     4x4 block of a lossless frame, inverse WHT both ways
=============== ===== ============================================

3.2 Residual beats to the adder
-------------------------------

One beat of four residuals of one column, in the pixel order of the
interface document (section 5.2). Residuals are saturated to -256 to 255,
which leaves every clipped sum unchanged.

=============== ===== ============================================
Signal          Width Meaning
=============== ===== ============================================
rs_valid        1     beat valid
rs_ready        1     beat taken by the adder
rs_data         36    four 9-bit residuals, top one in bits 8:0
rs_last         1     last beat of a transform block
=============== ===== ============================================

3.3 Transform block tokens to the predictor and adder
-----------------------------------------------------

One token for every present transform block, in decode order, for intra and
inter blocks alike. In a lossless frame every token has tk_size 0, chroma
included.

=============== ===== ============================================================
Signal          Width Meaning
=============== ===== ============================================================
tk_valid        1     token valid
tk_ready        1     token taken
tk_plane        2     0 luma, 1 U, 2 V
tk_size         2     0 4x4, 1 8x8, 2 16x16, 3 32x32
tk_x            12    left column of the transform block in its plane
tk_y            12    top row of the transform block in its plane
tk_x_max        12    last column of the plane's decoded area
tk_y_max        12    last row of the plane's decoded area
tk_inter        1     prediction from the inter stream
tk_residual     1     residual beats follow from the engine
tk_mode         4     intra mode
tk_have_above   1     above edge available
tk_have_left    1     left edge available (tile rule)
tk_have_right   1     4x4 block with real above-right pixels
tk_frame        4     frame number, for the inter buffer
tk_new_frame    1     first token after a frame-start command
=============== ===== ============================================================

3.4 Inter beats to the adder
----------------------------

=============== ===== ============================================
Signal          Width Meaning
=============== ===== ============================================
ib_valid        1     beat valid, frame alignment done
ib_ready        1     beat taken by the adder
ib_data         32    four predicted pixels, top one in bits 7:0
ib_fill         1     head beat of a later frame: predict 128, beat kept
ib_frame        4     frame number that the adder needs (input)
ib_new_frame    1     tk_new_frame of the block at the adder, in its first
                      cycle there (input)
=============== ===== ============================================

ib_valid is also high while ib_fill is, and ib_data is then not used. The
sequencer and the buffer also exchange the signals of the following table
for the frames whose inter beats are never needed (section 8.3).

=================== ===== ========================================================
Signal              Width Meaning
=================== ===== ========================================================
frame_close         1     a frame had an inter block command but put no inter
                          block into the walk, one edge after the next
                          frame-start command
frame_close_number  4     that frame's number
frame_issue         1     the first block of a frame was taken, one edge later
frames_drained      1     a frame-start command was taken after the last block
                          issued, and the walk, the token register and the
                          reconstruction units were empty at the last edge
close_owed          16    numbers closed or waiting in the queue of closes, one
                          edge late (output of the buffer)
=================== ===== ========================================================

3.5 Adder progress
------------------

=============== ===== ============================================================
Signal          Width Meaning
=============== ===== ============================================================
rc_beat         1     one pixel beat passed the adder in this cycle
rc_hold         1     the adder holds a beat in this cycle for room in its
                      output register or for its inter beat
rc_block        1     the last beat of a transform block left the pixel buffer
rc_busy         1     a token, residual or pixel beat is still in the pipeline
=============== ===== ============================================================

4. Pipeline and latency budget
==============================

The two latency bounds of the specification fix the depth of the pipeline,
so stages can move between units but none can be added. The following table
gives the budget of a 4x4 block, in clock edges after the edge at which its
first coefficient beat is accepted, with pix_ready held high and the engine
idle.

=============================================== ======
Step                                            Edge
=============================================== ======
Coefficient beat 0 accepted at the port         0
Coefficient beat 1 accepted                     1
Row pass of rows 0 and 1 done (3 stages)        3
Row pass of rows 2 and 3 done, word assembled   4
Column pass of columns 0 and 1 done (3 stages)  7
Column 0 added and clipped                      8
Column 0 in the pixel output register           9
Column 0 transferred                            10
Column 3 transferred                            13
=============================================== ======

This leaves three edges of margin against the bound of 16. Behind a larger
block, the coefficient buffer holds the 4x4 block's first beat until at most
four earlier pixel beats are left before the adder, so the same budget holds.
A lossless 4x4 block takes the same edges and the same stages, with the
inverse WHT in place of the 4-point DCT and ADST (section 10). Column 0 of
a 4x4 pair reaches rs_data with its residual straight from net8's stage 3.
The engine takes a new 4x4 block no sooner than 6 cycles after the one
before, because the next block's rows may enter the networks only after the
two column pairs of the block before have read the 4x4 tile. Two idle cycles
then separate the columns of consecutive 4x4 blocks at the adder, and the
coefficient buffer counts them in its admission rule (section 8.2).

The second table gives the loop from a reconstructed column leaving the adder
to the dependent block's first predicted column reaching it, against the bound
of 4.

=============================================== ======
Step                                            Stages
=============================================== ======
Edge bypass into the edge buffer                1
Predictor select and filter                     1
Predictor round                                 1
Predicted beat at the adder input               1
=============================================== ======

Four cycles of loop and four beats fit one dependent 4x4 block into 8 cycles.
A non-dependent block's prediction starts when its token arrives, ahead of
its residuals. A 32x32 block occupies the adder for 256 cycles, and a chain of
dependent intra 32x32 blocks, each needing its left neighbour's last column,
adds the 4-cycle loop, so the plan allows 260 cycles a block. The bench
measures 275 for a dependent block and 270 for one that reads nothing of
the block before (section 18.3), because the predictor loads the eight left
quads one a cycle after the previous block's last issue (R19, open).

The bench figures that measure these bounds are defined in section 18.3.

5. Memories
===========

The block holds four single-port SRAM macros, each behind a wrapper, as the
following table lists. None has a write mask, and every read is registered.

===================== ================= ========= ===========================
Instance              Macro             Words x   Contents
                                        bits
===================== ================= ========= ===========================
u_transpose_ram0      fakeram7_64x256   64 x 256  transpose, ping
u_transpose_ram1      fakeram7_64x256   64 x 256  transpose, pong
u_line_ram_luma       fakeram_256x128   256 x 128 above line, luma
u_line_ram_chroma     fakeram_256x128   256 x 128 above line, U then V
===================== ================= ========= ===========================

A transpose word holds a 4x4 tile of 16-bit intermediates, so a 32x32 block
takes all 64 words of one SRAM and a 16x16 block takes 16. A line word holds
16 pixels, so the luma line of 4,096 pixels takes 256 words, and the U and V
lines of 2,048 pixels take 128 words each.

The kit ships no behavioural model of fakeram7_64x256, and its model of
fakeram_256x128 ORs a write into the old word. The project's own models of
both macros, in tb/macros/, write the whole word. The macros' Liberty is a
typical view only, so paths to and from them carry a 10% derate and every
timing figure that rests on them is an estimate. Every SRAM input needs 50 ps
of hold at every corner, which is more than a launching flip-flop gives at
FF, so the 804 SRAM inputs are expected to take one or two hold buffers each.

6. Clocks and resets
====================

Each reset pin goes through a three-stage synchronizer on its own clock. The
stages are used as the following table lists.

========== ============ ================================================
Stage      Register     Drives
========== ============ ================================================
1          sync_meta    stage 2 only
2          sync_port    rst_port: coef_ready, inter_ready, pix_valid,
                        cfg_ack
3          sync_logic   rst: every other register of the domain
========== ============ ================================================

With the edges of the interface document (section 6), the port registers are
low from R3, the logic is in its reset state from R4, the logic leaves reset
at S3 and the first transfer takes place at S4. The level synchronizers
between the domains (section 9.2) and the CORE_RESET register have no reset.
Each carries a level that the other domain holds, or the rst_n pin, which a
reset of its own domain does not change, so it shows that level through
either reset, two edges of its own clock after the level changes. At S3
coef_ready and inter_ready therefore take CTRL.ENABLE as the register file
holds it, and after power-up the register file must have taken its reset
(its R4) at least two clk edges before the core's S3. The entry registers of
both stream buffers (P and S) load through ipr_icg clock gates, four in all,
with the test enable on scan_en.

7. Sequencer
============

ipr_seq takes command beats from the coefficient buffer, keeps the frame,
tile and superblock state, and walks the transform blocks of each accepted
block command. For every present transform block it issues one token on
tk_* and announces it to the coefficient buffer on tag_push, with its size
and transform type. The buffer queues a tag for every token of a block with
coefficients and counts the tokens of a skip block for the 4x4 admission
(section 8.2). Tokens never wait for coefficient beats. The token register
is the only copy of the fields that leaves the sequencer.

7.1 Superblock walk
-------------------

The position of a block is found with a 64-bit coverage map of the current
superblock, one bit per 8x8 in Z order (bit 0 is the top-left 8x8, bit 1 the
one to its right, bit 2 the one below it). When a superblock is entered, the
positions outside the frame are set. A block command takes the first clear
bit, given by a two-level priority encoder whose result is registered, and
sets the bits that the block covers. When every bit is set, the next
superblock of the tile in raster order is entered, and after the last one
the tile is closed. The Z-order bits that a block spans are listed in the
following table, where bit k of the mask is free (takes both values).

============================== ===================== ================
Block sizes                    Shape                 Free index bits
============================== ===================== ================
4x4, 4x8, 8x4, 8x8             one 8x8               none
8x16, 16x32, 32x64             two squares, stacked  1; 0, 1, 3; 0..3, 5
16x8, 32x16, 64x32             two squares, side by  0; 0..2; 0..4
                               side
16x16, 32x32, 64x64            square                0..1; 0..3; 0..5
============================== ===================== ================

The spans assume that a block starts at a position aligned to its own size,
which the partition tree always gives.

7.2 Transform blocks
--------------------

Transform blocks are walked plane by plane (luma, U, V) in raster order
within the plane block, one token a cycle. The plane block of a block
smaller than 8x8 is its 8x8 area (4x4 in chroma). A transform block is
present when its top-left pixel is inside the decoded area of its plane
(interface document, section 2.1). Because the decoded area and the block
are both rectangles that start at or before the first transform block, the
walk moves to the next row or the next plane as soon as the next position
falls outside either of them, and never spends a cycle on an absent
transform block.

Each token takes the fields listed in the following table.

=============== ==============================================================
Field           Value
=============== ==============================================================
tk_size         luma: tx_size of the command, 0 in a lossless frame.
                Chroma: 0 for blocks smaller than 8x8 and in a lossless
                frame, otherwise the smaller of tx_size and the log2 of
                the shorter side of the block in 8x8 units
tk_mode         luma: y_mode, or for a block smaller than 8x8 the sub_mode
                nibble of the 4x4 at its position in the 8x8 area. Chroma:
                uv_mode. 0 for inter blocks and for modes over 9
tk_have_above   y is not 0
tk_have_left    x is not the left edge of the tile in the plane (64 or 32
                times sb_col_start)
tk_have_right   tk_size is 0 and x + 4 is inside the plane block
tk_x_max        8 * mi_cols - 1 for luma, 4 * mi_cols - 1 for chroma
tk_y_max        8 * mi_rows - 1 for luma, 4 * mi_rows - 1 for chroma
tk_new_frame    1 on the first token of the first block command that the walk
                takes after a frame-start command, taken or rejected
=============== ==============================================================

tk_have_right is 1 on the top row of the block too, where the above-right
pixels belong to the block above.

The tag carries the transform type of the coefficient beats. Luma transform
blocks of intra blocks smaller than 32x32 take their type from tk_mode by
the table of the interface document, section 2.2. Every other transform
block uses DCT in both directions. In a lossless frame the tag marks every
block lossless, with both ADST bits 0. The sequencer holds the frame's
lossless bit from its frame-start command, and the tx_size check of the
block command is skipped in such a frame.

7.3 Command timing
------------------

Let edge h be the edge at which the sequencer takes a command from the head
of the coefficient buffer. The events that follow are listed in the
following table. The walk waits for tk_ready and, for a block with
coefficients, for a free entry in the four-entry tag queue.

====================================== =====================================
Event                                  Edge
====================================== =====================================
Block command taken                    h
Walk sets its row and plane flags      h + 1 (no token)
First token and first tag              h + 2
Token n (counted from 0)               h + 2 + n at the earliest
Next command taken, block of n tokens  h + n + 2 at the earliest
Next command taken after a tile start  h + 2 at the earliest
Next command taken after frame start   h + 1 at the earliest
====================================== =====================================

Entering the next superblock takes two cycles after the block that completes
the current one, which the walk of that block always covers. A frame-start
command that would close a number the inter buffer still owes waits at the
head until that number is released (section 8.3).

7.4 Errors and counters
-----------------------

The decode follows section 3 of the interface document. The sequencer keeps
one of four drop states, which the following table lists. After rst_n the
state is FRAME.

======= ===================================== ================================
State   Entered by                            Left by
======= ===================================== ================================
NONE    a good frame start, tile start or     a rejected command
        block command
BLOCK   a rejected block command or an        any command
        unknown opcode (COMMAND)
TILE    a rejected tile start (COMMAND)       a frame start or a good tile
                                              start
FRAME   rst_n, a rejected frame start         a good frame start
        (FRAME_SIZE)
======= ===================================== ================================

In the TILE and FRAME states every command of another kind is dropped
without an error, and in every state but NONE coefficient beats are dropped
without an error. A coefficient beat in state NONE with no coefficient beat
due sets BEAT_COUNT.

An ERROR bit is set at the edge at which the beat that causes it leaves the
head of the coefficient buffer, and the bits are held at zero while the
synchronized ERROR_CLEAR is 1. INTER_FRAME is set instead at each edge at
which a filled inter beat (section 8.3) enters the adder's output register,
where ib_fill and ib_ready are both high. FRAME_COUNT counts good frame starts and
BLOCK_COUNT counts rc_block pulses, two edges after the event, with a
byte-wise carry. STATUS.BUSY is 1 while the coefficient buffer holds a beat
or a tag, the walk is active, a token is waiting, or rc_busy is 1.

8. Stream buffers
=================

8.1 Coefficient buffer
----------------------

ipr_coef_buf holds two 129-bit entries, P at the pins and S behind it. P
loads the pins at every edge at which coef_ready is high, through a clock
gate, and its content moves to S when it has not left. The head of the
buffer is S when S is valid and P otherwise, and it goes straight to
xf_data, so a coefficient beat accepted at edge e is on xf_* in the cycle
after e whenever the buffer was empty. The head's selects are registered a
cycle ahead, from the next values of the entries' valid and command bits,
into copies of 32 data bits each (20 for cmd_data), so that each xf_data
bit is one and-or of an S and a P bit, and both of its selects are low
for a command at the head, which gives the zero beat. In run r10 the
select from s_valid started 413 of the 2,557 failing setup paths at SS,
and in run r11 the worst path ran from p_cmd through it into net8's first
stage. coef_ready is a flip-flop. Its next
value is chosen from three values computed from registered state by
coef_valid and coef_cmd, as the following table lists.

=========== ========= =========== ============================================
coef_valid  coef_cmd  coef_ready  Next coef_ready
=========== ========= =========== ============================================
0           x         x           room, and the next beat may be admitted
1           1         1           0 (the command is accepted)
1           1         0           room for one beat after this edge
1           0         1           buffer empty after this edge, and the beat
                                  after the accepted one may be admitted
1           0         0           room, and the waiting beat may be admitted
=========== ========= =========== ============================================

A beat may be admitted unless it is the first coefficient beat of a 4x4
transform block that is held. Every block command of a lossless frame
starts with a 4x4 transform block. Where the next beat could be such a beat but
its tag is not yet known, or a command is waiting in the buffer, coef_ready
stays low. During the last cycle of a reset (edge S3) coef_ready takes
CTRL.ENABLE, so the first transfer can take place at S4.

xf_ready comes late, from the engine's acceptance of the head beat. The
engine forms the acceptance of a first beat for each of the four sizes
and that of a later beat for the held size, and xf_first and xf_size select
last. The buffer forms the entries' next state and its take copies for
both values of xf_ready, which picks between them.

The head of the buffer is routed as the following table lists.

=================== ============= ===============================================
Head                Tag queue     Action
=================== ============= ===============================================
coefficient beat    tag           beat to xf_*, tagged first, last, size, type
coefficient beat    empty, walk   wait for the tag
                    busy
coefficient beat    empty, walk   dropped, BEAT_COUNT unless in a drop state
                    idle
command             tag           zero beat to xf_* for the tag, BEAT_COUNT
command             empty, walk   wait
                    busy
command             empty, walk   handed to the sequencer
                    idle
=================== ============= ===============================================

8.2 4x4 admission
-----------------

The first coefficient beat of a 4x4 transform block is admitted only when
the block's last pixel beat can leave within 16 cycles (interface document,
section 3.4). With pix_ready high, the last pixel beat is transferred 5
edges after column 0 of the block reaches the adder, and column 0 reaches
the adder 8 edges after the first coefficient beat is accepted when nothing
is ahead of it. A 4x4 block accepted at edge t therefore meets the bound
when E(t) + L <= 11. E(t) is the number of cycles from edge t until every
earlier transform block has left the adder (its last beat has passed). L is
the predictor's loop of 4 cycles for an intra block, because every intra
block is taken as dependent on the block before it. For an inter block L is
the 2 idle cycles that the engine leaves between two 4x4 blocks (section 4).

The buffer keeps an estimate of E in two 12-bit registers. The countdown
gives the cycles until every counted block has left the adder, from the
fixed latencies of the engine and the predictor and from the cycles in which
the adder is held. The adder is held (rc_hold) when its current block has
its predicted beat or needs an inter beat, has its residual beat and its
merge base, and still does not fire, because the adder output register is
full or the inter beat is missing. The outstanding count holds the pixel
beats of the counted blocks that have not passed the adder. The estimate is
the larger of the two. A block is counted at the edge after one of the
following events:

* its last coefficient beat is accepted at the pins,
* the zero beat that stands in for its missing last beat leaves the head,
* its token is issued, for a block without coefficients.

At that edge the outstanding count grows by the block's N pixel beats, and
the countdown takes the larger of S + N - 1 and the estimate plus
L + N - 1, with S and L as the following table gives. In every other cycle
the countdown falls by one, down to zero, except in a cycle in which the
adder is held. rc_hold is registered, so a hold reaches the countdown one
edge late, and the registered hold is added to the countdown wherever the
countdown is read. A beat is taken off the outstanding count one edge
after it has passed the adder.

=========================================== ============== ==============
Counted block                               S              L
=========================================== ============== ==============
4x4 with coefficients                       7              4 intra, 2 inter
8x8, 16x16, 32x32 with coefficients         10             8, 11, 19 intra,
                                                           0 inter
Intra 4x4, 8x8, 16x16, 32x32 token without  8, 12, 15, 23  4, 8, 11, 19
coefficients
Inter token without coefficients            3              0
=========================================== ============== ==============

S counts from the event to the block's first beat at the adder with nothing
ahead, and L from the block before it leaving the adder. For blocks with
coefficients S is the engine's (column 0 at the adder 7 cycles after the
last beat of a 4x4 block, 10 cycles after the last beat of a larger block),
and the engine must then deliver a block's residuals at one a cycle. The L
of an inter 4x4 block with coefficients is the engine's too, and it is
counted even where the block before had no coefficients. The intra figures
of the larger sizes include the left column load and the DC sums. Every
figure must be at least the one of the unit it describes, and the unit
testbench checks after every edge of its phases without stalls that the
estimate covers the time until the counted blocks have left the adder.
Counted blocks all have their tokens in the token register, the predictor or
the adder, at most five of them, so neither register exceeds 1,400.

The countdown stays an upper bound of E through stalls. Without a hold,
each counted block passes the adder within the table's figures. Every other
wait in the pipeline either runs a fixed number of cycles from an event
(the engine's passes, the predictor's loads, the line SRAM's one-cycle read
wait) or waits on the adder's progress (the engine's output buffer, the
predictor's start rules, the adder input queue), so a cycle in which the
adder is held delays every later step by at most that one cycle, and the
countdown stands still in it. A count of outstanding beats alone does not
bound E after a stall, since a dependent intra 4x4 block takes 8 cycles for
its 4 beats.

coef_ready is a flip-flop, so the choice for edge t is made in the cycle
before edge t - 1, from the estimate after edge t - 2, which holds every
hold up to edge t - 2. The conditions of the interface document (section
3.4) cover the edges from t on, so the adder can still be held at edges
t - 1 and t, by pix_ready low at edge t - 1 or earlier or by an inter beat
missing up to edge t. From edge t on it is not held: with pix_ready high
at edge t the skid register of the pixel buffer is empty after it, and an
inter beat that is due is then in the inter buffer. Two cycles pass and at
most two holds fall between the choice and edge t, so E(t) is at most the
estimate, and the first beat of a 4x4 block may be admitted when the
estimate is at most 9 for an inter block and at most 7 for an intra block.
No choice to admit is made in a cycle in which a block is being counted,
so a 4x4 first beat is accepted at least three edges after the last beat
of a block with coefficients. Behind a larger block, whose residuals the
engine does not pass at one a cycle, the first beat is held until the
outstanding count is zero.

From an idle pipeline, the next dependent 4x4 intra block is accepted 7
edges after the first, and each later block of the chain 8 edges after the
one before, so a chain completes one block every 8 cycles, with the last
pixel beat of each block 14 edges after its first coefficient beat. The
admission is not what sets this rate: with E(t) + L at most 9, column 0 of
the block could reach the adder 8 edges after t, and the loop of 4 cycles
sets it at 9. In a chain of inter 4x4 blocks the second block is accepted 5
edges after the first, and the chain settles at the engine's rate of one
block every 6 cycles, with the last pixel beat of each block 14 edges after
its first coefficient beat. These figures are from a simulation of one
64x64 block of 4x4 transform blocks with pix_ready high.
The first 4x4 transform block of a block command is admitted once its tag
is in the queue, so its first beat is accepted at edge h + 4 at the
earliest.

8.3 Inter buffer
----------------

ipr_inter_buf holds two 37-bit entries (inter_first, inter_frame,
inter_data) in the same arrangement. inter_valid is registered before any
logic, so inter_ready assumes that a beat arrives whenever it is high and
falls when two entries would be held. A first beat (inter_first high)
belongs to the frame inter_frame names, and every other beat to the frame
of the frame tag, which is the frame of the last first beat that left the
head.

The rules for the head beat are given in the following table, in their
order. A beat that is offered is popped when the adder takes it.

=============================================================== ===================================
Head beat                                                       Action
=============================================================== ===================================
not a first beat, tag not live                                  dropped at once
first beat of a closed number                                   dropped at once
of frame ib_frame                                               offered on ib_*
1 to 8 frames behind ib_frame                                   dropped when ib_ready is high
9 to 15 frames behind ib_frame                                  kept, ib_fill and ib_valid raised
=============================================================== ===================================

The tag is live from the edge at which its first beat is taken until the
first block of the next frame reaches the adder. It is not live after rst_n
and when its first beat was dropped, so the rest of a frame is dropped with
a first beat that is not taken, and the beats that a frame has not consumed
are dropped once the adder has moved on, however many frames later the next
inter beat is needed.

The buffer learns of a new frame from the blocks themselves. The first
token after a frame-start command carries tk_new_frame, which reaches the
buffer as ib_new_frame in that block's first cycle at the adder, so a frame
change is seen whatever the two frame numbers are.

A closed number marks a frame whose beats are never needed, so that its
first beat, whenever it reaches the head, is dropped with the rest of its
frame. Such a frame had an inter block command, taken or dropped, but put
no inter block into the walk: a rejected frame, a frame whose inter blocks
were all rejected or given up, and a frame with no block command at all.
The sequencer reports it on frame_close at the next frame-start command.
A block's position is always inside the frame, so every inter block in the
walk has a present transform block, and a frame with an inter block in the
walk always asks for and takes its own first beat.

A number may be closed only once the adder has passed every frame before
the closed one, because until then an earlier frame of the same number may
still take its first beat. The sequencer can run any number of frames ahead
of the adder, so its closes wait in the buffer. Those that arrive between
two frame_issue pulses are gathered into one 16-bit entry of a queue, which
takes one entry at each frame_issue and gives one up at each ib_new_frame,
so that each entry is applied when the adder reaches the first frame with
blocks after the closed frames. The first block of a frame lies at the
origin of a tile inside the frame, so it always has a token, and the two
counts stay in step. Only one block is in the walk at a time, and every
block has at least three transform blocks (luma, U and V), while the token
register and the predictor and adder queues hold at most four transform
blocks behind the one at the adder. At most two frames with blocks
therefore lie between the walk and the adder, so only the first two of the
queue's 8 entries are ever used. In a cycle that closes a number at
ib_new_frame nothing is offered, since a closed frame's first beat may be
at the head.

The waiting entry is also applied without a later frame. When the queue is
empty and frames_drained is high, the frame at the adder is over and no
block is left in the pipeline, so the entry applies at once, and the frame
tag stops being live, since no block is left to take a beat of its frame.

Each number stands for one closed frame at a time. close_owed flags every
number that is closed or waiting in an entry, and the sequencer holds a
frame-start command whose close would fall on a flagged number at the head
of the coefficient buffer (cmd_ready low) until the flag falls. Two frames
of one number lie 16 frame-start commands apart, so a flag that lags by a
few edges is safe. The hold always ends without a later command: an entry
in the queue applies when its frame's first block reaches the adder, the
entry still being gathered applies once the pipeline has drained, and a
closed frame's first beat then reaches the head and is dropped, since no
beat ahead of it can wait for a block. A hold therefore waits only for the
pipeline to drain and for motion compensation to send the closed frame's
first beat.

A number opens again when a first beat of that number leaves the head, and
a first beat that is taken also opens the 8 numbers behind it, since no
beat of an earlier frame can follow it in the stream. The second rule keeps
a frame whose inter_first beat never came from closing its number for good.
A closed number belongs to a frame before the one whose first beat is next
taken, so the second rule never opens the number of a later frame.
Because a closed number is dropped at any distance from ib_frame, the beats
of a frame that the core leaves unused are dropped however many frames
without a block follow it.

Any other beat of an earlier frame is dropped only while the adder asks
for a beat, so that a stale ib_frame while the adder asks for nothing
never drops a beat of a coming frame. The adder must therefore raise
ib_ready only when it needs an inter beat of frame ib_frame.

A head beat of a later frame is not popped, and the buffer raises ib_fill
with ib_valid, so the adder predicts that beat from 128 and the later
frame's beat stays at the head. Every further inter beat of the frame is
then filled the same way, until a block of another frame reaches the
adder. The input registers and inter_ready are unchanged by any of these
rules, and a frame whose beats arrive in order loses no cycle to them.
Each entry's frame and the frame tag are compared with ib_frame apart, and
a copy of s_valid picks the head's verdict last, so that neither the
compare nor the data selects' fanout lies ahead of the adder's fire (run
r22 placed that path 145 ps worse than r13). The closed numbers, the frame
change and the hold in a closing cycle come from registers and join the
verdicts of both entries ahead of the pick.

The rules decide right as long as the frame numbers count up by one from
one frame-start command to the next and motion compensation sends each
inter_first beat no earlier than the lead rule of the interface document
allows (section 4.2). They assume the following as well:

* A frame that had an inter block command sends at least one inter beat.
  An inter block command whose transform blocks all lie outside the frame
  sends none (interface document, section 4.1). Its number then stays
  closed until a first beat of one of the 8 frames after it is taken, so
  the next first beat of that number, 16 or more frames later, is dropped,
  and a frame-start command that closes the number again waits for that
  take.
* Motion compensation sends the inter beats of a closed frame F without
  waiting for the core to accept a command after the frame-start command
  of frame F + 17, the first that can be held for F's first beat.

9. Control port and crossings
=============================

ipr_cfg runs on cfg_clk. It takes an access at the first edge at which
cfg_req is high, cfg_ack is low and the register file is out of reset,
writes CTRL or registers cfg_rdata at that edge, and raises cfg_ack. cfg_ack
falls after the first edge at which cfg_req is low. Reads of STATUS, ERROR,
FRAME_COUNT and BLOCK_COUNT return the copy held in ipr_status_xfer.

9.1 Status transfer
-------------------

The status word is 69 bits, {BUSY, ERROR[3:0], FRAME_COUNT, BLOCK_COUNT},
STATUS.ERROR being the OR of ERROR. The configuration side raises a request,
the core side sees it through a synchronizer, loads the word into a holding
register and raises an acknowledge, and the configuration side copies the
holding register after it sees the synchronized acknowledge, then lowers the
request. The next request is raised once the acknowledge is seen low again,
so one exchange takes about six cfg_clk cycles and a read returns a word at
most ten cfg_clk cycles old.

The exchange restarts after either reset. A configuration reset clears the
request and the copy, and the next request waits for the acknowledge to be
low. A core reset clears the acknowledge, and the core side then raises no
acknowledge for 64 clk cycles, so that a copy started before the reset still
finds the holding register unchanged, which has no reset for that reason.
While STATUS.CORE_RESET is 1 the copy is held at zero and no request is
raised. A pulse of rst_n shorter than one cfg_clk period may not show in
STATUS.CORE_RESET.

9.2 Crossings
-------------

Every signal that crosses between the clock domains is listed in the
following table. The first stage of each synchronizer is named sync_meta.
The level synchronizers and the register after u_cfg/u_sync_core_reset
have no reset (section 6).

==================== ========== ========== ==================================
Signal               From       To         Synchronizer
==================== ========== ========== ==================================
rst_n                pin        clk        u_rst_core (three stages)
cfg_rst_n            pin        cfg_clk    u_rst_cfg (three stages)
rst_n                pin        cfg_clk    u_cfg/u_sync_core_reset and one
                                           register (STATUS.CORE_RESET)
CTRL.ENABLE          cfg_clk    clk        u_cfg/u_sync_enable
CTRL.ERROR_CLEAR     cfg_clk    clk        u_cfg/u_sync_error_clear
status request       cfg_clk    clk        u_status_xfer/u_sync_req
status acknowledge   clk        cfg_clk    u_status_xfer/u_sync_ack
status word          clk        cfg_clk    none, held stable from two
                                           cfg_clk cycles before its capture
==================== ========== ========== ==================================

10. Transform engine
====================

The engine runs both passes of the 2D inverse transform on two butterfly
networks that are shared in time. The 8-point network (ipr_xform_net8)
computes the 4- and 8-point DCT and ADST and the odd half of the 16-point
DCT, and the 16-point network (ipr_xform_net16) computes the 16-point ADST
and the odd half of the 32-point DCT, with the even halves taken from the
smaller transforms. Each network takes one vector a cycle, a row of the row
pass or a column of the column pass, as a sequence of slots that a planner
issues up to two cycles ahead. A 4x4 coefficient beat holds two rows, and the
two rows go to the two networks in the same cycle.

Every rotation is a carry-save tree of the canonical signed digits of its
constants (ipr_xform_rot), with the constant set chosen per slot. The tree
is split over two stages, with the rounding carries in the second, and the
final add, Round2 and butterfly follow in the next. The first rotations
(stage 1) keep six rows in their register. The later rotations (stages 4, 7
and 10) compress to a carry-save pair ahead of theirs, so that stages 5, 8
and 11 start with the rounding carries.
Gathered vectors are registered ahead of the networks (s0). Control that
steers many gates is held in register copies of a few dozen loads each: the
source and tile half of a gather by group of rows, its pattern by byte of
each lane, the constant select of each stage 1 rotation unit, loaded a cycle
ahead, and the mode of each lane in two copies (operand rows 0 and 1 with
the correction, rows 2 and 3). The pair sum controls of stages 2, 5 and 8
are decoded a stage ahead, into two copies for each product (bits 0 to 6
with the rounding constant, bits 7 to 13), because they start the pair
sums' adds. The stage registers carry the prefixes s0 to s11 in their
names, and the per-stage slack table below groups the engine's registers by
the stage that each ends.

Coefficient beats enter a two-row input buffer and a four-entry block queue,
which holds a block from its first coefficient beat until its last residual
column has left. Row results are assembled into 4x4 tiles of 16-bit
intermediates and written as whole words to a page of one transpose SRAM, a
block taking only the words its size needs, so the U and V blocks of a
superblock share one SRAM while the other is read. The column pass reads the
words back through a registered read and a column buffer, and the column
results leave through a four-entry output buffer as residual beats, saturated
to -256 to 255, in the pixel order.

The measured behaviour is given in the following table, from the top-level
bench.

============================================ ==================================
Property                                     Value
============================================ ==================================
Back-to-back inter 32x32 blocks              256 cycles a block
4x4 block, first beat to last pixel          at most 16 cycles over the bench
Interval of consecutive 4x4 blocks           6 cycles at least
Cells at RTL freeze (run r04)                133,356, of which 16,840 transpose
============================================ ==================================

The selectable constant sets make each rotation a small general multiplier,
which is the main cause of the engine's size (open). A 4x4 beat enters stage
1 of both networks in the cycle it is taken. Its constant sets come from
registers alone: the select copies hold a 4x4 code for it, and the row type
that the coefficient buffer holds over the block (xf_row_adst) picks the set.
A 4x4 column pair from the tile takes the same code, and its column type,
registered with the column decision in one copy for each rotation unit,
picks the set. In run r04 the mode was decoded from the coefficient buffer's
beat count in that cycle and broadcast to every lane, the worst path of the
design.

The 4-point ADST scales x0 - x2 + x3, wrapped to 16 bits, by 13377. No
carry-propagate add of that sum comes ahead of stage 1: the rows of the
three inputs' products join one tree, and a carry-save copy of the sum is
registered beside them. Stage 2 adds the sum from that copy and puts the
wrap back in the free row 2 of output lane 4, as 12028 for a sum above 32767
and 53508 for one below -32768, since taking 65536 off the sum takes exactly
53508 off the rounded product.

A lossless 4x4 block (xf_lossless) runs as net8 mode N8_WHT4 through the
three stages of the 4x4 path. Stage 1 registers the four inputs, shifted by
2 in the row pass and not in the column pass, and the carry-save pair of
t0 + t1 - t2 + t3. Stage 2 forms e and the terms of the four outputs as
further choices of the lane select of lanes 2 to 5, and stage 3 gives the
outputs. Lossless columns get no rounding bias, and their output buffer
entries are saturated with a shift of 0.

The 4x4 residual path is cut so that its last cycle holds one add. Stage 2
of net8's 4x4 lanes folds three of their four operand rows into a
carry-save pair, with the +8 of Round2 already among the operands, and
stage 3 decides the saturation from that pair and the adder's carries
beside the carry-propagate add, for both values of the carry into the
field's lowest bit, which picks the result last. The first column of a
4x4 pair takes this result into rs_data through one select. Before this,
the path from net8's stage 2 into rs_data was the worst of the design after
routing (-60.2 ps at SS, run r20).

The transpose holds its own tile-select and write-word load registers, one
copy for each 64-bit tile row, loaded from group-done a cycle ahead. In
run r20 the engine's drain start drove the select of all 256 write-word
bits 110 um from its register, and its buffer tree held every slew miss of
the design.

The per-stage slack table groups every datapath register of the engine by
the stage that it ends, as the following table gives. Registers named for
a stage (s1\_, or l8\_ where synthesis named them after the stage's logic)
end that stage. The staging, the output buffer and rs_data end more than
one stage, and synthesis renames some network registers after a port
(even16, out_tag) or leaves them anonymous, so each of these takes the stage
after that of the register that starts its worst path. The engine's other
registers (the planner and its copies, the block queue, the buffers' state
and the transpose's drain, fill and SRAM port registers) are control, and
a register that matches neither fails the table.

============ ===================================== ===========================================
Row          Registers                             Stage ended
============ ===================================== ===========================================
intake       ib_value, pl_beat                     coefficient beats held for the gathers
s0 to s11    s0\_ to s11\_ and l2\_ to l11\_ of    stage of the name
             both networks, and the engine's s0\_
s3           u_transpose/quad_tile                 4x4 row results, stage 3 of the 4x4 path
s9, s12      u_transpose/stg_value                 net8's stage 9 or net16's stage 12, by
                                                   the worst path
s3, s9, s12  fifo_value                            the 4x4 stage 3 of either network, net8's
                                                   stage 9 or net16's stage 12, likewise
s3, output   rs_data                               net8's 4x4 stage 3 (the bypass), or else
                                                   the read of the output buffer
write        u_transpose/ram_wdata                 write word from the staging
read         u_transpose/rd_word                   read register after the SRAM
column       u_transpose/rdx_value                 column buffer
============ ===================================== ===========================================

The stages are balanced when the worst setup slacks of every row lie within
141 ps of each other, 15% of the period. ``make stage-slack-final`` times
the routed database with extracted parasitics and writes the table that
follows, here from run r30 (commit f7183a4). The flow's own extraction
gives both corners. Each slack is the worst of the stage's register inputs
over the SS and FF corners. The spread is 574.9 ps, set by the transpose's
column registers (+541.8 ps) against the output into rs_data (-33.1 ps),
and is open. Over s0 to s12 alone it is 203.9 ps.

.. include:: stage_slack.rst

11. Intra predictor
===================

ipr_intra takes every token, intra or inter, in decode order and passes it
on to the adder. For an intra transform block it loads the block's edge into
an edge buffer and predicts 4 pixels of one column a cycle, columns left to
right and each column top to bottom, in two register stages: edge select,
then filter and round. The third register on the way to the adder is the
adder input queue (section 12.1).

11.1 Block start
----------------

Tokens enter a two-entry queue, whose ready output is registered. The values
that follow from a token alone (word addresses, edge clamps, corner store
entries and the SRAM reads it needs) are formed as it enters the queue. The
head of the queue starts, and is passed to the adder, at an edge at which
the following hold:

* the edge buffer is free: the previous intra block has issued its last beat,
* the previous block has no SRAM read, left column load or read landing left,
* at most one earlier block has pixel beats left to enter the adder output
  register.

The third rule means that only the previous block can still be unfinished
when a block starts. An intra block depends on the previous block when that
block holds one of its edge pixels: the same plane and frame, and the
previous block's bottom row is the row above and spans a column from x - 1 to
x + 2n - 1, or its right column is the column to the left and spans a row
from y - 1 to y + n - 1 (n points, block at x, y). A dependent block issues
its first beat only after the previous block's last beat has been bypassed
into the edge buffer. Any other block issues as soon as its edge is loaded,
ahead of its residuals.

11.2 Edge buffer
----------------

The edge buffer holds 65 pixels: 32 above (entries 4 to 7 are the
above-right pixels of a 4x4 block), 32 left and the above-left pixel. Its
sources are listed in the following table.

=========== =================================== ===================================
Entries     Source                              Edge missing
=========== =================================== ===================================
Above       line SRAM word, through the read    127
            register, one or two words a block
Left        left column (section 12.3), one     129
            quad of 4 pixels a cycle
Above-left  corner store (section 11.4)         129 with an above row, else 127
Any         bypass of the adder output          none
=========== =================================== ===================================

SRAM reads go out at the start edge E0, straight from the queue head. A
read at edge r lands in the read register at r + 1 and in the edge buffer at
r + 2. The left quads load at E0 + 1 onwards from the block context, and the
above-left pixel and the substitutions at E0 + 1. A 32x32 block reads two
words, and so does a 4x4 block with above-right pixels that starts at
column 12 of its word. The second word is read only when it starts inside
the decoded area, and every read waits while the read register holds an
unconsumed merge base (section 12.4).

Pixels past the last decoded column or row, and the extended above-right
pixels, are never stored. The select stage clamps every above index to
min(x_max - x, 2n - 1 for a 4x4 block with above-right pixels, else n - 1)
and every left index to min(y_max - y, n - 1), and reads the pixel at the
clamp instead.

11.3 Bypass
-----------

Every beat that enters the adder output register is compared, in the same
cycle, with the edge of the block that will own the edge buffer after that
edge. One edge later its bottom pixel is written to the matching above entry
or to the above-left entry, and all 4 pixels to the matching left quad. A
bypass write wins over a load of the same entry in the same cycle.

The loads and the bypass agree because every source loaded at edge t holds
all beats that entered the adder output register up to edge t - 2: the left
column, the corner store and the merge registers take a beat one edge after
it enters, and the read register takes the beat of edge r - 1 as it lands
at r + 1. The beat of edge t - 1 comes by the bypass at t, and later beats
by the bypass at later edges.

11.4 Corner store
-----------------

The above-left pixel of a block at 4x4 position (c, r) is the bottom-right
pixel of the 4x4 at (c - 1, r - 1), on the same 4x4 diagonal. In Z order
and in raster order within a block, no other 4x4 of that diagonal is
reconstructed between the two, so one pixel per diagonal is enough. The
store is indexed by the diagonal c - r, with r counted within the superblock
row band, modulo 32 for luma and modulo 16 for each chroma plane (64
entries). Entries are written as the following table gives.

======================================== ============================================
Event                                    Entry written
======================================== ============================================
Beat in the adder output register that   its 4x4 diagonal, with its bottom pixel
holds the bottom-right pixel of a 4x4
on its block's bottom row or right
column
Block on the top row of a superblock     diagonal of the 4x4 to its right, with its
row band, with an above row and a        last above pixel, taken from the read
present block to its right               register as its word lands
======================================== ============================================

The first rule also covers the left edge of a superblock, because the left
superblock's right column lies on the same diagonals modulo 32. The second
covers the row above, which belongs to the previous band. The entry at
diagonal 16 of a superblock (8 in chroma) becomes diagonal 0 of the
superblock to its right: its own above-left pixel. An inter block on the top
row reads its word for the second rule alone. In a 16x16 area split into 4x4
blocks, block 6 at (8, 4) takes pixel (7, 3) from diagonal 1, and block 8 at
(0, 8) takes pixel (-1, 7) from diagonal -2.

11.5 Prediction
---------------

The edge line has 97 positions: position 0 is the above-left pixel, k > 0
above pixel k - 1 and k < 0 left pixel -k - 1. Each pixel of a beat (row
i = 4g + u, column j) filters up to three neighbouring positions from its
first tap, as the following table gives. Divisions round down, positions
past a clamp read the clamped pixel, and avg2 and avg3 round as in the VP9
specification.

======== ===================================================== ==================
Mode     First tap                                             Filter
======== ===================================================== ==================
V        j + 1                                                 copy
H        -i - 1                                                copy
TM       -i - 1                                                left + above
                                                               column j - corner,
                                                               clipped
D45      i + j + 1, or i + j + 2 when i + j + 2 >= 2n          avg3, or copy
D63      i / 2 + j + 1                                         avg2 on even rows,
                                                               avg3 on odd rows
D207     -i - j / 2 - 2 (j even), -i - (j - 1) / 2 - 3 (odd)   avg2, avg3
D135     j - i - 1                                             avg3
D117     j - i / 2 (i even), j - i / 2 - 1 (i odd) when        avg2, avg3;
         j >= i / 2, else 2j - i                               avg3
D153     j - 2i - 2 when j > 2i, -1 when j = 2i, else          avg3, avg2; avg2
         j / 2 - i - 1                                         (j even), avg3
======== ===================================================== ==================

The four first taps of a beat lie within 9 positions, so the select stage
takes a 9-pixel window by a logarithmic shifter and picks each pixel's taps
from it by a 3-bit offset. The window base, the offsets and the clamp of
each window position are formed two registered steps ahead of the
selection: first taps from the beat position, then base, offsets and
clamps. The filter and round stage adds the taps, rounds and clips.

DC needs the sum of the clamped above and left edges. A 4x4 block sums its
eight pixels in the select stage. A larger DC block first runs a pre-pass
once its edge is complete: one cycle to register the clamped pixels, one
for each group of four above and four left pixels, and one to add the last
group, so 4, 6 and 10 cycles before the first beat of an 8x8, 16x16 and
32x32 block.

11.6 Cycle figures
------------------

The cycle figures of the predictor with the adder are listed in the
following table, with pix_ready high and residuals ready.

=============================================== ==========================
Figure                                          Cycles
=============================================== ==========================
Beat leaving the adder to the dependent block's 4 (bypass, select,
first beat reaching the adder input queue       filter and round, queue)
Dependent 4x4 blocks                            8 a block
Non-dependent 4x4 intra blocks                  7 a block, 8 at most
First residual beat accepted to the first       2 (adder register, pixel
pixel beat transferred                          output register)
Intra 32x32 block that depends on the previous  265, and 275 in DC
Inter 32x32 blocks back to back                 256
=============================================== ==========================

A dependent 32x32 block takes 5 cycles more than the loop alone gives,
because its left column loads one quad a cycle once the previous block has
issued its last beat.

12. Adder and edge store
========================

ipr_recon adds residuals to predicted or inter beats, clips, and keeps the
edge pixels of every block, intra or inter: the bottom row in the above
line, the right column in the left column, and the bottom-right pixels in
the corner store of the predictor. ipr_pix_buf drives the pixel stream.

12.1 Adder
----------

Blocks passed on by the predictor wait in a two-entry queue, and predicted
beats in a two-entry adder input queue with a registered ready. The adder
fires when its current block has a beat from its source (the input queue
for intra, ib_* for inter), a residual beat if tk_residual, room in the
output register, and, for the first bottom-row beat of a block that reads a
merge base, the base in the read register. rs_ready and ib_ready do not
depend on rs_valid and ib_valid. ib_frame is the frame of the current
block, and of the last block while the queue is empty. Each pixel is the
predicted or inter pixel plus the residual, clipped to 0 to 255, and the
result goes to the adder output register with its position and flags. A
filled inter beat (ib_fill) takes 128 plus the residual, formed beside the
adder and chosen by the last select, so that the inter buffer's frame
compare stays off the adder path.

12.2 Pixel buffer and progress
------------------------------

The adder output register feeds an output register and a skid register.
pix_ready drives the output register's load enable and the skid register's
valid flag directly, the skid data register loads whenever a beat enters
behind a valid output, and the buffer's ready to the adder is the skid
register's empty flag. pix_valid is reset from rst_port and every other
register from rst. The progress signals are listed in the following table.

=========== ==================================================================
Signal      Meaning
=========== ==================================================================
rc_beat     the adder fires in this cycle, so a beat enters the adder output
            register at the next edge
rc_block    registered: a last beat was transferred at the previous edge
rc_busy     a token, predicted beat or pixel beat is held anywhere in the
            predictor, the adder or the pixel buffer
=========== ==================================================================

12.3 Left column
----------------

The left column holds the right column of every block of the current
superblock row band as 32 quads of 4 pixels: luma rows 0 to 63, U and V rows
0 to 31 each. A beat of a block's right column is written to its quad one
edge after it enters the adder output register. Each quad loads through its
own ipr_icg clock gate, and so does each corner store entry, with the test
enable on scan_en.

12.4 Above line
---------------

Word w of u_line_ram_luma holds luma columns 16w to 16w + 15. Words 0 to 127
of u_line_ram_chroma hold U and words 128 to 255 hold V, 16 columns a word.
Each SRAM has one merge register with the address of its word. A bottom-row
beat is merged one edge after it enters the adder output register: into the
merge register when it holds the beat's word, else the merge register is
written to its SRAM and reloaded with the beat's word. The other pixels of
the reloaded word come from the read register for a block of 8x8 or below
that read a merge base, and are zero otherwise, because a 16x16 or 32x32
block writes whole words and a smaller block at the frame's top row that
starts a word is its first writer.

A block of 8x8 or below reads its word as its merge base when it has an
above row or does not start the word. The read register takes the merge
register instead of the SRAM word when the merge register held the word at
the read edge or took it then, and it takes every bottom-row pixel of its
word that is merged after it landed. It is not reloaded until its base has
been used at the block's first bottom-row merge.

No pixel is taken from an SRAM word before the current frame has written
it. A block reads its word only when it has an above row or does not start
the word on the frame's top row, so the block above it or the block that starts the
word comes earlier in the frame, and it reads a second word
only when that word starts inside the decoded area. A read of the word that
the merge register holds does not access the SRAM. Pixels of a word that
the frame has not written yet can still be read as part of the word, and
are never used.

12.5 Line SRAM schedule
-----------------------

Each line SRAM has one access a cycle. The merge register's write takes the
port at the edge at which it moves to another word, and the predictor's read
takes it in any other cycle. A read that meets a write waits one cycle.
Writes of one SRAM are at least 4 cycles apart, since a block has at least 4
beats and moves the merge register at most once per word, so a read never
waits more than one cycle, and the dependent 4x4 chain of section 11.6 does
not lose a cycle to it.

A block's bottom row lands in the merge register one edge after each of its
beats enters the adder output register, and reaches the SRAM word when the
merge register moves on. Moving and writing happen at one edge and the
write takes the port, so no read of the word falls between the two. A later
block's read therefore returns every bottom-row pixel that entered the
adder output register at least two edges before the read lands, from the
SRAM or from the merge register, and the later pixels arrive through the
read register's follow rule and the edge buffer's bypass. No block ever
sees an older pixel than the model does, so the order is invisible at the
ports.

13. Floorplan
=============

The block is an L. Motion compensation holds the north-east notch, 40% of
the width by 50% of the height, and nothing of the block lies in it. The
die is a polygon without the notch, so no row is made there, and a hard
placement blockage and a routing blockage on every layer cover it as well.
The core is the die less 1.08 um on every edge (four rows, twenty sites),
so that the rails along the core edges keep their vias. The outline is given
in the following table, in um.

=============================== ======================================
Item                            Value
=============================== ======================================
Bounding box (die)              236.412 x 280.80
Notch                           x 141.858 to 236.412, y 140.40 to 280.80
L-shaped core area              51,997 um2
Standard cells after synthesis  22,071 um2 (168,581 cells)
Macros                          5,921 um2
Utilization over the L          53.8%
=============================== ======================================

Utilization is standard-cell and macro area over the area of the L-shaped
core, without taps. The sign-off figure counts the core's bounding box
instead and reads lower. ``flow/outline.py`` gives the smallest outline of
the plan's aspect ratio (196 by 165) that holds the synthesized area at 54%
over the L, with the notch edges at 60% of the width and 50% of the height
on the site grid. The transpose channel sets the least width. The
synthesized design is 3.4 times the planned cell area, so the box is
larger than the planned 165 x 196 um.

The outline was fixed at RTL freeze from the synthesis of the retimed
engine (run r04). The box is the smallest of the plan's aspect ratio whose
L holds the 27,992 um2 of cells and macros at no more than 54%. Its
height is 1,040 rows (280.80 um) and its width 236.412 um, the notch
corner lies on the site grid at 60% of the width (141.858 um) and at half
the height (140.40 um), and the L less the 1.08 um core margin on every
edge is 51,997 um2, which gives 53.8%. The next smaller box, two rows
lower, would exceed 54%.

13.1 Macros
-----------

The SRAM pins lie on one vertical M4 edge, so every macro is mirrored and
never rotated (MY puts the pins east). The macros are found by their master
and placed on the M4 track grid (0.048 um in y) flush with the core edges,
as the following table gives. The instance paths end in these names.

================= ================ ====== =================================================
Instance          Lower left (um)  Orient Place
================= ================ ====== =================================================
u_transpose_ram0  1.080, 232.896   MY     north edge of the west arm, against the west edge
u_transpose_ram1  107.528, 232.896 R0     north edge of the west arm, against the notch
u_line_ram_chroma 140.292, 1.104   MY     south edge, facing luma across the predictor
u_line_ram_luma   218.612, 1.104   R0     south-east corner
================= ================ ====== =================================================

The transpose SRAMs face each other across a channel of 73.2 um (at least
32 um), which holds their write and read registers and the hold buffers.
The line SRAMs face each other across the predictor, 61.6 um apart. Every
pin edge has at least 10 um of free channel in front of it. The rows stop
2 um from every macro edge, which is the macros' halo, and the SRAM grid
keeps the same 2 um. In front of each transpose SRAM's pin edge a hard
placement blockage, as tall as the macro, keeps cells 10 um away, so that
the 512 data nets of each macro leave its pins without meeting cell pins.
The detailed router's last markers lay there in runs r21 and r25.

13.2 Pins
---------

Every pin is placed by the project's pin plan, in bit order and on a track,
because the flow's pin placer cannot be held to the notch edges of a
polygon die. The pins are listed by interface in the following table.

======================================================= ============ =================================
Ports                                                   Edge (layer) Span (um)
======================================================= ============ =================================
cfg_rdata, cfg_ack                                      west (M4)    y 2 to 40
cfg_wdata, cfg_addr, cfg_we, cfg_req                    west (M4)    y 40 to 78
cfg_rst_n, cfg_clk                                      west (M4)    y 78 to 80
scan_en, scan_in, scan_out                              west (M4)    y 80 to 94
rst_n                                                   west (M4)    y 138.4
clk                                                     west (M4)    y 140.4, at the junction
coef_valid, coef_cmd, coef_ready, coef_data             west (M4)    y 142.7 to 232.5
inter_valid, inter_first, inter_frame, inter_data[15:0] notch (M4)   y 141.6 to 152.2 on x 141.858
inter_ready, inter_data[31:16]                          notch (M5)   x 143.2 to 153.5 on y 140.40
pix_*                                                   south (M5)   x 161.4 to 214.2
======================================================= ============ =================================

The coefficient pins end below the west transpose SRAM, the inter-sample
pins sit on both notch edges within 15 um of the inner corner, and the
pixel pins lie between the line SRAMs, under the predictor.

13.3 Scan chains
----------------

Every flip-flop is the scan flip-flop SDFH, swapped in after the floorplan.
SDFH has only QN, so each stage inverts the shifted value. Until global
placement, the SE pins hang on two levels of buffers in instance-name order
(184 leaf buffers of up to 128 pins under 12 trunk buffers), which keeps
the placer's routability passes short. The chains are stitched after global
placement in bands of 10 um, west to east and back, as the following table
gives. The stages of a synchronizer stay adjacent in stage order, and no
chain ends on a first stage (sync_meta). The order of each chain is written
to ``scan_chains.txt`` in the reports of the run.

The scan enable tree is then rebuilt from the cells' locations. Each 12 um
tile of SE pins gets a BUFx4f leaf buffer for up to 48 pins, and each
48 um tile of leaves a BUFx8 trunk buffer on the output of the port's
buffer. The SE pins of the clock gates join the same leaves. The resizing
step, which runs with scan_en free, sizes the tree and buffers its root.

===== ========== ========== =========== ====================
Chain Clock      scan_in    scan_out    Flip-flops
===== ========== ========== =========== ====================
0     cfg_clk    scan_in[0] scan_out[0] 112
1-7   clk        scan_in[i] scan_out[i] 3,342 or 3,343
===== ========== ========== =========== ====================

13.4 Clock tree
---------------

clk enters on the west edge at the junction of the two arms, so that the
tree reaches both arms from their common corner, and cfg_clk enters on the
west edge of the south arm beside the control port. The flow's own hooks
build the tree as follows:

- Clock wires are estimated on M5, whose resistance is about a third of
  the platform's default clock wire.
- The tree uses LVT buffers only (BUFx12f, BUFx8 and BUFx4f), so its
  delay tracks one threshold flavour at both corners.
- The four SRAM clock pins are taken off clk before the tree is built. The
  tree builder would otherwise put the macros on a tree of their own,
  balanced apart from the registers that read and write them. Afterwards
  each pin gets a BUFx12f of its own beside the nearest leaf buffer that
  drives flip-flops, fed from that buffer's input. A macro clock pin loads
  25 fF, as much as about forty flip-flops, so it is kept off the leaf
  nets (on a shared leaf in run r10 it took the leaf's clock pins to
  85 ps of slew at TT).
- The SDC is read again with ``clock_tree_built`` set, so that the port
  budgets count from the propagated arrival.
- The port registers behind a clock gate must lie within 5% of the period
  of the mean clock arrival, like every port register. The tree builder
  balances a gated branch only coarsely, and the input gates of the
  coefficient and inter buffers sit near the clock's entry, so their port
  registers come out early. Where the port registers behind a gate lie
  more than 10 ps before the mean on the whole, BUFx2 cells go in ahead of
  the gate's clock pin, one at a time and at most CTS_GATE_DELAY_MAX = 4,
  until they are within 10 ps or their latest one passes half the window.
  Each buffer moves the launch from those registers as late, which the
  setup repairs after the tree and at global route meet.
- Each scan chain keeps its flip-flops and is put in order of falling clock
  arrival at the fast corner. The clock leaves are taken latest first, in
  10 ps steps of arrival, and in band order within a step, and the
  flip-flops of one leaf stay together. A QN to SI link then never
  launches more than one step before it captures, which the bare link's
  clock-to-output delay covers at most links. The new order is written to
  ``scan_chains_reordered.txt``. When a chain gets a new last flip-flop,
  the path to scan_out is moved at the port or at the first cell that
  drives nothing else, so no functional cell changes its driver.
- The two ends of a chain are port registers, while the order above puts
  the latest-clocked leaf at the head and the earliest at the tail (68 ps
  after and 57 ps before the mean at SS in run r10). The head and the tail
  are therefore taken from the lone flip-flops clocked within 5 ps of the
  chain's mean arrival at the fast corner, the one nearest the scan_in pin
  and the one nearest the scan_out pin.
- Each scan port gets a BUFx2 beside its pin, unless its only other
  connection is already a buffer. The flow buffers ports before global
  placement, when the scan ports are still unconnected, so without this
  the chains would meet the ports directly. The port keeps its net, whose
  name the netlist writer gives the port, and the chain moves to a new net
  on the other side of the buffer. A net that carries a port's name but is
  not on that port is renamed, since the writer would join the two.
- The nets are repaired again for slew and capacitance, since the reorder
  joins flip-flops by arrival and not by distance.
- A clock leaf whose estimated sink slew at SS passes 45 ps hands its
  farther half of sinks to a new BUFx8 at their centre. The estimate runs
  below the extracted slew (a leaf of nine sinks over 83 um read 69 ps on
  the estimate at SS and 68 ps extracted at TT in run r09), and the limit
  is 60 ps at TT.
- Setup is then repaired at both corners on the worst tenth of the
  violating endpoints, and hold at both corners with a hold margin of
  15 ps. A margin of 25 ps, which would cover all that routing took in the
  first pass, put 24,384 endpoints under repair (run r09), nearly all SI
  links with 0 to 25 ps of slack, so the last hold misses are left to the
  repair on the routed database.

The clock gates of the stream buffers, the transpose staging and the
corner store sit on the clk tree like flip-flops. Insertion delay and skew
are measured on the routed database by ``scripts/clock_report.tcl``.

13.5 Routing
------------

Signals route on M2 to M7. The global route holds back part of each
layer's tracks for the detailed router, as the following table gives. M2
and M3 are held back more than the platform's 25%, since the first pass
crowded them (43% and 48% of their tracks against at most 22% above) and
its detailed route left most of its markers there.

======== ============
Layer    Held back
======== ============
M2       50%
M3       40%
M4       25%
M5 to M7 15%
======== ============

After the global route, slew and capacitance are repaired on global-route
parasitics with a margin of 30% and 10%, setup on the worst tenth of the
failing endpoints, and hold at both corners with the tree's margin of
15 ps, and the changed nets are routed again incrementally. In run r10,
whose last repair used placement parasitics, extraction found 612 pins over
the slew limit at SS, by up to 14%, and hold misses at 14 endpoints; with a
20% margin (runs r12, r13) 9 pins on one transpose net still missed it by
up to 1.5%. The router's allow-congestion setting is turned on before these
repairs, since the flow's own incremental route just before them clears
it, and without it the first tile over capacity stopped the repairs
(GRT-0232, runs r14, r15 and r17). The repairs leave a few tiles of the
transpose region one to four tracks over capacity, so the whole design is
then routed again with the first route's arguments, which cleared that
overflow in trial r18a. In run r19, with setup repair on, that whole route
left 13 tracks over capacity in four tiles of the transpose channel after
its three rip-up rounds; a probe with 30 rounds cleared them. A fanout
limit of 40 for the slew repair cost 385 ps of setup (trial r18c) and is
not set.

After the setup repair, a register that still ends a setup miss at SS takes
a later clock where the paths that it launches and its own hold allow it
(flow/useful_skew.tcl). Up to three BUFx2 cells of the tree's LVT flavour
go in ahead of its clock pin, one for each 15 ps of the miss, as long as the
paths that it launches keep 20 ps of setup at SS and its input keeps
15 ps of hold at FF, both counted at 15 ps a buffer. Port registers keep
their clock for the port-register skew. The registers of one clock net
that take the same number of buffers share them, placed at their centre
by the resizer's insert_buffer inside an incremental global route, and the
buffers join the dont-touch tree before the whole route below. Cells made
straight in the database left the estimator's record of changed nets
stale, and the hold repair after the whole route then stopped with
EST-0104 (run r36's first global route).
On run r35's global-route database the misses ended in net8's stage-2
operand registers, whose correction bits sum the rounding carries after
the stage's trees, and whose launched paths had 38 ps or more to spare
and hold 41 ps or more. There, in a probe, 29 buffers went in ahead of 25
of the 34 misses, and an incremental global route took the worst setup at
SS from -45.3 to -22.0 ps, where the pixel buffer's port registers behind
pix_ready were then the worst, and the worst hold at FF from +15.0 to
-1.2 ps before the hold repair that follows.

A global route left with overflow still goes on to detailed routing, so
that a pass reaches GDS, and the overflow is judged from its report.
Detailed routing runs its
first iteration only, since each further iteration rips up every net again
and takes over an hour on this die. The markers left are reported by the
run and judged by sign-off.

A repair stage can then run on the routed and filled database
(``ROUTED_REPAIR=1``), with parasitics extracted from its wires. It repairs slew and capacitance, and
hold at both corners with a margin of 10 ps, legalizes the new and resized
cells around the locked rest, removes the wires of the nets on their pins,
and routes those nets again, globally and in detail, before the fill is
placed again. Up to its detailed route, it has been run once on the routed
database of run r09, where it repaired 53 nets for slew and 111
hold endpoints with 216 new or resized cells. The stage runs with the
system's memory allocator: under jemalloc, which the first detailed route
uses to hand memory back between batches, its detailed router stopped on
signal 11 while reading the repaired design, although every wire of that
design decoded in a session of its own. In run r10 the stage repaired 46
nets for slew and 74 hold endpoints, and its detailed router then stopped
in its first iteration on an untouched SI pin with no access point
(DRT-1231); taking off the wires of the nets on every cell within 1 um of a
new cell, or keeping a free site beside each new cell, left the same pin
without access. The routed database still holds the first iteration's
markers, and the pin's access points are taken to be blocked by them. The
stage is therefore off by default, and the finishing stage takes the routed
and filled database as it is, after the repair at global route.

Whether or not that repair runs, the stage that writes the routed database
for finishing then swaps threshold flavours on an extraction of the routed
wires, which needs no new wiring, since the flavours of a cell share
footprint and pins:

- The driver of each net within 10% of the slew limit takes the next
  faster flavour of the same cell, unless hold through it would then fall
  under 10 ps at FF (flow/slew_vt.tcl).
- Each setup endpoint under 5 ps at SS takes faster flavours for the cells
  of its worst path, largest delay first, and each hold endpoint under 5 ps
  at FF slower ones (flow/timing_vt.tcl). The worst path is read again
  after each swap; a swap stays only if it gains at least 0.5 ps and the
  other check keeps 5 ps through that cell, and a slower cell may not take
  its net's slew past 256 ps. At most 12 tries go to an endpoint and 1,500
  to the stage.

Registers, clock gates and the dont-touch clock tree keep their cells in
both. The stage then checks that every buffer and inverter of the clk and
cfg_clk trees is still of the tree's LVT flavour and fails otherwise
(flow/clock_vt.tcl). The tree is built of LVT buffers only (section 13.4),
and every repair holds it dont-touch; before that, the setup repair at
global route of run r19 swapped four buffers at the top of one root branch
to SLVT, which moved that half of the tree about 30 ps earlier and took the
port-register skew at SS from 46.7 to 68.8 ps.

14. Power grid
==============

The grid runs from the standard-cell rails to block pins on M8 and M9.
Signals route on M2 to M7, and M7 carries no supply strap, only the via
landings of the stacks from M5 to M8. The layers are given in the following
table. Offsets are strap centres from the core edge, in um.

===== ========== ===== ===== ====== =====================================
Layer Direction  Width Pitch Offset Role
===== ========== ===== ===== ====== =====================================
M1    horizontal 0.018 0.54  0      rails
M2    horizontal 0.018 0.54  0      rails
M5    vertical   0.12  10.8  0.300  straps, crossing the SRAM supply bars
M6    horizontal 0.288 5.4   0.513  straps
M8    horizontal 1.6   21.6  2.749  top grid and block pins
M9    vertical   1.6   21.6  5.4    top grid and block pins
===== ========== ===== ===== ====== =====================================

Because M6 and M8 both run horizontally, each M8 strap lies in the gap
between two M6 pairs and joins the M5 straps by stacks through M6 and M7.
The cut pitch of those stacks is 0.078 um, which keeps the kit's V6 spacing
of 45 nm, and the M8 to M9 vias use 0.114 um. Each stack has seven rows of
cuts, so that its M6 landing is 0.522 um tall, under M6's width limit of
640 nm. With cuts across the whole M8 strap, the landings stood 1.536 um
tall and broke that rule and V7's enclosure by M7 (run r21). On the
floorplan of the grid with seven rows, the platform's deck finds no
M6.W.2 marker (run r25), and sign-off's deck has not yet run on it. Each SRAM has a grid of its
own, with M5 straps at 5.4 um that cross the macro's M4 supply bars and join
the core grid's M6 and, by stacks at the same cut pitch, the M8 straps above
the macro. Without those stacks, the core grid's own stacks stop at the
macro's halo and the macro's current runs sideways on M6 to its edges: the
static drop of run r09 was 5.39% at transpose SRAM 0 against at most 2.2% at
a standard cell. The grid probe (``make ir-probe``, an estimate on the placed
database with a fixed power map of 93 mW, not a sign-off figure) read 5.29%
on VSS and 4.96% on VDD there with the old grid, and 0.84% and 0.88% with the stacks,
on the placed database of run r09 (commit 7890612). The core grid's M5
straps stand at 10.8 um, twice the platform's pitch, to halve the via
stacks from the M2 rails that the detailed router has to route around. On
the placed database of run r29 the probe read 2.18% on VDD and 1.40% on VSS
with that pitch, against 1.36% with 5.4 um. Every supply pin is connected by global connection after
each step that adds cells. No strap or via lies in the notch, since the grid
follows the L-shaped core.

15. Timing constraints
======================

The constraints are in ``constraints/``, one file for each mode and one for
each clock, interface or group of exceptions. Times are in ps and
capacitances in fF. Every query goes through a procedure that stops the
run when it matches nothing. The modes are given in the following table.

===== ========== ============== ==================================
Mode  clk        cfg_clk        scan_en
===== ========== ============== ==================================
func  943 ps     10,000 ps      0, by case analysis
shift 10,000 ps  10,000 ps      free, timed on clk
===== ========== ============== ==================================

The shift mode covers shift and capture at the tester's rate. scan_en is 1
while the chains shift and 0 for each capture, and its edges are timed to
every SE pin and clock gate test enable. Both tester clocks run at one
period and phase, so scan_en, timed on clk, also reaches chain 0's
registers on cfg_clk as an ordinary path. The crossing bounds of that mode
start at the registers for this reason, while those of func start at the
whole clock.

The flow builds one netlist for both modes. It places with
``constraints/flow.sdc``, which is the func file with scan_en left free at
an input delay of 490 ps, so that the resizing step repairs the enable's
tree at the functional period. After the clock tree it repairs with the func
file, where scan_en is 0, so that hold repair leaves the SE pins alone,
although sign-off times their hold in shift mode. The SI pins' hold checks
do not depend on SE, so the shift paths between chain stages are repaired
in the same pass. Sign-off times each mode with its own file.

Both modes carry 28 ps of setup and 8 ps of hold uncertainty, and 5%
early and late derates on cell and net delays. The SRAM Liberty is a typical
view only, so the macros carry 10% instead, and timing through them is an
estimate. Every input is driven by BUFx2_ASAP7_75t_R and every output
drives 4 fF.

15.1 Port budgets
-----------------

Port delays count from the mean clock arrival at the registers, as the
sign-off tools compute it, so that the budgets keep their meaning once the
clock tree is built. The SDC is read again after the tree with
``clock_tree_built`` set. The budgets, input and output alike, are given in
the following table. Every minimum is 0.

======================================================== ======= =============== ===============
Ports                                                    Clock   func (ps)       shift (ps)
======================================================== ======= =============== ===============
coef_*                                                   clk     490             490
inter_*                                                  clk     360             360
pix_*                                                    clk     425             425
cfg_req, cfg_we, cfg_addr, cfg_wdata, cfg_ack, cfg_rdata cfg_clk 5,000           5,000
scan_in[0], scan_out[0]                                  cfg_clk 5,000           5,000
scan_in[7:1], scan_out[7:1]                              clk     490             5,000
scan_en                                                  clk     held at 0       5,000
rst_n                                                    clk     0, bound of 943 0, bound of 943
cfg_rst_n                                                cfg_clk 0, bound of 943 0, bound of 943
======================================================== ======= =============== ===============

scan_en has no functional budget, since it is held at 0 in func. In shift
it is timed from its budget on clk to every SE pin and clock gate test
enable, the SE pins of chain 0's registers on cfg_clk included, so that no
endpoint is left unconstrained in either mode. On the placed database of
commit 604c29b, before the clock tree and with ideal clocks, the worst of
its 23,674 endpoints had +4,282.6 ps of setup slack at SS and +95.9 ps of
hold slack at FF. It has not yet been timed on a routed layout, where the
clock tree's skew enters its hold. The chains are also timed in func, where
scan_in only reaches an SI pin that is not captured. Chains 1 to 7 take the
budget of the coefficient stream on the same edge, and chain 0 its shift
budget on cfg_clk. The stream and control ports keep their functional
budgets in shift. The resets take an input delay of 0 only to name their
clock, and their bound replaces the period check.

15.2 Exceptions
---------------

Every exception carries its reason in a comment beside it. There is no
false path without -hold, no multicycle path, no minimum delay, no disabled
arc and no clock group. The flow adds no exception of its own: it places
with scan_en free and holds the clock trees dont-touch in its repairs, and
neither reaches sign-off, which reads the two mode files alone. An early
sign-off run on the placed database of commit 604c29b counted nine
exceptions covering 306 endpoints. They are given in the following table,
for both modes unless one is named. The last column gives the check behind
each exception whose paths lie inside one clock, and the structure check
behind each crossing.

======================================= ========================== ============================== ========================================
Exception                               Paths                      Reason                         Support
======================================= ========================== ============================== ========================================
set_case_analysis 0 (func)              scan_en to every SE pin    Functional operation holds     Testbench assertion: every run fails
                                        and clock gate test        scan_en at 0 (interface        at a clk edge with scan_en other than 0.
                                        enable, on clk             document, section 1).          With scan_en driven to 1, all 16 runs
                                                                                                  failed on it. equiv and rtl compare
                                                                                                  with scan_en at 0.
set_max_delay 943 -ignore_clock_latency cfg_clk to clk, from the   CTRL.ENABLE, CTRL.ERROR_CLEAR  Between clocks. Crossings check,
                                        registers alone in shift   and the status request enter   synchroniser scheme, 3 crossings (r21).
                                                                   two-flip-flop synchronizers.
set_false_path -hold                    cfg_clk to clk, likewise   Asynchronous clocks.           As above.
set_max_delay 943 -ignore_clock_latency clk to cfg_clk, from the   The status word is held from   Between clocks. Crossings check,
                                        registers alone in shift   the rise of the acknowledge,   qualified scheme for the word (68
                                                                   which enters a two-flip-flop   crossings) and synchroniser scheme for
                                                                   synchronizer, and is copied    the acknowledge (r21).
                                                                   after it.
set_false_path -hold                    clk to cfg_clk, likewise   Asynchronous clocks.           As above.
set_max_delay 943 -ignore_clock_latency rst_n to u_rst_core (clk)  Asynchronous reset into its    Crossings check, reset scheme: rst_n
                                        and                        synchronizers.                 reaches the first stage of these two
                                        u_cfg/u_sync_core_reset                                   synchronizers and nothing else, 2
                                        (cfg_clk)                                                 crossings (r21). The testbench checks in
                                                                                                  every run that no stream transfer takes
                                                                                                  place from R4 to S3.
set_false_path -hold                    From rst_n                 Asynchronous input.            As above.
set_max_delay 943 -ignore_clock_latency cfg_rst_n to u_rst_cfg     Asynchronous reset into its    Crossings check, reset scheme, 1
                                        (cfg_clk)                  synchronizer.                  crossing (r21). The testbench checks
                                                                                                  that cfg_ack is low from R3 and that a
                                                                                                  request is taken at S4.
set_false_path -hold                    From cfg_rst_n             Asynchronous input.            As above.
======================================= ========================== ============================== ========================================

The assertion covers the testbench only. In the chip, scan_en must be held
at 0 by the test controller whenever the block runs.

16. Cell estimate
=================

The plan estimated 51,500 cells at LANES = 8. The first synthesis of the
full RTL gave 175,243 cells (run r01), and the synthesis of the retimed
engine at RTL freeze gives 168,581 cells and 22,071 um2 of standard cells
(run r04), so the planned size is corrected to the measured one: 150,000
logic cells at LANES = 8, buffers and ties aside, with a ceiling of 300,000
cells, twice the planned size. Run alone with the corrected limits on the
netlist of runs r13 to r20, the size check counts 151,475 logic cells and
passes (runs/r21_full_route.rst). LANES stays at 8, the value nearest the
plan's 50,000 cells. The estimate by unit is
given in the following table.

=========================================== ============ ================ ============
Unit                                        Plan         First synthesis  RTL freeze
=========================================== ============ ================ ============
Transform engine with commutators           26,000       108,222          116,516
Transpose staging and SRAM interface        7,000        31,857           16,840
Intra predictor, edge buffer, corner store  8,000        20,158           20,012
Adder, left column and line SRAM interface  4,500        8,511            8,655
Sequencer, control port and synchronizers   3,500        4,535            4,540
Stream buffers                              1,500        1,960            1,895
Hold buffers at the SRAM inputs             1,000        not yet built    not yet built
Total                                       51,500       175,243          168,458
=========================================== ============ ================ ============

The engine's rotation units select among up to four constant sets, so each
is a small general multiplier, and the 8-point and 16-point networks are
both built in full. The retiming split every rotation tree over two stages
and gave each lane its own copy of the mode registers, which took the
engine from 11,386 to 19,044 flip-flops. The engine is the largest part of the
difference from the plan.

17. Reference model
===================

The reference model in ``model/`` (Python 3.11 and numpy) describes vp9_ipr
at its ports. It takes the coefficient and inter-sample streams beat by beat
and gives the pixel stream and the ERROR register, bit-exact to the inverse
transform and intra prediction processes of the *VP9 Bitstream and Decoding
Process Specification* (sections 8.5.1, 8.7.1 and 8.7.2) and to the command
rules of the interface document. The same model writes the test cases in
``tests/cases``. Its modules are listed in the following table.

=============== ==============================================================
Module          Contents
=============== ==============================================================
transform.py    inverse DCT of 4 to 32 points, ADST of 4 to 16 points and the
                4-point WHT in both directions
intra.py        edge preparation and the ten intra modes
layout.py       frame geometry, superblock walk, transform block list
commands.py     command words and beat packing
encoder.py      frames to coefficient and inter-sample beats
core.py         the block's behaviour at its ports
casefile.py     the ``$readmemh`` files of a test case
selftest.py     hand-derived checks, run as ``python3 -m model.selftest``
=============== ==============================================================

17.1 Transform arithmetic
-------------------------

Rotation products are exact, and each rotation output is Round2 by 14 of
its sum of two products. In the 8- and 16-point ADST the two rotation
products that meet in an add or subtract are summed exactly and only the
sum is rounded. In the 4-point ADST the input sum T[0] - T[2] + T[3] is a
stored value and is wrapped before it is multiplied. Every rounded output,
every add and subtract and every negation is wrapped to 16 bits. The column
pass is followed by Round2 by 4, 5, 6 and 6 for 4, 8, 16 and 32 points.

As a worked case, the 8-point ADST of (5, 0, 0, 2, 0, 0, 0, 0) has the first
sum 5 x 1606 + 2 x 10394 = 28818, and Round2(28818, 14) = 2, where rounding
each product first would give 1. The whole transform gives (2, 4, 1, 1, 4,
7, 6, 3).

A lossless frame takes the inverse WHT of the interface document (section
2.2) for every transform block, with no final rounding. Every sum and
difference is wrapped, but since the network is otherwise modulo 2^16, only
the wrap of a - d ahead of its shift can change an output. For example, the
1-D transform of (32767, 0, -32768, 0) with shift 0 gives (-32768, -1, -1,
32767), and (0, 32767, 32767, -1) without that wrap. The encoder makes the
coefficients of a lossless frame as four times the forward WHT of the
residual (libvpx vp9_fwht4x4 without its own factor of 4), since the
dequantizer step at qindex 0 is 4. In ``python3 -m model.selftest`` the
inverse gives back the residual exactly for 5,003 blocks of -255 to 255.

17.2 Functions for unit checks
------------------------------

The following functions have a fixed interface for the unit testbenches.
Sizes are given in points (4, 8, 16 or 32) and blocks in raster order. The
row pass gives the 16-bit values stored for the transpose, and the column
pass gives its values before the final rounding. ::

    transform.inverse_1d(kind, n, values)            # kind "dct" or "adst"
    transform.inverse_rows(coefs, size, row_adst)
    transform.inverse_columns(rows, size, col_adst)
    transform.inverse_2d(coefs, size, row_adst, col_adst)
    transform.iwht4(values, shift)                   # 1-D inverse WHT
    transform.inverse_wht_2d(coefs)                  # lossless 4x4 residual
    transform.forward_wht_2d(residual)               # coefficients / 4
    intra.edges(plane, x, y, size, have_above, have_left, have_right,
                max_x, max_y)                        # above, left, above_left
    intra.predict(mode, size, above, left, above_left, have_above, have_left)
    encoder.encode(frames)                           # both input streams
    core.run(beats)                                  # pixel beats and ERROR

17.3 Cases the interface document leaves open
---------------------------------------------

The model takes the following choices, and the RTL must make the same ones.

=============================================== ==================================================
Case                                            Model behaviour
=============================================== ==================================================
Coefficient beats after a rejected block        dropped up to the next command, BEAT_COUNT is
command                                         not set
Any command, unknown opcodes included, while    BEAT_COUNT is set and the missing coefficients
coefficient beats are due                       are zero, then the command is decoded
Intra mode check                                y_mode for blocks of 8x8 and larger, the four
                                                sub_mode fields for smaller blocks, uv_mode
                                                always, no check on inter blocks
Above-right pixels of a 4x4 transform block     real whenever the block is not in the right
                                                4x4 column of its prediction block (the 8x8 area
                                                for blocks smaller than 8x8), also on the
                                                block's top row, where they lie in the block
                                                above
Frame of an inter beat                          the beats from an inter_first beat on belong to
                                                the next frame start in stream order, after the
                                                previous inter_first beat's, that carries its
                                                number and is followed by an inter block
                                                command, taken or dropped. A beat of a frame
                                                started before the current one is dropped,
                                                however many frames lie between
=============================================== ==================================================

18. Verification
================

The top-level testbench ``tb/vp9_ipr_tb.sv`` is written from the interface
document alone and checks vp9_ipr at its ports. It plays the two input
streams of the cases in ``tests/cases`` into the block, compares every pixel
beat in order with the model's (data, position, plane and last flag), and
reads the registers over the control port at the end of every case. The
SRAM macros are simulated with the project's models in ``tb/macros``. clk
takes its period from ``+period_ns`` and cfg_clk runs at 10 ns from a start
of 3.7 ns, so the two clocks take every phase against each other.

18.1 Runs
---------

The bench has twelve runs, each selected by its plusargs, as the following
table lists. Unless the table says otherwise, pix_ready is held high and
both sources offer a beat in every cycle.

=================== ================================ ==================================================
Run                 Cases                            Contents
=================== ================================ ==================================================
test=workload       workload, stall_chain            sustained run for power and the figures of
                                                     section 18.3, then 4x4 latency after pixel
                                                     stalls and inter gaps
test=transforms     transforms, lossless             every transform size and type, extreme
                                                     coefficients (R12)
test=intra          intra_modes, intra_modes_32      every mode and size at every kind of edge
test=split          split_4x4, above_right           corner store and above-right rule (R16, R18)
test=tiles          tiles, frame_sizes               four tile columns, frame size changed between
                                                     frames (R17, R10)
test=edges          width4096, height2160            4,096-wide frame, 2160-line frame (R24)
test=latency        back_to_back                     4x4 blocks right after 32x32 and 64x64 blocks
                                                     (R4, R23)
test=errors         frame_reject, beat_count,        every error bit, a rejected frame's inter beats
                    commands, inter_lost,            9 to 15 frames ahead of an inter frame,
                    inter_stale, inter_surplus,      surplus inter beats sent alone 10 and 16
                    inter_unused, inter_idle,        frames after their own, the unused beats of
                    inter_ahead, inter_alias,        a decoded frame 8 to 16 frames ahead of an
                    resets frame 0                   inter frame, the same beats and a rejected
                                                     frame's 9 to 16 frames ahead across frames
                                                     with no block, a rejected frame closed 8 to
                                                     15 frames ahead of the adder, one closed
                                                     between two frames queued behind it, and two
                                                     or three rejected frames of one number in
                                                     one run of frames with no block, then
                                                     injected beats (R8, R15)
test=reset_core     resets                           core reset at both skews and in mid-block (R7,
                                                     R8, R9, R22)
test=reset_cfg      workload, frame 0                configuration reset with traffic, and inside
                                                     a core reset (R7, R9)
test=stalls +seed=7 back_to_back, frame 0;           random gaps on both sources and random
                    inter_unused, inter_idle,        pix_ready stalls (R6), the last beat
                    inter_ahead, inter_alias         held, idle inputs of the coefficient
                                                     stream
test=control        workload, frames 0 and 1         registers, ENABLE, ERROR_CLEAR, counters
                                                     under traffic (R11), core resets with ENABLE
                                                     written 0
=================== ================================ ==================================================

test=stalls plays the first frame of back_to_back with each source leaving
out a beat in 30% of cycles, and with pix_ready low in 30% of cycles, in 0%
or in 90%, chosen for each period of 256 cycles. The seed sets all three
patterns. The last pixel beat is held with pix_ready low until STATUS has
been read, and BUSY must be 1. The frame is then played twice more with the
same coefficient gaps and neither inter gaps nor stalls, first with coef_cmd
and coef_data at zero in the idle cycles and then with a command and random
data there. coef_ready must be the same in every cycle of the two passes.
inter_unused, inter_idle, inter_ahead and inter_alias are played last,
with the gaps and stalls of the first pass, and the registers are read
after each of the last three. The holds of inter_ahead and inter_alias
(vp9_ipr test cases, section 1) apply on top of the inter gaps.

test=workload plays stall_chain after the workload case. In its first frame,
an intra 64x64 block of 4x4 transforms, pix_ready is low for 7 edges once
100 pixel beats have left, then high up to pixel beat 700, and from there
to the end of the frame it is low for 2 to 12 edges every 30 to 60 cycles.
In its second frame the inter stream stops for 40 cycles at beat 200 of an
inter 32x32 block of 4x4 transforms and again two beats before its end,
ahead of an intra 32x32 block of 4x4 transforms.

The cases of a run follow each other without a core reset, so their frame
numbers must go on counting up by one. The bench adds one offset, modulo 16,
to the number of every frame-start command and to inter_frame of every inter
beat of a case, so that the case's first frame takes the number after the
last frame start sent. An injected frame start takes that number and the
case's first frame the next one. The offset does not change the expected
streams, because the model compares frame numbers only with each other,
modulo 16.

The inter source holds the first inter beat of frame g of a case, for g of
8 or more, and every beat after it, until the lead rule of the interface
document allows that beat (section 4.2). The first eight frames of a case
are not held, as in the model, so frame 7 of a case can be sent 8 frames
ahead of the last frame of the case before it. No case has inter beats in
its frame 7.

test=errors holds back the last 4 of the 7 surplus inter beats ahead of
the second and third inter frames of inter_surplus until that frame's
first pixel beat is due, since the block is then waiting for its inter beats. It then waits 64
edges and sends the 4 beats one at a time, 8 edges apart. Each arrives
alone, 10 or 16 frame numbers after its own frame, and must be dropped
(interface section 4.2), so the pixel stream and ERROR stay those of the
model.

The injected beats of test=errors and test=control go in front of a command
beat, where a command is due, so the block drops them and the pixel stream
does not change: a coefficient beat (BEAT_COUNT), opcodes 0, 7, 12 and 15
(COMMAND), and a frame start of width 4,097 ahead of a good one
(FRAME_SIZE). Each error is read back through ERROR and cleared with
ERROR_CLEAR before the next.

18.2 Checks at the ports
------------------------

Every run makes the checks in the following table, in every cycle. Any
failure prints its cycle and cause, then BENCH FAIL, and ends the run.

============================================ ==================================================
Check                                        Rule
============================================ ==================================================
Pixel stream                                 every beat equal to the model's, in order, none
                                             missing, none surplus
Pixel valid                                  pix_valid and the beat held until the transfer
Command flow control                         coef_ready low in the cycle after a command beat
4x4 latency                                  last beat within 16 edges of the first
                                             coefficient beat, for every 4x4 block whose
                                             conditions hold, in every run that maps its
                                             blocks (interface 3.4), and the second beat
                                             taken at the edge after the first whenever it
                                             is offered there
ENABLE                                       coef_ready and inter_ready low while
                                             CTRL.ENABLE is 0
Core reset                                   no stream transfer and coef_ready, inter_ready
                                             and pix_valid low at edges R4 to S3
Configuration reset                          cfg_ack low at cfg_clk edges R4 to S4, and a
                                             request high at S4 acknowledged after S4
Control port handshake                       cfg_ack after the edge that takes the request,
                                             low after the edge that sees cfg_req low, never
                                             without a request, cfg_rdata stable while
                                             cfg_ack is high
Registers at the end of a case               ERROR as the model gives it, STATUS with BUSY 0
                                             and ERROR matching, FRAME_COUNT equal to the
                                             accepted frame starts and BLOCK_COUNT equal to
                                             the last beats seen since the last core reset
Counters read under traffic                  each value equal to the bench's own count at
                                             some cfg_clk edge of the 40 before the read,
                                             never one from before a core reset, never
                                             lower than the previous read, and FRAME_COUNT
                                             covering the frame of the last counted block
Progress                                     a transfer on some stream or the control port at
                                             least every 5,000 cycles, and a time limit of
                                             250 us
Pixel stall                                  pix_valid not low for 1,000 cycles without an
                                             input transfer while pixel beats are due and
                                             neither source is held back
============================================ ==================================================

A 4x4 block with coefficient beats counts for the latency bound when
pix_ready is high at every edge from the edge that accepts its first
coefficient beat to its last pixel beat, its second coefficient beat is
offered at the edge after its first, and at none of those edges is
inter_valid low while the case has inter beats left to send ahead of a
beat that the lead rule holds back. The other blocks are counted and left
out. test=workload, test=latency, test=transforms, test=intra, test=split,
test=tiles, test=edges and test=stalls map their blocks, and each run
prints how many blocks counted and how many were left out.

After a core reset, or at the start of a case, no pixel beat is expected
until the block accepts a frame start. The expected stream then resumes at
the first pixel beat of that frame, as ``frames.hex`` lists it. The bench
takes the frame start as accepted when its transfer completes at S4 or
later with a width and height of 1 to 4,096.

18.3 Figures
------------

The workload run prints the figures in the following table, measured at the
ports with pix_ready high on the workload case, and latency4_cycles over
stall_chain as well. The runs of blocks come from the case's
``figures.hex``, and every entry is first checked against the bench's own
matching of transform blocks to coefficient beats. An intra 32x32 block
depends on the one before when both lie in one plane and its mode reads
edge pixels of that block: left for DC, H, D135, D117, D153, D207 and TM,
above for DC, V, D45, D135, D117, D153, D63 and TM, above-right for D45 and
D63, and above-left for D135, D117, D153 and TM. The run lists every
interval between consecutive intra 32x32 transform blocks with its target. A
figure with no run to measure fails the run.

========================= ====== ===========================================================
Figure                    Goal   Definition
========================= ====== ===========================================================
block32_cycles            256    largest interval between the last beats of consecutive
                                 inter 32x32 blocks of a back-to-back run, the first
                                 interval of each run left out
intra32_cycles            256    largest interval between the last beats of consecutive
                                 intra 32x32 transform blocks, the second not dependent
                                 on the first
intra4_interval_cycles    8      largest interval between the last beats of consecutive
                                 dependent 4x4 intra blocks
latency4_cycles           16     largest interval from the edge that accepts the first
                                 coefficient beat of a 4x4 block to the edge of its last
                                 pixel beat, over every 4x4 block of the workload and
                                 stall_chain cases whose conditions hold (section 18.2)
recon_loop_cycles         4      largest interval from the last beat of a 4x4 intra block
                                 to the first beat of the dependent block after it, minus 1
intra32_chain_cycles      260    largest interval between the last beats of consecutive
                                 intra 32x32 transform blocks, the second dependent on
                                 the first (R19)
adder_busy_pct            --     pixel beats over cycles, in percent, in runs of inter
                                 32x32 blocks with 16x16 chroma (R20)
========================= ====== ===========================================================

test=latency and test=stalls print latency4_cycles for their own cases as
well. The goals of intra32_cycles and intra32_chain_cycles are set in the
sign-off configuration, since the specification's limits give none. Power
is taken from the workload run up to the end of the workload case, which
the run prints as workload_end_ns.

18.4 Resets
-----------

test=reset_core resets the core four times in the resets case, the fourth
on a second pass of the case. Each
stream is held back at a chosen beat until the logic is in reset and then
released, so its next beat is offered during the reset and can transfer at
S4. STATUS is read while rst_n is low (CORE_RESET must be 1), and the
counters are read after the block resumes (no count from before the reset).
The four resets are listed in the following table.

================================== ========================================= ================
Reset                              Streams at the reset                      Output resumes
================================== ========================================= ================
Coefficient stream a frame ahead   frame start of frame N+1 transferred, its first frame N+2
                                   inter beat not sent
Inter stream a frame ahead         frame start of frame N+1 not sent, frame  frame N+1
                                   N+1 without inter blocks, first inter
                                   beat of frame N+2 offered
Mid-block                          coefficient stream inside a block,        frame N+1
                                   inter stream at the end of frame N
Reverse skew (R22)                 first inter beat of frame N+1 transferred frame N+1, with
                                   and lost, its frame start not sent; the   INTER_FRAME
                                   inter stream resumes at its second beat
================================== ========================================= ================

After the reverse skew, the beats of frame N+1 from its first inter block
on are checked for position, plane and pix_last only, since its inter
blocks are predicted from 128 (interface section 4.2), and every beat of
the frames after it is compared with the model. Frame N+1 of the resets
case holds inter blocks only, so the 128 prediction itself is compared in
test=errors on the inter_lost case, whose frame with a lost inter_first
beat starts with intra blocks.

test=reset_cfg writes ENABLE to 0, resets the configuration side with a
read of ID held across the reset (taken at S4, ENABLE back at 1 and the
streams running again), then resets it again with traffic flowing, checks
that both input streams keep transferring while cfg_rst_n is low, and reads
FRAME_COUNT at S4, which must be 0. The pixel stream stays bit-exact
throughout.

test=control ends with CTRL written 0 and two core resets, of 4 and 40 clk
cycles, with both streams idle. coef_ready and inter_ready must stay low
through both and until ENABLE is written 1. test=reset_cfg ends with three
core resets of 60 cfg_clk cycles. In the first two, a configuration reset
of 1 and of 4 cfg_clk edges starts 10 cfg_clk cycles after rst_n falls,
and in the third both resets fall together, with cfg_rst_n low for 4
edges. A read of STATUS is requested after edge R2 of the configuration
reset, is taken at S4 and must return CORE_RESET 1 (interface sections 6.1,
6.2 and 8).

The interface document is silent on beats dropped after a core reset up to
the next frame start, and the bench expects them to set no error bit, so
ERROR is 0 after the first three resets of test=reset_core and INTER_FRAME
alone after the fourth. A counter read under traffic must equal the bench's
own count at one of the ten cfg_clk edges before the read is taken, the
sample age that the interface document gives (section 7.2). A 4x4 block
counts for the latency bound when pix_ready is high from the edge that
accepts its first coefficient beat to its last pixel beat, whatever it was
before (section 3.4).

18.5 Surviving mutants
----------------------

The sign-off mutant check catches 27 of its 30 mutants over all modules and
17 of its 20 in control logic, with five more proved equivalent by the tool
(bench and RTL of commit bee7152). Five of the six
survivors are those of commits 702d9b1, 4058213 and f84e58c, and the sixth
lies in the inter buffer's queue of closes (18 of 20 in control logic at
commit 702d9b1 and in run r22 at commit ab473e2, 19 of 20 at commit
1773257). The survivors are listed in the following table with what was
found for each. None is answered by a test in the bench.

============================== ===============================================================
Survivor                       Finding
============================== ===============================================================
Corner store, plane compare    Equivalent. The stuck bit only moves a luma capture between
of entry 61                    slots 0 to 31 and 32 to 47, and entry 61 is in neither, so its
                               hit function is unchanged. A SAT miter of the two hit
                               functions (Yosys) found no difference.
Block count, carry into bits   Caught by the end-of-case BLOCK_COUNT check after 65,536
23 to 16                       transform blocks. A stream of 67,584 skip 4x4 inter blocks
                               passed on the RTL and failed on the mutant (BLOCK_COUNT read
                               00000800, expected 00010800), but it takes 16 to 20 s of
                               simulation and would put the runs over 40 s, so it is not a
                               bench run.
Edge arrival after an inter    No effect at the ports found. The mutant keeps the edge
line read                      loader busy two more cycles after an inter block's line
                               read, and every such cycle falls where the next start is
                               already blocked by the block two back. Over the twelve runs
                               and extra inter-then-intra cases, start cycles and pixel
                               traces were identical. This is a simulation finding, not a
                               proof.
Reset term of an 8-point even  Equivalent at the ports. The mutant reloads one lane's even
half copy                      half once at the first reset edge. Every valid use of that
                               register follows a fresh load one slot earlier, since the
                               planner issues the even half ahead of its consumer and the
                               stages never stall. Three core resets forced at that moment
                               changed the register and left all 36,720 pixel beats
                               unchanged.
Coefficient buffer, size term  No effect on a documented rule or figure. The mutant holds
of the 4x4 hold at a command   coef_ready low after the sequencer takes any block command with
take (cmd_tx4)                 coefficients, as it does for a 4x4 block, so the first beat of
                               an 8x8 or larger transform block is accepted at edge h + 4 or
                               later (section 7.3) instead of h + 1. 4x4 blocks, skip blocks
                               and lossless frames are unchanged. In the twelve bench runs on
                               a copy with the mutant, the first beats of 584 such blocks were
                               accepted 1 to 69 cycles later, the pixel stream was unchanged
                               apart from its timing, the runs took up to 223 cycles more
                               (test=transforms) and every figure of section 18.3 was the
                               same. The interface document bounds coef_ready only before a
                               4x4 block, and edge h is not visible at the ports, so no bench
                               check follows from either document.
Inter buffer, shift of the     Equivalent by a count of the queues (section 8.3). The mutant
flag of close entry 5          keeps entry 5's flag (close_any) when the queue shifts. At most
                               two entries are ever in use, so entries 2 to 7 and their flags
                               stay zero. The seventh round of inter_ahead fills two entries,
                               and a copy of the RTL whose flags never shift fails it in
                               test=errors (pixel beat 1992: got 80808080, expected
                               50484244), while test=stalls passes on that copy.
============================== ===============================================================

18.6 Four-state simulation
--------------------------

``tests/xcheck/run.sh`` simulates the RTL and the SRAM models with Icarus
Verilog in four states. Both resets act, the resets case streams with
pix_ready low one cycle in three, and each reset is then applied again
alone. From edge R4 of each reset on, coef_ready, inter_ready, pix_valid,
cfg_ack and scan_out must never be X or Z, nor the pixel beat while
pix_valid is high, nor cfg_rdata while cfg_ack is high. The script exits
non-zero on the first such value, on a crash, or when the run does not end
with XCHECK PASS.
