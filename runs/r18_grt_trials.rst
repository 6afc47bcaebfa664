.. ===========================================================================
.. r18_grt_trials.rst : run r18, repair at global route with congestion allowed
.. ===========================================================================

================================================================
Run r18: repair at global route with congestion allowed
================================================================

1. Cause of the stops in runs r14, r15 and r17
==============================================

Runs r14, r15 and r17 stopped in the global-route hook with GRT-0232
(routing congestion too high). The hook's incremental routes ran without
``-allow_congestion``, and the router's setting is global: each
``global_route`` call sets it from its own arguments. The flow's first route
allows congestion (GLOBAL_ROUTE_ARGS), but the flow's own incremental route
after its power recovery, which runs just before the hook, does not, so the
setting was off when the hook's repairs routed the changed nets. The first
tile over capacity then stopped the run, where the first route would have
gone on and ripped the overflow up. The stops did not show that the
transpose region has no room for more buffers.

The hook now sets the router to allow congestion before its repairs, routes
the changed nets with ``-allow_congestion``, and at its end routes the whole
design again with the flow's arguments, so that detailed routing starts
from a route whose overflow the rip-up rounds have cleared.

2. The slew net of r13
======================

The pins over the slew limit at SS in r13 lie on net
u_xform/u_transpose/net2665, traced in r13's final database::

    net u_xform/u_transpose/net2665 loads 55 driver u_xform/u_transpose/load_slew2666 BUFx24_ASAP7_75t_R at 55.512 269.19
    net u_xform/u_transpose/_07329_ loads 60 driver u_xform/u_transpose/_15822_ INVx13_ASAP7_75t_SL at 55.458 277.29
    ...
    net u_xform/drain_start loads 2 driver u_xform/_16167_ INVx4_ASAP7_75t_R at 67.23 167.67

It is the inverted drain start, which selects the first tile of the staged
rows for the SRAM write word (49 of its 55 loads are AOI21 cells), fed
through a chain of slew buffers from the engine's control 110 um below.

3. Trials
=========

Three trials started from the clock tree database of run r13 (commit
c637711, the same netlist and tree as r12) and ran the global-route stage
only, each with the allow-congestion setting and one change of settings,
side by side with four threads each:

- r18a: slew held 30% under the limit (20% in r13);
- r18b: the 30% slew margin and setup repair on the worst tenth of the
  failing endpoints;
- r18c: the 20% margin and a fanout limit of 40 for the slew repair.

Their figures are given in the following table, before the final whole
route, with r13 for comparison. Timing is at SS on global-route parasitics.

================================ ============ ============ ============ ============
Figure                           r13          r18a         r18b         r18c
================================ ============ ============ ============ ============
Slew margin                      20%          30%          30%          20%
Setup repair                     off          off          on           off
Fanout limit                     none         none         none         40
Slew (and fanout) violations     486          820          820          476 (+172)
Buffers for slew and fanout      610          851          851          787
Hold endpoints repaired          715          732          880          717
Hold buffers                     665          305          318          485
WNS after repair (ps)            -87.4        -86.0        -80.6        -471.2
TNS after repair (ns)            -37.7        -31.8        -5.9         -371.7
Hold after repair (ps)           +11.1        +11.1        +11.1        +11.1
Slew or capacitance violators    none         none         none         none
Tiles over capacity              0            6            8            6
Worst tile overflow (tracks)     0            3            4            2
Time of the stage                32 min 29 s  44 min 05 s  65 min 19 s  41 min 53 s
================================ ============ ============ ============ ============

The tiles over capacity all lie in the transpose region, beside the first
transpose SRAM's pins (x 60 to 67 um, y 250 to 264 um) for r18a, among the
staging clock nets, read nets and write data. The fanout limit of r18c
buffered nets on the critical paths of the engine and cost 385 ps of setup,
so it is not taken. The times overlap the other trials on the same
machine.

4. Whole route after the repair
===============================

The r18a database was routed again whole, in a session of its own, with
the grid's layer settings and the flow's route arguments::

    pin_access 651 s
    Total          6791652       1834889           27.02%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:00:40

It ended without overflow, with no slew or capacitance violator, setup at
-91.4 ps (TNS -33.5 ns) and hold at +9.1 ps on the new route's parasitics:
5.4 ps of setup moved with the route, against -86.0 ps on the incremental
routes.

5. Decision
===========

The hook keeps the allow-congestion setting and the final whole route
(flow/grt_post.tcl), and the stage runs with the slew margin of 30% and
setup repair on (flow/route.mk), the settings of r18b. Run r19 takes the
r13 tree through this stage, detailed routing, GDS and the whole sign-off
run. Whether the 30% margin clears the slew misses of r13 is judged on
r19's extracted parasitics; the global-route estimate read no violator in
r13 either.
