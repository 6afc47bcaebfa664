.. ===========================================================================
.. r16_decode_trial.rst : run r16, stage-2 decode moved to stage 1
.. ===========================================================================

=============================================
Run r16: stage-2 controls decoded in stage 1
=============================================

1. Change
=========

In run r12 the worst path after routing ran from net8's lane mode copies
into its stage-2 operand registers (-91.5 ps), and in run r13 it spent about
400 ps in decoding the mode and fanning it out before the first adder cell.
A trial RTL, not committed, moved that decode into stage 1 of net8 and of
net16 (whose type copies feed stage 2 the same way):

- each lane registers a one-hot hop class in two kept copies, and stage 2
  forms the operands of every class with constant controls and keeps the
  one whose class bit is set;
- the pair-sum controls of products 0 and 4, the only ones that differ
  between the 4-point and the 8-point ADST where a lane reads them, are
  registered in two copies each, and the other pair sums take fixed
  controls;
- the 4x4 column bias is one register.

The trial RTL passed the bench (16 of 16 items), coverage (lines 99.92%,
branches 99.71%), the mutant check with the four survivors of section 18.5
of the specification, the four-state run and the engine's unit bench at
LANES = 8 and 16. It adds 98 flip-flops.

2. Placement
============

``make place NUM_CORES=4`` on the trial RTL, against the placement of run
r13, both timed at SS before any repair, gave the figures of the following
table.

================================================ ================ ================
Figure                                           r13              r16
================================================ ================ ================
Cells after synthesis (flow count)               165,805          162,242
Cell area after synthesis                        27,842.7 um2     27,572.3 um2
Failing endpoints at placement                   3,800            4,903
Worst slack at placement                         -470.8 ps        -536.9 ps
net8 mode copies into s2_ops                     20 at -146.1 ps  none
net16 type copies into s2_ops                    19 at -155.3 ps  none
net8 s1_prow into s2_ops                         2 at -78.1 ps    19 at -164.9 ps
net16 s1_prow into s2_ops                        none             21 at -83.2 ps
================================================ ================ ================

The decode groups are gone, but the product rows now pass the select among
four class operands on their way into s2_ops, and that data path lost about
87 ps. The worst groups of the trial's placement, from the tile row's column
copies into stage 1 (-536.9 ps, -424.4 ps in r13) and from the inter
buffer's s_valid into rs_pick and rs_data (-471.8 ps, -289.9 ps in r13), do
not pass through the changed logic and differ with the placement.

3. Decision
===========

The trial is not taken: it trades the control path for a slower data path
in the same stage, and the placement fails more endpoints. A select that
follows the rows' arrival (a two-way choice per row from the registered
class, formed beside the rows) is the next attempt. The synthesized design
was 3,563 cells smaller, which would bring the sign-off size count under its
bound of 150,000 if the buffers stay as they are; that is an estimate, since
no sign-off run was made on it.
