# ============================================================================
# cts_pre.tcl : clock wires and SRAM clock pins before the tree
# ============================================================================

# Clock wires are estimated on M5, where the tree's trunks route; the
# platform's default is about 2.7 times M5's resistance.
set_wire_rc -clock -layer M5

# The tree builder gives macros a tree of their own, balanced apart from the
# flip-flops. The SRAM clock pins are taken off clk here and joined to the
# register tree after it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set pin [$inst findITerm clk]
    if {$pin eq "NULL"} {
        error "cts_pre.tcl: macro [$inst getName] has no clk pin"
    }
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getName] ne "clk"} {
        error "cts_pre.tcl: clk pin of [$inst getName] is not on net clk"
    }
    $pin disconnect
    lappend ::sram_clock_pins [$inst getName]
}
if {[llength $::sram_clock_pins] != 4} {
    error "cts_pre.tcl: [llength $::sram_clock_pins] SRAM clock pins found, expected 4"
}
puts "cts_pre.tcl: clock pins of [join $::sram_clock_pins {, }] taken off clk"
