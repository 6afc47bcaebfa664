.. ===========================================================================
.. r22_revision_place.rst : run r22, the RTL revision checked and placed
.. ===========================================================================

========================================================
Run r22: the RTL revision of ab473e2, checked and placed
========================================================

1. Run
======

At commit ab473e2 the model self-test (18 tests), the case staleness check
(17 cases), ``signoff run --only lock,design,bench,coverage``, the mutant
check and the four-state run were made, and then ``make place NUM_CORES=3``
and the placed checks in a clean checkout with an empty build folder. Every
command ran on three cores beside the detailed route of run r21.

=========================== ==================================================
Check                       Result
=========================== ==================================================
model self-test             18 passed
cases                       17 checked, 0 stale files
lock, design                pass (2 of 2, 14 of 14)
bench                       16 of 16 items, twelve runs; block32 256, intra4
                            interval 8, latency4 16, loop 4, intra32 chain 265
coverage                    pass, 99.92% of lines and 99.71% of branches
mutants                     pass, 27 of 30 over all modules, 18 of 20 in
                            control logic (specification section 18.5)
four-state run              XCHECK PASS
=========================== ==================================================

2. Placement
============

Synthesis gave 166,904 cells and 27,986 um2 (r13: 165,805 cells and
27,843 um2). The placement took 24.8 minutes on three cores, and its
floorplan check passed 20 of 20 items at 57.6% over the L. Timed at SS
before any repair, with ideal clocks, the four groups of the following
table were read with the same script on r13's placement and on this one.

================================================ =========== ===========
Group (from, to)                                 r13         r22
================================================ =========== ===========
net8 s2_ops to rs_data (the revision's target)   -315.4 ps   -140.5 ps
tile-row column copies to net8 s1_vrow           -424.4 ps   -497.9 ps
inter buffer s_valid to rs_pick                  -289.9 ps   -434.5 ps
coefficient buffer xf_size to its take copies    -468.4 ps   -551.5 ps
Worst slack of the design                        -470.8 ps   -551.5 ps
Stage spread of the engine                       --          850.9 ps
================================================ =========== ===========

The 4x4 residual path gained 175 ps, as the revision meant. Two other
groups lost more. The inter buffer's frame compare now decides ib_valid
through the later-frame term as well, and that compare runs on through
the adder's fire into the engine's residual handshake and rs_pick. The
engine's acceptance of a coefficient beat, from the coefficient buffer's
held size into its take copies, also runs through more logic since the
lossless flag joined it. The column copies into stage 1 pass the new WHT
inputs of net8. The worst placed slack is 81 ps worse than r13's, so the
revision is not yet a setup gain for the design.

The stage table at placement reads s0 -123.8, s1 -497.9, s2 -311.6, s3
+78.5, s4 +143.3, s5 -107.4, s6 +127.4, s7 +242.9, s8 -102.7, s9 +30.3,
s10 +353.0 and s11 -32.0 ps. The revision made no change aimed at it.

3. Next
=======

The frame compare and the acceptance decision are to be registered a
cycle ahead, within the same cycle budget, and the revision is to be
placed again before it goes through the clock tree and routing.
