.. ===========================================================================
.. r08_engine_copies.rst : engine control copies, synthesis to placement
.. ===========================================================================

=================================================
r08 Engine control copies, through placement
=================================================

1. Run
======

Synthesis, floorplan, global and detailed placement (``make place``, three
threads) of the transform engine with its control registers copied per lane
group, with the flow of commit 6bcfc37, whose placement scripts are those
of the later commits. The RTL change is the one that the worst paths of r04
and r07 call for: each of them ends in a select that a single register, or
the engine's same-cycle take decision, drives across both networks.

2. Change
=========

The stage-1 constant select of every rotation no longer depends on the take
decision. A 4x4 beat from the port takes its constant set from the block's
row type, which the interface holds over the block, and the select is
loaded one cycle ahead into 6 to 12 copies per rotation, each driving an
even share of the partial-product rows. The other broadcast controls are
copied per lane or per group of four rows, and the copies carry a keep
attribute: without it, synthesis had merged the existing per-lane mode
copies back into about two registers a bit (for example 509 loads on one
bit of the stage-4 rounding control). The most loads on one register bit of
the engine, after generic synthesis, are given in the following table.

====== ========================================= ========== ==========
Stage  Source                                    Before     After
====== ========================================= ========== ==========
s0     8-point and 16-point plan                 1,024      8
s0     16-point slot, 4x4 column valid           484        13
s1     8-point constant select                   1,118      61
s1     16-point constant select                  934        64
s2     stage-1 rounding control                  429        removed
s5     stage-4 rounding control                  509        removed
s8     first-half flag                           162        12
s8     8-point wide flag                         256        16
s3-s9  rotation selects                          300 to 548 64
====== ========================================= ========== ==========

Registers with more than 128 loads went from 33 to 6. The testbench passed
its sixteen items with the figures unchanged (block32_cycles 256,
intra4_interval_cycles 8, latency4_cycles 16, recon_loop_cycles 4), the
four-state run passed, and the engine's unit bench gave a cycle-exact trace
of its ports against the previous RTL over eight seeds.

3. Figures
==========

The figures are given in the following table, against r07 on the previous
RTL.

================================== ============== ==============
Figure                             r07            r08
================================== ============== ==============
Cells after synthesis              168,280        165,299
  transform engine                 133,173        130,214
  engine flip-flops                19,045         19,757
Setup WNS, SS, ideal clocks        -1,368 ps      -631 ps
Setup TNS                          -2,298 ns      -824 ns
Hold WNS, FF, before repair        --             -3.6 ps
Engine stage slack spread          1,682 ps       838 ps
================================== ============== ==============

The stage slacks were, from s0 to s11, -175, -631, -242, +55, +184, -105,
+147, +207, -120, +91, +192 and +84 ps. The resizing step inserted 4,571
buffers in 1,813 nets.

4. Worst path
=============

The worst path now starts in the coefficient buffer, whose output-valid
register selects the 128 data bits of the beat behind four BUFx16f, and
runs through the 4x4 port adder into stage 1 of the 16-point network::

    u_coef_buf/s_valid$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)       99.0
    u_coef_buf/wire4721/Y (BUFx16f_ASAP7_75t_R)     fanout 72  517.1
    u_coef_buf/_1518_/Y (OA211x2_ASAP7_75t_R)                    661.3
    ...
    u_xform/u_net16/g_half[0].s1_vrow[14]$_DFF_P_/D            1509.5   slack -631.2

The remaining long paths have the same form: a copy of about 64 loads in
the RTL maps to 130 to 150 gate pins and still gets three or four buffers
(s2, s5, s8), and the engine's output controls (the 16-point half flag with
776 loads, the drain start with 284) were not copied.

5. Not checked
==============

The change has been taken through placement only. The clock tree, routing
and sign-off of r07 are of the previous RTL. The build with LANES = 16 was
simulated at the engine's unit bench but not synthesized.
