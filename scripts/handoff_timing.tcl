# ============================================================================
# handoff_timing.tcl : Liberty view and mode SDC at one corner
# ============================================================================

set out    [file normalize $::env(HANDOFF_DIR)]
set corner $::env(HANDOFF_CORNER)
set name   [dict get {slow ss fast ff} $corner]

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

# Each corner gets a session of its own: with both loaded, the fast view
# takes the slow corner's clock-to-output, which hides hold at the top.
source $::env(PLATFORM_TCL)
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_db $::env(ODB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The view is written with no driving cell at the ports, since the model
# counts the clock port's driver into every arc (about 25 ps). The calls
# are kept and made once the view is written, for the mode's SDC.
set mode $::env(HANDOFF_MODE)
set ::held_driving_cells {}
if {$mode eq "func"} {
    rename ::set_driving_cell ::handoff_set_driving_cell
    proc ::set_driving_cell {args} {
        lappend ::held_driving_cells $args
    }
}
read_sdc constraints/$mode.sdc
if {$mode eq "func"} {
    rename ::set_driving_cell {}
    rename ::handoff_set_driving_cell ::set_driving_cell
}

# ----------------------------------------------------------------------------
# Liberty view
# ----------------------------------------------------------------------------

# The port budgets count from the clock arrival at the register that the
# SDC names as reference, and the arcs from the clock port, so the
# reference's early and late arrival go into the view's header.
proc reference_arrival {clock} {
    set key [lindex [array names ::clock_arrival::chosen $clock,*] 0]
    set pin $::clock_arrival::chosen($key)
    set vertex [lindex [$pin vertices] 0]
    set arrival [list $clock [sta::get_full_name $pin]]
    foreach side {min max} {
        dict for {path seconds} [::clock_arrival::edges $vertex rise $side] {
            if {[lindex $path 0] eq $clock && [lindex $path 2] eq "rise"} {
                lappend arrival [format %.1f [sta::time_sta_ui $seconds]]
            }
        }
    }
    return $arrival
}

if {$mode eq "func"} {
    report_clock_latency -clocks {clk cfg_clk} -digits 1
    report_checks -path_delay min_max -format end -digits 1

    set raw $out/vp9_ipr_$name.lib.raw
    write_timing_model -library_name vp9_ipr_$name -cell_name vp9_ipr $raw

    # The view holds nominal delays, without the derates and the clock
    # uncertainty, so the reference is taken without derates as well. The
    # margins are then set again for the mode's SDC.
    unset_timing_derate
    report_worst_slack -max -digits 1
    set references [lmap clock {clk cfg_clk} { reference_arrival $clock }]
    source constraints/margins.tcl

    set model [open $raw]
    set text [read $model]
    close $model
    file delete $raw

    # The supplies come out as signal inputs; they become supply pins.
    regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
    regsub {(nom_voltage[^\n]*\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);\n" text
    foreach {supply type} {VDD primary_power VSS primary_ground} {
        regsub "pin\\(\"$supply\"\\) \\{\[^\}\]*\\}" $text \
            "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }" text
    }

    set model [open $out/vp9_ipr_$name.lib w]
    puts $model "/* ==========================================================================="
    puts $model "   vp9_ipr_$name.lib : timing view of vp9_ipr at [string toupper $name], from make handoff"
    puts $model "   ==========================================================================="
    puts $model "   Written by scripts/handoff_timing.tcl (write_timing_model) from the routed"
    puts $model "   database with extracted parasitics, func mode, clock tree built."
    puts $model ""
    puts $model "   Delays are nominal, without the mode's derates and clock uncertainty."
    puts $model "   Arcs count from the clock ports. The port budgets count from the clock"
    puts $model "   arrival at the reference register of the SDC, nominal, early and late"
    puts $model "   in ps:"
    foreach reference $references {
        puts $model [format "     %-8s %-48s %7s %7s" {*}$reference]
    }
    puts $model "*/"
    puts -nonewline $model $text
    close $model

    foreach call $::held_driving_cells {
        set_driving_cell {*}$call
    }
}

# ----------------------------------------------------------------------------
# Mode SDC
# ----------------------------------------------------------------------------

# As sign-off reads the mode, resolved against this layout's clock arrival
# at the slow corner
if {$corner eq "slow"} {
    write_sdc -no_timestamp $out/vp9_ipr_$mode.sdc
}
