.. ===========================================================================
.. design_review.rst : review findings on the plan and their cover
.. ===========================================================================

=====================
Design review
=====================

1. Findings
===========

The plan was reviewed before design work by engineers who had no part in it
and saw only the requirements and the plan. Each finding is a concrete case
worked through the plan. Findings R1 to R20 come from that review, and R21 to
R25 from a second reading of the plan and the requirements. The findings,
their fixes and the test or run that covers each are listed in the following
table. Bench runs are named by their plusargs, as the specification's
verification section lists them, and section 2 says which covers have been
run on the current design.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 25 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - The channel between the transpose SRAMs (26.5 x 46.8 um) was to hold
       about 4 kbit of staging flip-flops, more area than it has, before
       1,042 pin stubs and hold buffers.
     - Only the write word register, the read register and hold buffers sit
       in the channel. Staging sits with the lanes. The channel is 32 um.
     - Placement run: cell density and global-route overflow at both SRAM pin
       edges, with the layout picture.
   * - R2
     - serious
     - The SRAM's clock-to-output (about 240 ps at SS with the 10% derate)
       launched the first column-pass stage, and stages cut by operation had
       slacks of about 103, 272 and 571 ps, a 468 ps spread.
     - SRAM read data is registered outside the engine and stages are cut by
       delay. A 4x4 block's column pass takes its word from the write
       register.
     - Per-stage slack table of the transform engine from placed timing.
   * - R3
     - moderate
     - The cell estimate left out about 4,096 staging flip-flops and 800 to
       1,600 hold buffers for the 804 SRAM inputs.
     - Estimate of 51,500 cells at 0.15 um2, L of about 25,800 um2.
     - First synthesis, cells and area by unit. Outline recomputed at RTL
       freeze. Hold buffer count at the SRAM pins after repair.
   * - R4
     - moderate
     - A 4x4 block accepted during a 32x32 block's column pass waits about
       265 cycles for its pixels, against the bound of 16.
     - The coefficient buffer estimates the cycles until the adder has passed
       every earlier pixel beat, and holds coef_ready low before the first
       beat of a 4x4 transform block until its last pixel can leave within
       16 cycles.
     - Bench runs test=latency and test=workload: latency4_cycles over the
       whole run, including a 4x4 block right after a 32x32 block.
   * - R5
     - minor
     - 790 ps of logic a stage ignored the clock path's derate and the scan
       flip-flop's clock-to-output.
     - 760 ps of logic a stage.
     - Placed timing at SS.
   * - R6
     - serious
     - With pix_ready registered at the pin, the output register could not
       know whether a beat was taken, so a beat was sent twice, lost, or sent
       every other cycle.
     - pix_ready drives the load enables of the output and skid registers.
     - Bench runs test=workload (one beat a cycle) and test=stalls (random
       pix_ready, no beat lost or repeated). Port timing on pix_ready.
   * - R7
     - serious
     - A toggle-qualified configuration word was re-taken or not after either
       reset alone, depending on the number of earlier writes.
     - Geometry and tile bounds are in-band. Control bits cross as levels.
       Status words cross by a four-phase handshake that restarts after
       either reset.
     - Bench runs test=reset_core and test=reset_cfg, each with an access in
       the first cycle after the reset ends.
   * - R8
     - serious
     - With no command marker and no inter-stream boundary, a core reset in
       mid-block misaligned every later block.
     - coef_cmd and inter_first ports. The core drops beats up to the next
       frame start after a reset. A beat count that does not match its
       command sets BEAT_COUNT.
     - Bench runs test=reset_core (next frame bit-exact) and test=errors
       (one beat too many and one too few).
   * - R9
     - moderate
     - coef_ready and cfg_ack stayed high in the cycle at which the logic
       behind them entered reset, so a transfer was taken into reset.
     - Ready and acknowledge flip-flops are reset one synchronizer stage
       ahead of the logic.
     - Bench assertion on every port: no transfer from the edge at which its
       logic enters reset until it leaves it.
   * - R10
     - moderate
     - Width and height as two control words could straddle a frame start.
     - Geometry is carried in the frame-start command.
     - Bench run test=tiles: frame size changed between consecutive frames.
   * - R11
     - moderate
     - A status word sampled by a toggle could be missed or mixed.
     - Four-phase handshake for clk to cfg_clk words.
     - Bench run test=control: counters read during traffic are consistent
       and never go backwards.
   * - R12
     - moderate
     - A 4x4 DCT row of [32767, 0, 32767, 0] gives 46,339 after the first
       rotation, beyond 16 bits, with undefined behaviour.
     - Every butterfly output and stored value wraps to 16 bits, in the RTL
       and the model alike.
     - Bench run test=transforms with extreme coefficients against the
       model.
   * - R13
     - minor
     - scan_in and scan_out had budgets only in shift mode and were
       unconstrained endpoints in func.
     - Constrained in func as well, with a written reason.
     - CI early run and check_setup clean in both modes.
   * - R14
     - minor
     - LANES of 9 to 15 does not fold the 4- to 32-point transforms evenly.
     - LANES takes 8 or 16.
     - First synthesis sizing decision.
   * - R15
     - minor
     - A frame wider than 4,096 pixels wrapped the above-line address and
       pix_x.
     - Rejected at its frame-start command with FRAME_SIZE.
     - Bench run test=errors.
   * - R16
     - serious
     - In a 16x16 split into 4x4 blocks, blocks 6 and 8 need above-left
       pixels (7,3) and (-1,7) that were already overwritten. Block (0,32)
       of a 64x64 split into 4x4 blocks had no source for its above row.
     - A corner store with one pixel per 4x4 diagonal. Every block's bottom
       row is written to the above line.
     - Bench run test=split: a 16x16 split into sixteen 4x4 TM and D135
       blocks, and a 64x64 split into 4x4 blocks.
   * - R17
     - serious
     - With 4 tile columns a frame-raster walk misplaced every block after
       the first tile's first row, and the tile's left edge must read as
       unavailable.
     - Tile-start command. Raster walk within the tile. The tile's left edge
       counts as a frame edge for left and above-left pixels.
     - Bench run test=tiles: 4 tile columns.
   * - R18
     - moderate
     - A walk-based above-right flag gave real pixels where VP9 extends the
       last above pixel.
     - Only a 4x4 transform block inside its own prediction block uses real
       above-right pixels.
     - Bench run test=split: D45 and D63 at every 4x4 position of an 8x8 and
       at larger sizes.
   * - R19
     - minor
     - Dependent intra 32x32 blocks add the 4-cycle loop, 260 cycles each.
     - block32_cycles is measured on inter 32x32 blocks, and 260 is stated
       for the dependent chain.
     - Bench run test=workload: block32_cycles and intra32_chain_cycles.
   * - R20
     - minor
     - Whole-SRAM ping-pong stalled the adder for about 100 cycles a
       superblock with a Y 32x32 and U/V 16x16 mix.
     - A block takes only the transpose words its size needs.
     - Bench run test=workload: adder_busy_pct on that mix.
   * - R21
     - serious
     - Rounding each product of an 8- or 16-point ADST rotation gives 1
       instead of 2 for input[0] = 5, input[3] = 2 (Round2(28818, 14) = 2),
       so intra residuals differed from VP9, and a model written from the
       plan hid it.
     - The two products that feed an add or subtract stay at full
       precision, and only the result is rounded, in the RTL and the model.
     - Model self-test with the hand-derived figure. Bench run
       test=transforms.
   * - R22
     - serious
     - After a core reset, the coefficient stream could realign to frame
       N+2 while the inter stream realigned to frame N+1, with nothing in
       either stream to show it.
     - A frame number in the frame-start command and on inter_frame beside
       inter_first. Inter beats of an earlier frame are dropped. A beat of
       a later frame at the head while the current frame needs one sets
       INTER_FRAME and stays for its own frame, and the current frame's
       remaining inter beats are predicted from 128, so the reverse skew
       ends in an error and realignment instead of a stall.
     - Bench run test=reset_core at both skews, and test=errors on a stream
       that lacks one frame's inter_first beat.
   * - R23
     - serious
     - With a registered coef_ready, the hold before a 4x4 block's first beat
       acted one cycle late, after the beat was accepted, so the latency
       count had already started behind a 32x32 block.
     - coef_ready is low for one cycle after every command, and its next
       value is chosen from coef_valid and coef_cmd, so the hold acts before
       the first beat. The entropy decoder's protocol is unchanged.
     - Bench runs test=latency and test=workload: latency4_cycles.
   * - R24
     - moderate
     - The plan did not say whether transform blocks below the frame of a
       64x64 inter block in the last superblock row of a 2160-line frame
       are sent, so 256 surplus inter beats could shift every later block.
     - Transform blocks that start at or beyond the decoded area are absent
       from all three streams. Blocks that start inside are sent whole.
     - Bench run test=edges: a 2160-line frame with that block.
   * - R25
     - serious
     - The interface declared lossless frames unsupported, but a profile 0
       stream may hold them, and the block is to reconstruct every
       transform block of such a stream. A lossless frame's 4x4 blocks
       use the Walsh-Hadamard transform with no final rounding, so every
       residual of that frame was wrong.
     - A lossless bit in the frame-start command. In a lossless frame
       every transform block is 4x4 and uses the 4-point inverse WHT, rows
       with a shift of 2 and columns with none, within the 4x4 latency
       and interval bounds.
     - Model self-test (WHT vectors and round trip), bench run
       test=transforms on the lossless case with the 4x4 latency check.

2. Cover status
===============

The state of each cover on the landed design is given in the following table.
Bench runs are those of ``make function`` (all twelve pass), and the runs
named are recorded in runs/.

===== ================================================================ ============
Id    Cover as run                                                     Status
===== ================================================================ ============
R1    placement density map in runs/img/place.png (r04): the           open
      channel between the transpose SRAMs is at 60% to 80% density;
      the final global route of r19 kept 13 tracks over capacity in
      four tiles of the channel, and the detailed router's markers
      gathered there, but its route converged with no marker, and
      routing and lvs pass (r21, picture in runs/img/route.png); the
      revised RTL's route had no global overflow (r24) but was
      stopped after 4 h 49 min with 16 markers left in the channel
      (r25); with a 10 um keep-out at the pin edges the tail ran
      faster, but the channel's middle stood at 80% to 100% density
      and 11 markers were left there when the route was stopped after
      3 h 31 min (r26)
R2    per-stage slack table: spread 838 ps at placement before repair  open
      (r08), 775.9 ps for the revised RTL (r23), 370.3 ps routed and
      extracted after repair (r21); the rebalanced engine of commit
      a9e5a3e reads 393.4 ps at placement before repair against 761.7
      ps for the RTL before it on the same floorplan (r27), and 245.2
      ps after the tree's repair against 380.2 ps (r28), not yet
      routed
R3    cells by unit (r08): 165,299 against the plan's 51,500, and      met
      151,475 logic cells (r13 netlist) against the corrected planned
      size of 150,000 (specification section 16); hold buffers are
      inserted after the tree and at global route (r19)
R4    test=latency and the whole bench, stall_chain with pixel stalls  met
      and inter gaps: latency4_cycles 14 (commit 1bd2aab)
R5    timing at SS routed and extracted, with setup repair after the   open
      tree and at global route: WNS -58.8 ps, TNS -1.10 ns (r21);
      placed before repair: -432.1 ps for the revised RTL (r23)
R6    test=workload one beat a cycle, test=stalls                      met
R7    test=reset_core and test=reset_cfg with a first-cycle access     met
R8    test=reset_core, test=errors                                     met
R9    port assertion in every run                                      met
R10   test=tiles                                                       met
R11   test=control                                                     met
R12   test=transforms                                                  met
R13   early sign-off: sdc and constrained pass in both modes           met
R14   LANES = 8 at first synthesis (r01)                               met
R15   test=errors                                                      met
R16   test=split                                                       met
R17   test=tiles                                                       met
R18   test=split                                                       met
R19   intra32_chain_cycles 275 against 260, and intra32_cycles 270     open
      against 256 for blocks that depend on nothing (commit 1bd2aab)
R20   adder_busy_pct 87 on the Y 32x32 and U/V 16x16 mix               met
R21   model self-test, test=transforms                                 met
R22   test=reset_core at both skews: the reverse skew ends with        met
      INTER_FRAME and frames N+2 on bit-exact; test=errors on the
      inter_lost case compares the 128 prediction with the model
R23   test=latency, stall_chain: latency4_cycles 14 (commit 1bd2aab)   met
R24   test=edges: 2160-line frame with a 64x64 inter block             met
R25   model self-test; test=transforms on the lossless case, 904        met
      lossless 4x4 blocks within 16 cycles each; the 8-cycle dependent
      interval was measured on a probe build, not in the bench
===== ================================================================ ============
