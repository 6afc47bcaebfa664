.. ===========================================================================
.. r04_freeze_placement.rst : retimed engine, synthesis to placement
.. ===========================================================================

====================================================
r04 Retimed engine at RTL freeze, through placement
====================================================

1. Run
======

Synthesis, floorplan, global and detailed placement of commit e5d7f83 (the
retimed transform engine and the 4x4 admission fix) with the flow of commits
4c2ff46 to c94c09e, ten threads. The outline was computed from this
synthesis (``flow/outline.py``) and fixed at RTL freeze. Global placement ran
without its timing-driven mode, and no timing repair was made before the
clock tree, so the placed slack below is the raw netlist's.

Two attempts were stopped before this one. In both, the placer's first
timing-driven repair pass ran over twenty minutes without finishing; the
stack showed repair_design rebuilding a Steiner tree by the Prim-Dijkstra
method on every update, and the log showed that the mode had first removed
the 196 scan-enable buffers that the floorplan step builds::

    [INFO RSZ-0026] Removed 196 buffers.
    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.

With the timing-driven mode off, global placement took 10 minutes and the
whole placement 26 minutes.

2. Figures
==========

The figures are given in the following table, against r03.

================================== ============== ==============
Figure                             r03            r04
================================== ============== ==============
Cells after synthesis              157,891        168,581
  transform engine                 122,514        133,356
  engine flip-flops                --             19,044
Setup WNS, SS, ideal clocks        -867 ps        -1,179 ps
Setup TNS                          -1,296 ns      -2,011 ns
Hold WNS, FF, before repair        -14.1 ps       -5.8 ps
Engine stage slack spread          994 ps         1,448 ps
Utilization over the L             56.3%          57.2%
Placer's overflowed tiles          16.4%          17.7%
================================== ============== ==============

The stage slacks were, from s0 to s11, -289, -1,179, -400, +51, +158, -365,
+90, +269, -662, +82, +250 and +22 ps. The floorplan check passed all 20
items (scan chains of 112 and 3,342 or 3,343 flip-flops).

3. Worst path
=============

The worst path runs from the coefficient buffer's beat counter through the
block's last-beat decode into the engine, where it selects the rotation
constants of a 4x4 beat that enters both networks in the cycle it is taken.
The select fans out to about a thousand inputs, and the resizing step
buffered it as a chain of eighteen buffers (about 800 ps)::

    u_coef_buf/beat[1]$_SDFF_PP0_/QN            116.3
    u_coef_buf/_2384_/Y (AND4x1)                176.7
    u_xform/u_net8/_39258_/Y (INVx8)    fanout 30  901.1
    ... 18 buffers, fanout 11 to 73 ...         1791.7
    u_xform/u_net8/u_l1_ru1/_342_/Y (OR2x2)    1880.4
    u_xform/u_net8/s1_qrow[207]$_DFF_P_/D      2070.9   slack -1179.1

The timing repair after the clock tree rebuffers such nets. The cause stays
in the RTL: stage 1 of each network selects its rotation constants from the
incoming slot's mode, and for a 4x4 beat that mode, and the filler value
that an idle lane's mode copy takes to keep the copies apart, depend on the
engine's take decision (quad_go), which is decoded from the coefficient
buffer's state in the same cycle. The planned fix keeps the constant select
on registered state only: the 4x4 mode registered when the block's command
is taken, and idle lanes no longer keyed to the valid.

4. Not checked
==============

The 691 stage registers whose D pin is tied (constants that synthesis keeps
across the rotation modules' boundaries) have no setup check and are left out
of the stage table.
