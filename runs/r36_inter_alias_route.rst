.. ===========================================================================
.. r36_inter_alias_route.rst : layout of the inter buffer's alias mend
.. ===========================================================================

=====================================================
Run r36: layout of the inter buffer's alias mend
=====================================================

1. Purpose and set-up
=====================

Commit b6f98a9 changes the frame alignment of the inter buffer and the
sequencer (specification, section 8.3). Two frames whose inter beats are
never decoded could close one frame number before the first one's
inter_first beat had left, and the second frame's beats were then classed
by their distance from the adder's frame: a later inter frame was
predicted from 128, or took the second frame's beats where it shared the
number. The sequencer now closes every frame with an inter block command
and no inter block in the walk, a waiting close applies once the pipeline
has drained, and a frame-start command that would close a number still
owed waits until the number is released. The adder-side close of a frame
that took no first beat is removed with its signals (tk_left_inter,
ib_left_inter, ib_frame_valid).

Run r36 lays out that RTL with the flow of main, which carries the two
flow changes of run r35 (the delay buffers ahead of early port-register
gates, CTS_GATE_DELAY_MAX = 4, and the Vt swaps after route,
flow/timing_vt.tcl) and, from commit 1710bfe on, the useful skew after
the setup repair at global route (flow/useful_skew.tcl). It ran from an
empty build folder: ``make place NUM_CORES=5`` and ``make cts
NUM_CORES=5`` at commit b6f98a9, and ``make global-route NUM_CORES=8`` at
1710bfe, whose changes lie in that stage only, on the machine of r35
(15 cores, 47 GiB, 18 GiB of swap). The detailed route of r35 and the
function runs shared the machine.

2. Function on the RTL
======================

The function run of commit bee7152 (``signoff run --only
design,bench,coverage``, then ``--only mutants -j 4``) passed: bench 16 of
16 items, coverage 99.925% of lines and 99.729% of branches, mutants 27 of
30 and 17 of 20 caught with the six survivors of specification section
18.5. ``tests/xcheck/run.sh`` gave XCHECK PASS, ``python3 -m
model.selftest`` 20 of 20, and ``gen_cases.py --check`` 24 cases with no
stale file. The bench figures were unchanged: 32x32 inter 256 cycles,
intra 270 and 275, dependent 4x4 interval 8, reconstruction loop 4, 4x4
latency 14.

The new case inter_alias fails on the RTL of b8f9f37 (pixel beat 24: got
80808080, expected b7b4adac) and passes on b6f98a9.
