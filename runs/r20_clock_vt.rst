.. ===========================================================================
.. r20_clock_vt.rst : run r20, the clock trees set back to LVT on r19's route
.. ===========================================================================

==========================================================
Run r20: clock trees set back to LVT on the routed r19
==========================================================

1. Run
======

``make gds NUM_CORES=12`` at commit b9b5fad on the build folder of run r19,
so that make restarted at the stage that writes the routed database for
finishing, which now runs flow/clock_vt.tcl. Then the whole
``signoff run signoff/vp9_ipr.toml --record`` and, beside it,
``make -k final-checks xcheck``. The stage found the trees' buffers and
inverters from the clock ports and set back the four that the repair at
global route had swapped::

    clock_vt.tcl: clkbuf_0_clk BUFx12f_ASAP7_75t_SL -> BUFx12f_ASAP7_75t_L
    clock_vt.tcl: clkbuf_1_1_0_clk BUFx8_ASAP7_75t_SL -> BUFx8_ASAP7_75t_L
    clock_vt.tcl: clkbuf_3_6_0_clk BUFx8_ASAP7_75t_SL -> BUFx8_ASAP7_75t_L
    clock_vt.tcl: clkbuf_leaf_0_clk BUFx12f_ASAP7_75t_SL -> BUFx12f_ASAP7_75t_L
    clock_vt.tcl: 2196 tree buffers and inverters behind 376 clock gate pins, 4 set back to LVT

A first version also set the tree builder's dummy loads (clkload*, which
drive nothing) to LVT, 336 cells in all; they keep the builder's flavour
now, as in r13. The stage, finish and GDS took about 8 minutes.

2. Sign-off
===========

The whole sign-off run ended::

    SIGNOFF OPEN vp9_ipr (not signed off): 22 passed; open: size, routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks that changed from r19 are given in the following table.

=========== ============================================== ==========================================
Check       r20                                            r19
=========== ============================================== ==========================================
slack       setup -60.2 ps at SS in func, 62 of 48,962     -60.2 ps, 81 endpoints, -1.06 ns; hold
            endpoints, TNS -0.99 ns; hold met at SS,       -2.5 ps at SS at one endpoint
            -6.7 ps at FF and -1.5 ps at TT at scan-in
            endpoints (2 at FF)
clocks      pass: port-register skew 43.3 ps at SS         fail: 68.8 ps against 47.15 ps
            against 47.15 ps
record      figures written to runs/signoff.csv (setup,    fail: setup moved from the recorded
            hold, power, area, wire length changed)        -91.5 ps
=========== ============================================== ==========================================

Electrical, size, drc, lvs and routing are r19's, since the layout is the
same but for the four cells' implant layers: 13 slew pins at SS and TT and
17 at FF, 151,475 logic cells, 21 of 24 DRC rule items and 39 of 43
routing items failing, 2,014 LVS shorts.

The hold misses run from the scan_in[6] port to the SI pin of
u_xform/u_transpose/rdx_value[927], a path that only shift mode uses but
that func times too, since scan_en is held and the SI pin is still a data
pin. With the root branch set back to LVT, the clock reaches that flip-flop
a little later than in r19, where the path had slack. No repair ran after
the swap back. A slower Vt on a cell of that path, which needs no new wire,
is the next step.

3. Own checks
=============

=========================== ==========================================================
Check                       Result
=========================== ==========================================================
Floorplan check             20 of 20 items; utilization over the L 59.7%
SLVT share                  25.7% of 167,889 cells (limit 35%)
Clock skew and insertion    SS: insertion 353.2 to 541.1 ps, skew 187.9 ps
Stage slack spread          368.1 ps against 141 ps (listed miss)
Scan shift simulation       SCAN PASS, eight chains, 0 wrong and 0 unknown bits
Four-state run              XCHECK PASS
=========================== ==========================================================
