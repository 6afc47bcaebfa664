.. ===========================================================================
.. r23_timing_place.rst : run r23, the two regressions of r22 placed again
.. ===========================================================================

===================================================
Run r23: frame compare and acceptance, placed again
===================================================

1. Change
=========

Run r22 placed the RTL revision of ab473e2 and found two path groups worse
than in r13: the inter buffer's frame compare into the engine's rs_pick
(-434.5 against -289.9 ps) and the coefficient buffer's held size into
its take copies (-551.5 against -468.4 ps). Commit dc61292 changed both
without a new cycle:

- The inter buffer compares each entry's frame and the frame tag with
  ib_frame apart, and a copy of s_valid, away from the 32 data selects,
  picks the head's verdict last.
- The engine forms rs_pick's next value from registers, with rs_take
  choosing last, and its acceptance of a first beat for each size, with
  xf_size and xf_first selecting at the end.
- The coefficient buffer forms its next state and its take copies for both
  values of xf_ready.

Unit benches compare the new flags with the old rules in every cycle, and
each comparison failed on a copy with the new logic broken. The first
four-state run of the change failed: coef_ready was unknown from cycle 718
on, because a function of the coefficient buffer read module signals that
were not its arguments, and Icarus Verilog, which follows only the
arguments of a call in a continuous assignment, held its result unknown.
The function now takes every signal as an argument, and the run passes.
Bench 16 of 16 and XCHECK PASS at dc61292.

2. Placement
============

``make place NUM_CORES=3`` and the placed checks in a clean checkout of
dc61292 with an empty build folder, 23.5 minutes beside other work. The
groups of r22 were read with the same script, at SS before any repair,
as the following table gives.

================================================ =========== =========== ===========
Group (from, to)                                 r13         r22         r23
================================================ =========== =========== ===========
net8 s2_ops to rs_data                           -315.4 ps   -140.5 ps   -42.4 ps
tile-row column copies to net8 s1_vrow           -424.4 ps   -497.9 ps   -432.1 ps
inter buffer s_valid to rs_pick                  -289.9 ps   -434.5 ps   no path
coefficient buffer xf_size to its take copies    -468.4 ps   -551.5 ps   -308.8 ps
Worst slack of the design                        -470.8 ps   -551.5 ps   -432.1 ps
TNS                                              --          -593.4 ns   -372.0 ns
Stage spread of the engine                       --          850.9 ps    775.9 ps
================================================ =========== =========== ===========

s_valid no longer reaches rs_pick. The worst paths are now the tile-row
column copies into net8's stage 1 (-432.1 ps) and the engine's fill
pointer q_fill into coef_ready and the take copies (-380.1 and -371.5 ps),
the path that the change left on coef_ready. The stage table reads s0
-69.3, s1 -432.1, s2 -165.8, s3 +68.8, s4 +153.5, s5 -28.6, s6 +226.6, s7
+219.6, s8 -20.8, s9 +147.8, s10 +343.8 and s11 +116.6 ps.

3. CI steps
===========

The CI steps that follow global placement ran on this checkout with
``make ci-place-checks``: the legalized copy of the global placement
(154,479 cells moved, 0.3 um on average, HPWL up 5%), the floorplan check
on it (20 of 20), and the early sign-off run on it, which passed
placement, constrained, exceptions and sdc in 2 minutes. Its lock check
was not applicable, since this checkout lay outside the project's usual
folder. These are the first CI steps of the new test command to run on a
committed RTL; an earlier try in the session's main checkout had
synthesized RTL that was being edited at the time, so its figures are not
used.
