.. ===========================================================================
.. integration.rst : vp9_ipr integration notes for the chip
.. ===========================================================================

===========================
vp9_ipr integration notes
===========================

1. Design
=========

vp9_ipr is the intra prediction and reconstruction block of a VP9 profile 0
decoder core. It takes coefficients and block commands from the entropy
decoder and inter predictions from motion compensation, and streams
reconstructed pixels to the loop filter. The block is one flat ASAP7 level
with four SRAM macros, built as an L whose north-east notch holds motion
compensation. Its ports, protocols and registers are specified in the
interface document (*vp9_ipr interface*) and its implementation in the
specification (*vp9_ipr specification*).

Design values in these notes come from the specification. Measured figures
come from the latest routed database, run r30 (commit f7183a4), unless
another run is named. The main figures of the block are given in the
following table.

=============================== ==============================================
Item                            Value
=============================== ==============================================
Kit                             ASAP7, one supply domain (VDD and VSS)
Core clock (clk)                943 ps (1.06 GHz) at the SS corner
Configuration clock (cfg_clk)   10 ns, asynchronous to clk
Bounding box                    236.412 x 280.80 um (66,384 um2)
Signal pins                     335, on M4 and M5 at the die edge
Supply pins                     VDD and VSS straps on M8 and M9
Standard cells                  173,456 cells in the final database (r30)
Utilization over the L          54% at synthesis, 60.5% routed (r30)
SRAM macros                     four, 5,921 um2
=============================== ==============================================

The block is not signed off. In run r30 setup misses 943 ps by 33.1 ps at
SS in func (97 endpoints, TNS -0.96 ns), on the path into the 4x4
residual register of the transform engine. Hold is met in func and shift
at every corner, and the slew, capacitance and fanout limits are met.
Sign-off's DRC deck finds none of its judged rules broken in the windows
that it samples, and LVS passes. Sign-off's comparison of the final
netlist with the RTL fails and is open.

2. Outline and notch
====================

The die is the L-shaped polygon of the following table, in um, with the
origin at the lower-left corner of its bounding box. Its height is 1,040
rows of 0.27 um, and every corner lies on the site grid (0.054 x 0.27 um).

====================== ========== ==========
Corner                 x          y
====================== ========== ==========
South-west             0          0
South-east             236.412    0
East, at the notch     236.412    140.40
Inner corner           141.858    140.40
North, at the notch    141.858    280.80
North-west             0          280.80
====================== ========== ==========

The notch is the north-east rectangle from x 141.858 to 236.412 um and y
140.40 to 280.80 um, 94.554 x 140.40 um, which is 40% of the width by 50%
of the height. It is reserved for motion compensation. No row, cell, strap,
via or wire of the block lies in it, and the block's database covers it with
a placement blockage and with an obstruction on every routing and cut
layer.

The core is the die less 1.08 um on every edge (four rows or twenty
sites), and its L covers 51,997 um2. The margin holds no row, so that the
rails along the core edges keep their vias, and the signal pins lie in it.

3. Pins
=======

3.1 Placement
-------------

Every signal pin is a rectangle of 0.2 x 0.024 um at the die edge, centred
on a track of M4 or M5 (pitch 0.048 um, offset 0.012 um). Pins on the west
and notch-west edges are on M4, and pins on the south and notch-south edges
on M5. Within a group the pins follow bit order, from the lower coordinate
up. The groups are given in the following table, with their span along the
edge in um.

======================================================= ============ ====== ===============================
Ports                                                   Edge         Layer  Span (um)
======================================================= ============ ====== ===============================
cfg_rdata, cfg_ack                                      west         M4     y 2 to 40
cfg_wdata, cfg_addr, cfg_we, cfg_req                    west         M4     y 40 to 78
cfg_rst_n, cfg_clk                                      west         M4     y 78 to 80
scan_en, scan_in, scan_out                              west         M4     y 80 to 94
rst_n                                                   west         M4     y 138.4
clk                                                     west         M4     y 140.4
coef_valid, coef_cmd, coef_ready, coef_data             west         M4     y 142.7 to 232.5
inter_valid, inter_first, inter_frame, inter_data[15:0] notch west   M4     y 141.6 to 152.2 on x 141.858
inter_ready, inter_data[31:16]                          notch south  M5     x 143.2 to 153.5 on y 140.40
pix_valid, pix_ready, pix_last, pix_plane, pix_x,       south        M5     x 161.4 to 214.2
pix_y, pix_data
======================================================= ============ ====== ===============================

The coefficient pins end below the west transpose SRAM. The inter-sample
pins lie on both notch edges within 15 um of the inner corner, next to
motion compensation. The pixel pins lie on the south edge between the two
line SRAMs.

The pins are listed by interface in the following sections. Directions are
seen from the block. The budget is the delay allowed outside the block in
the functional mode, counted as section 5 describes. No path runs from an
input to an output without a register.

3.2 Clocks and resets
---------------------

The clock and reset pins are given in the following table.

============ ===== ===== ============ ========= =======================
Port         Width Dir   Edge (layer) Clock     Budget (ps)
============ ===== ===== ============ ========= =======================
clk          1     in    west (M4)    --        --
rst_n        1     in    west (M4)    clk       0, bound of 943
cfg_clk      1     in    west (M4)    --        --
cfg_rst_n    1     in    west (M4)    cfg_clk   0, bound of 943
============ ===== ===== ============ ========= =======================

3.3 Coefficient stream
----------------------

The coefficient stream from the entropy decoder uses the pins of the
following table. Its protocol is given in the interface document,
section 3.

============ ===== ===== ============ ========= ===========
Port         Width Dir   Edge (layer) Clock     Budget (ps)
============ ===== ===== ============ ========= ===========
coef_valid   1     in    west (M4)    clk       490
coef_cmd     1     in    west (M4)    clk       490
coef_ready   1     out   west (M4)    clk       490
coef_data    128   in    west (M4)    clk       490
============ ===== ===== ============ ========= ===========

3.4 Inter-sample stream
-----------------------

The inter-sample stream from motion compensation uses the pins of the
following table. Its protocol is given in the interface document,
section 4. Motion compensation must send the inter beats of every frame F
without waiting for the core to accept a command after the frame-start
command of frame F + 17, because the core holds a frame-start command back
until a frame whose beats it never decodes has sent its inter_first beat,
where two such frames share a number (interface document, section 4.2).

================= ===== ===== ================== ========= ===========
Port              Width Dir   Edge (layer)       Clock     Budget (ps)
================= ===== ===== ================== ========= ===========
inter_valid       1     in    notch west (M4)    clk       360
inter_first       1     in    notch west (M4)    clk       360
inter_frame       4     in    notch west (M4)    clk       360
inter_data[15:0]  16    in    notch west (M4)    clk       360
inter_ready       1     out   notch south (M5)   clk       360
inter_data[31:16] 16    in    notch south (M5)   clk       360
================= ===== ===== ================== ========= ===========

3.5 Pixel stream
----------------

The pixel stream to the loop filter uses the pins of the following table.
Its protocol is given in the interface document, section 5.

============ ===== ===== ============ ========= ===========
Port         Width Dir   Edge (layer) Clock     Budget (ps)
============ ===== ===== ============ ========= ===========
pix_valid    1     out   south (M5)   clk       425
pix_ready    1     in    south (M5)   clk       425
pix_last     1     out   south (M5)   clk       425
pix_plane    2     out   south (M5)   clk       425
pix_x        12    out   south (M5)   clk       425
pix_y        12    out   south (M5)   clk       425
pix_data     32    out   south (M5)   clk       425
============ ===== ===== ============ ========= ===========

3.6 Control port
----------------

The control port uses the pins of the following table. Its handshake and
registers are given in the interface document, section 7. Only bits 1 and 0
of cfg_wdata are read, since CTRL is the only writable register.

============ ===== ===== ============ ========= ===========
Port         Width Dir   Edge (layer) Clock     Budget (ps)
============ ===== ===== ============ ========= ===========
cfg_req      1     in    west (M4)    cfg_clk   5,000
cfg_we       1     in    west (M4)    cfg_clk   5,000
cfg_addr     16    in    west (M4)    cfg_clk   5,000
cfg_wdata    32    in    west (M4)    cfg_clk   5,000
cfg_ack      1     out   west (M4)    cfg_clk   5,000
cfg_rdata    32    out   west (M4)    cfg_clk   5,000
============ ===== ===== ============ ========= ===========

3.7 Scan
--------

The scan pins are given in the following table, with the functional and
the shift budget. The chains are described in section 7.

============== ===== ===== ============ ========= =======================
Port           Width Dir   Edge (layer) Clock     Budget func/shift (ps)
============== ===== ===== ============ ========= =======================
scan_en        1     in    west (M4)    clk       held at 0 / 5,000
scan_in[0]     1     in    west (M4)    cfg_clk   5,000 / 5,000
scan_in[7:1]   7     in    west (M4)    clk       490 / 5,000
scan_out[0]    1     out   west (M4)    cfg_clk   5,000 / 5,000
scan_out[7:1]  7     out   west (M4)    clk       490 / 5,000
============== ===== ===== ============ ========= =======================

scan_en has no functional budget, since it must be held at 0 whenever the
block runs. In shift mode it is 1 while the chains shift and 0 for each
capture, and both edges are timed at 10 ns to every SE pin and clock gate
test enable, chain 0's registers on cfg_clk included. This assumes that the
tester drives both clocks at one period and phase (section 10).

4. Clocks and resets
====================

4.1 Clocks
----------

Both clocks come from the chip. They are asynchronous to each other, and
every signal between the domains crosses through a synchronizer or the
status handshake (the specification, section 9.2), so the chip can take
them from unrelated sources. Either clock may stop while the other domain
runs. While clk is stopped, a status read returns the last sample taken.
The clocks are given in the following table.

========= ============================= =========== ============
Clock     Pin                           func        shift
========= ============================= =========== ============
clk       west edge, y 140.4 (junction) 943 ps      10,000 ps
cfg_clk   west edge, y 78 to 80         10,000 ps   10,000 ps
========= ============================= =========== ============

clk enters at the junction of the two arms, so that its tree reaches both
arms from their common corner. The tree is built of LVT buffers only and
gives each SRAM clock pin a buffer of its own (the specification, section
13.4). The mean clock arrival at the registers on the routed database of
run r30 is given in the following table, as sign-off's clocks check
computes it. That check gives a skew of 94.8 ps over the registers of clk.

========= ============ ============ ============
Clock     SS           TT           FF
========= ============ ============ ============
clk       399.1 ps     287.7 ps     227.7 ps
cfg_clk   91.4 ps      65.6 ps      51.8 ps
========= ============ ============ ============

The clock gates inside the block are ICG cells whose test enable is
scan_en.

4.2 Resets
----------

rst_n resets the clk domain and cfg_rst_n the cfg_clk domain, each through
a three-stage synchronizer on its own clock. The edges R1 to R4 and S1 to S4
of the interface document, section 6, apply. What a reset of one domain
alone does is given in the following table.

=========================== ====================================================
Reset                       Effect
=========================== ====================================================
rst_n alone                 The core stops and returns to its reset state, with
                            its counters and error bits at zero. Coefficient
                            beats are dropped up to the next frame-start
                            command and inter beats up to the next inter_first
                            beat (the interface document, section 6.1). The
                            control port keeps working, and STATUS.CORE_RESET
                            reads 1 during the reset.
cfg_rst_n alone             The register file and the control port return to
                            their reset state, and CTRL to ENABLE 1, so the
                            core keeps decoding. The first status read after
                            the reset returns zero until the status handshake
                            has run once (the interface document, section 6.2).
rst_n and cfg_rst_n         Each domain follows its own row.
=========================== ====================================================

Every reset in the block is synchronous, so the clock of a domain must run
while its reset is low. The synchronizers that carry a level from the other
domain, and the rst_n copy on cfg_clk, have no reset, so a reset of one
domain leaves them showing the other domain's level. After power-up,
cfg_rst_n must therefore have reached its R4 at least two clk cycles before
the core's S3, so that the core reads a defined CTRL when it leaves reset.
The reset pins are asynchronous and may be asserted and released at any
time. A domain is in reset once the clock has reached edge R4 after its
reset was first sampled low. After power-up, the ready, valid and
acknowledge outputs of a domain are undefined until edge R3. A pulse of
rst_n shorter than one cfg_clk period may not show in STATUS.CORE_RESET (the
specification, section 9.1).

The block resets none of its neighbours. Beats that the neighbours send
across a core reset alone are dropped as the interface document, section
6.1, describes, so the entropy decoder and motion compensation should be
reset with the block or restarted at a frame boundary.

5. Port timing
==============

5.1 Reference point
-------------------

Every port budget counts from the mean clock arrival at the block's
registers, as the sign-off tools compute it, and not from the clock pin
(the specification, section 15.1). An input budget is the time from the
clock edge at that mean arrival until the input is valid at the pin. An
output budget is the time that the chip's wire and receiving register need
from the pin before the next edge at the mean arrival. The block takes the
rest of the period, less the uncertainty of section 5.2. Every minimum is
0, so an input may change at the edge and an output changes no earlier
than it.

The port registers of clk must lie within 5% of the period (47.15 ps) of
the mean arrival, whose values are given in section 4.1. On run r30 they
lie within 52.6 ps at SS, 37.8 ps at TT and 29.1 ps at FF. Six of the 250
registers are over the limit at SS, the latest u_recon/u_pix_buf/pix_data[11]
at 451.8 ps, so sign-off's clocks check fails that item. The chip must
clock the registers on the far side of each port at the block's mean
arrival. Any offset from it comes out of the budget for setup, and out of
the minimum of 0 for hold.

5.2 Margins, drivers and loads
------------------------------

Both modes carry 28 ps of setup and 8 ps of hold uncertainty on each clock,
and derates of 5% early and late on cell and net delays. The SRAM macros
carry 10% instead (section 8). Every input, clocks and resets included, is
timed as driven by BUFx2_ASAP7_75t_R, and every output with a load of
4 fF.

The resets take an input delay of 0 only to name their clock. A bound of
943 ps from the pin to the synchronizer replaces the period check, and no
hold check applies to them. In shift mode the stream and control ports keep
their functional budgets, and the scan ports take 5,000 ps.

6. Power supply
===============

6.1 Supply pins
---------------

The block has one supply domain with the nets VDD and VSS, and the SRAM
supply pins join the same nets. The block pins are the straps of the top
two grid layers, as the following table gives, in um. Each pitch holds one
VDD and one VSS strap. Offsets are strap centres from the core edge, which
lies 1.08 um inside the die edge.

===== ========== ===== ======= ===== ======
Layer Direction  Width Spacing Pitch Offset
===== ========== ===== ======= ===== ======
M8    horizontal 1.6   9.2     21.6  2.749
M9    vertical   1.6   0.8     21.6  5.4
===== ========== ===== ======= ===== ======

The straps follow the L, and none lies in the notch. Below M8 the grid has
rails on M1 and M2, straps on M5 at 10.8 um and on M6 at 5.4 um, and via stacks through
M6 and M7 from M5 to M8 (the specification, section 14). M7 carries no
supply strap.

6.2 Power and static drop
-------------------------

Power is measured at TT on the final netlist with extracted parasitics and
the testbench's workload at 943 ps, and the power check passes in run
r30. Sign-off's table of instances sums to 75.2 mW, the four SRAMs at
their Liberty figures of about 3.0 mW each; that part is an estimate.

The block's limit for the static drop is 3% of the supply on each rail.
The drop is 2.32% on VDD and 2.35% on VSS in run r30, and the drop check
passes. It is computed with every M9 strap held at the supply, so it
covers the block's grid from its pins to the cells and nothing outside the
block.

The share of the chip's drop budget that the block takes is not set in the
specification. Until it is, the chip must assume that the block uses its
whole 3% from the M9 pins inward, and hold the drop of its own grid up to
those pins within the rest of the chip's budget. The timing margins of
section 5.2 set no part aside for supply drop.

7. Scan
=======

Every flip-flop is a scan flip-flop (SDFH) on one of eight chains, as the
following table gives with the lengths of the netlist of runs r13 to r21
(run r13). The chains are stitched after placement and each is ordered by
clock arrival for hold (the specification, section 13.3).

====== ========== ============= ============== ================
Chain  Clock      scan_in       scan_out       Flip-flops
====== ========== ============= ============== ================
0      cfg_clk    scan_in[0]    scan_out[0]    112
1 to 7 clk        scan_in[i]    scan_out[i]    3,443 or 3,444
====== ========== ============= ============== ================

scan_en at 1 selects shift at every flip-flop and opens every clock gate,
and scan_en at 0 captures. The tester shifts chain 0 on cfg_clk and chains
1 to 7 on clk. The shift mode is timed with both clocks at 10 ns and
scan_en free, so it covers shift, capture and the scan_en edges between
them. SDFH has only an inverting
output, so every stage inverts the shifted value. The patterns must
therefore follow the chain order of the final database, which the flow
writes to ``scan_chains_reordered.txt`` among the reports of the run. The
shift simulation of the final netlist passes on all eight chains with no
wrong or unknown bit (run r20), and passes again in run r21.

In the functional mode scan_en must be held at 0. Capture is timed only at
the shift rate, and no at-speed capture is constrained.

8. SRAM macros
==============

The block holds four single-port SRAM macros of the kit, placed as the
following table gives. Sizes are those of the kit's abstracts. The macros
are placed at R0 or mirrored (MY), never rotated, and each lies flush with
the core edges.

================= ================ ========= ============= ================= ======
Instance          Macro            Words x   Size (um)     Lower left (um)   Orient
                                   bits
================= ================ ========= ============= ================= ======
u_transpose_ram0  fakeram7_64x256  64 x 256  33.25 x 46.8  1.080, 232.896    MY
u_transpose_ram1  fakeram7_64x256  64 x 256  33.25 x 46.8  107.528, 232.896  R0
u_line_ram_chroma fakeram_256x128  256 x 128 16.72 x 84.0  140.292, 1.104    MY
u_line_ram_luma   fakeram_256x128  256 x 128 16.72 x 84.0  218.612, 1.104    R0
================= ================ ========= ============= ================= ======

The macros' Liberty is a typical view only, and the same view serves the
SS and FF corners. Paths to and from the macros therefore carry a derate of
10%, and every timing and power figure that rests on them is an estimate.
Every SRAM input needs 50 ps of hold at every corner.

The kit ships no layout of these macros, and the flow writes each as an
empty cell into the block's GDS. The chip must put in a macro layout that
matches each abstract. The kit's behavioural model of fakeram_256x128 ORs a
write into the old word, and the kit has none for fakeram7_64x256. Chip
simulation must therefore use the project's own models in ``tb/macros/``,
which write the whole word.

9. Keep-outs
============

The keep-outs of the block are given in the following table.

=============================== ============= ================================================
Region                          Layers        Use
=============================== ============= ================================================
Notch                           all           free for motion compensation, nothing of the
                                              block
L, core                         M1 to M7      cells, M1 and M2 rails, signal and clock wires
                                              on M2 to M7, M5 and M6 straps, supply via
                                              landings on M7
L, core                         M8, M9        the block's supply straps and pins
L, core margin of 1.08 um       M4, M5        signal pins, no rows
Macro halo of 2 um              rows          no standard cell within 2 um of a macro, and
                                              the SRAM grid keeps the same 2 um
Transpose SRAM pin edges        cells         no standard cell within 10 um of either
                                              transpose SRAM's pin edge
=============================== ============= ================================================

The chip must place nothing in the L and route nothing over it on M1 to
M7. Over the L, M8 and M9 hold the block's supply straps, which the chip's
grid joins (section 6).

10. Chip requirements
=====================

The block assumes that the chip provides what the following table lists.

=========================== ==================================================
Item                        Requirement
=========================== ==================================================
clk                         943 ps clock at the clk pin, with its jitter
                            inside the 28 ps of setup and 8 ps of hold
                            uncertainty of section 5.2
cfg_clk                     10 ns clock at the cfg_clk pin, asynchronous to clk
Test clocks                 both clocks at one period of 10 ns or slower,
                            and at one phase, throughout scan test
Neighbour clocking          registers on the far side of every port clocked
                            at the block's mean arrival (section 5.1)
Resets                      rst_n and cfg_rst_n low at power-up, with both
                            clocks running until edge R4 of each domain
Stream neighbours           reset with the block, or restarted at a frame
                            boundary after a core reset alone (section 4.2)
scan_en                     held at 0 in the functional mode, and in scan
                            test changed only in the 5,000 ps after a
                            rising edge of the clocks (section 3.7)
Drivers                     every input driven as by BUFx2_ASAP7_75t_R or
                            stronger, clocks and resets included
Loads                       at most 4 fF on every output
Supply                      VDD and VSS on every M9 strap, with the chip's
                            drop up to the straps inside its budget less
                            the block's 3% (section 6.2)
Notch                       motion compensation, at the inter-sample pins
                            within the 360 ps budget
SRAM layouts                a layout of each macro matching the kit's abstract
=========================== ==================================================

11. Hand-off views
==================

``make handoff`` writes the views of the final routed database into
``build/handoff``. The LEF abstract and the two Liberty files are small
and are also kept in ``views/``, where sign-off holds them equal to the
ones just built. The views are given in the following table.

======================= ===========================================================
File                    Contents
======================= ===========================================================
vp9_ipr.gds             layout, with the SRAMs as empty cells (section 8)
vp9_ipr.v               final netlist, scan chains included
vp9_ipr.lef             abstract: the bounding box, the L as a polygon obstruction
                        on every layer the block draws, the notch obstructed on
                        every routing and cut layer, the 335 signal pins on M4
                        and M5, and VDD and VSS as 13 M8 and 11 M9 straps each
vp9_ipr_ss.lib          timing model at SS, func mode
vp9_ipr_ff.lib          timing model at FF, func mode
vp9_ipr_ss.spef         extracted parasitics
vp9_ipr_ff.spef         the same parasitics, since the kit has one set of
                        extraction rules
vp9_ipr_func.sdc        func constraints, written flat
vp9_ipr_shift.sdc       shift constraints, written flat
======================= ===========================================================

Each Liberty file is written in an OpenROAD session of its own with only
its corner loaded, from constraints without a driving cell, so that the
FF view keeps the fast clock-to-output. The models hold setup, hold and
clock-to-output arcs against clk and cfg_clk. They leave out the 5%
derates and the clock uncertainty of section 5.2. At the inputs they
therefore read 46 to 72 ps better than sign-off's port slacks on the same
database, while the outputs agree within 5 ps (run r21). The chip must
time the block's ports with its own derates and uncertainty, or flat.

``make check-views`` compares the LEF pins and the Liberty ports with the
netlist's ports and each port arc with its budget in the specification's
port budget table, and its self-test plants five faults, each of which
must be caught.

The LEF cannot show the L in another way, since the kit's technology LEF
has no overlap layer. Because the notch is obstructed on every layer, a
chip router that reads only the abstract cannot reach the inter-sample
pins on the two notch edges from motion compensation. Until the views
offer another outline, the chip must open the notch's obstruction in its
own copy of the abstract, or route those pins from the block's DEF.
