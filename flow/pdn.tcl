# ============================================================================
# pdn.tcl : power grid, rails to the M8/M9 block pins
# ============================================================================

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The M5 straps stand 10.8 um apart, twice the platform's pitch. Each one
# takes a via stack from every M2 rail, and after the first iterations of
# the detailed route in run r26, 950 of its 1,761 metal-spacing markers
# touched VDD or VSS. The grid probe on the placed database of run r29 read
# 2.18% on VDD and 1.40% on VSS with this pitch, against 1.36% with 5.4 um.
#
# M7 carries signals only, and M6 runs east-west like M8. The M8 straps
# therefore lie in the gaps between M6 pairs and join the M5 straps by
# stacks through M6 and M7, at a cut pitch that keeps the kit's V6 spacing
# of 45 nm. Offsets are strap centres from the core edge.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 10.8 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 9.2   -pitch 21.6 -offset 2.749
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 0.8   -pitch 21.6 -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Seven rows of cuts in each M5 to M8 stack keep its M6 landing at 0.522
# um, under M6's 640 nm width limit (M6.W.2). With rows across the whole
# 1.6 um M8 strap, every landing stood 1.536 um tall and V7's end cuts
# lacked M7 enclosure (V7.M7.EN.1), the two rules that failed in run r21.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supply pins are M4 bars across the macro, crossed here by M5
# straps that join the core grid's M6 and, by stacks through M6 and M7 at
# the core grid's cut pitch, its M8 straps above the macro. Without the
# stacks the core grid's stacks stop at the macro's halo, so that a macro's
# current ran sideways on M6 to its edges: the static drop of run r09 was
# 5.39% at transpose SRAM 0, against 2.2% at any standard cell. The grid
# probe on the placed database of run r09 (scripts/ir_probe.tcl, same power
# map) read 5.29% on VSS with the old grid and 0.84% with the stacks.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells {fakeram7_64x256 fakeram_256x128} -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}

add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
