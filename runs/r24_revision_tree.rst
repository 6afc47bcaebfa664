.. ===========================================================================
.. r24_revision_tree.rst : run r24, the revised RTL through the clock tree
.. ===========================================================================

==========================================================
Run r24: the revised RTL through the tree and global route
==========================================================

1. Run
======

``make global-route NUM_CORES=8`` on the placement of run r23 (commit
dc61292), in the same clean checkout. It is the first run of the flow
changes of commit 0781208: the clock trees are held dont-touch before the
repairs, and the repair at global route ends with a whole route of 30
rip-up rounds and hold repair after it.

2. Clock tree
=============

The tree and its repair took 25 minutes on eight threads. The repair held
2,202 tree buffers and inverters dont-touch::

    clock_tree.tcl: after the tree: 2202 clock tree cells dont-touch
    cts_post.tcl: after repair
    wns max -28.9
    tns max -2379.6
    worst slack min 13.0

The figures after the tree's repair are given in the following table,
against r13, on placement parasitics at SS for setup and FF for hold.

======================== =========== ===========
Figure                   r13         r24
======================== =========== ===========
Setup WNS before repair  -86.8 ps    -511.1 ps
Setup WNS after repair   -82.5 ps    -28.9 ps
Setup TNS after repair   -13.4 ns    -2.38 ns
Hold after repair        --          +13.0 ps
======================== =========== ===========

r13's figure before repair came after repair at placement with the tree's
estimate, so only the figures after the repair compare.

3. Global route
===============

The flow's first global route kept overflow after its three rip-up
rounds, and the flow's own incremental route after its power recovery,
which has no -allow_congestion, stopped on it before the project's hook
ran::

    Total          6790637       1866675           27.49%             2 /  1 /  6
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The first route now has 30 rip-up rounds (commit 60945f2), which
cleared r19's overflow in a probe. The stage was started again with that
setting on twelve threads; its result is given in section 4 if it ended
before the session did.

4. Global route again
=====================

With 30 rip-up rounds the first route ended without overflow, and the
stage ran to its end in 34 minutes on twelve threads. The repair at global
route gave the figures of the following table, on global-route parasitics
at SS for setup and FF for hold. The final whole route also ended without
overflow.

============================== =========== =========== ===========
Point                          WNS         TNS         Hold
============================== =========== =========== ===========
before repair                  -100.3 ps   -31.44 ns   -1.7 ps
after slew and setup repair    -14.5 ps    -0.08 ns    -4.2 ps
after the final whole route    -36.8 ps    -0.33 ns    -4.6 ps
after hold repair (927 ends)   -36.8 ps    -0.43 ns    +14.6 ps
============================== =========== =========== ===========

r19 read -60.2 ps after routing from a global route at about the same
setup figure as r13's. Detailed routing, finish and sign-off of this
database were not run in this session.
