.. ===========================================================================
.. r31_inter_drop_trial.rst : inter-drop RTL through the tree, stopped
.. ===========================================================================

===============================================================
Run r31: the inter-drop revision through the tree, then stopped
===============================================================

1. Purpose and set-up
=====================

Run r31 laid out the inter buffer's revision (commit 8828a7d, the frame
that the adder leaves without taking a first inter beat is closed) on the
flow of run r30, from an empty build folder. It ran ``make place`` and
``make cts`` with NUM_CORES=10, pinned to cores 0 to 9, and then ``make
global-route``. It was stopped twice, since two changes that must go into
the same layout arrived while it ran: the flow's tree and global-route
fixes of the record on run r30's timing causes, and the RTL forms that
sign-off's rtl check pairs (commit 6ef8732). Run r32 carries both.

2. Results
==========

Synthesis gave 175,923 cells (28,565 um2, 175,976 in r30), and the inter
buffer grew from 84.9 to 89.9 um2. Placement took 33 minutes. The figures
of the tree and of the global route's repair are given in the following
table, with run r30's for comparison. They are on the placement estimate
and on global-route parasitics at SS, as the flow reports them.

============================================ ============ ============
Figure                                       r30          r31
============================================ ============ ============
Tree, WNS after repair                       -55.0 ps     -53.0 ps
Tree, TNS after repair                       -9.38 ns     -9.49 ns
Tree, worst hold after repair                +14.5 ps     +13.6 ps
Tree, hold buffers                           4,191        4,378
Global route, after slew and setup repair    -41.7 ps     -28.5 ps
Global route, TNS after that repair          --           -3.05 ns
============================================ ============ ============

The tree hook reported the port registers behind the inter buffer's input
gate at -53.4 ps from the mean arrival (latest -52.5 ps), against -23.9 ps
in r30, and those behind the coefficient buffer's gate at -40.9 ps. With
CTS_GATE_DELAY_MAX at 0, the hook only reports them. The global-route
repair ended with RSZ-0062 (unable to repair all setup violations), on the
worst tenth of the failing endpoints, as before.

The run was stopped in the global route's hold repair, at 07:35 UTC, to
take the flow fixes. The tree stage then ran again on merge commit
5a9a270 and was stopped after 12 minutes for the RTL forms.

3. rtl check on the placed netlist
==================================

``signoff run --only rtl`` on r31's placed database (3_place.odb read as
the final database, 1_2_yosys.v as the synthesized netlist) failed as on
run r30:

::

    8115 of 24263 registers' next states differ from the RTL
    18 of 808 macro inputs differ from the RTL
    524 registers of the RTL have no partner
    365 registers of the final netlist have no partner

The same check on a synthesis of commit 6ef8732 proved 24,547 of 24,594
next states, with 47 resting on 64 random runs of 20,000 cycles, and all
808 macro inputs.

4. Not run
==========

No detailed route, hand-off or sign-off run was made on r31.
