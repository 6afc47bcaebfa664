# ============================================================================
# slew_vt.tcl : slew misses mended by Vt swaps on the routed database
# ============================================================================

# The flow repairs slew last at global route, on its own estimates. In run
# r33 sign-off's extraction still put two routed nets 1 to 1.5% over the
# limit at SS, both driven by RVT cells. A faster Vt of the same cell has
# the same outline and pins, so the driver is swapped with no new wiring.
# The nets are judged on an extraction of the routed database (ECO_STEP
# extract of flow/eco.tcl), which is read from SPEF here.
foreach name {ODB SPEF OUT_ODB} {
    if {![info exists ::env($name)]} {
        error "slew_vt.tcl: $name is not set"
    }
}
set ::env(SPEF_SLOW) $::env(SPEF)
set ::env(SPEF_FAST) $::env(SPEF)
source $::env(PROJECT_DIR)/flow/open_db.tcl
::load_parasitics
array unset ::clock_arrival::chosen
read_sdc $::sdc_file
::load_parasitics

# A pin within 10% of its limit counts as a miss, which covers the
# difference between this extraction and sign-off's. Hold after a swap
# must keep 10 ps at FF, or the swap is taken back. Registers and latches
# keep their Vt, which the clock tree was balanced for.
set slew_margin 10
set hold_margin 10.0
set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}

proc ::slew_pins {margin} {
    utl::redirectStringBegin
    report_check_types -max_slew -max_count 5000
    set text [utl::redirectStringEnd]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $line -> pin limit slew]
            && $slew > $limit * (1.0 - $margin / 100.0)} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

# Report names carry bus brackets unescaped, which get_pins reads as a
# pattern. A port is listed by its own name, which is also its net's.
proc ::net_of {name} {
    set escaped [string map {[ \\[ ] \\]} $name]
    foreach pin [list [get_pins -quiet $name] [get_pins -quiet $escaped]] {
        if {[llength $pin] == 1} {
            return [get_nets -of_objects $pin]
        }
    }
    foreach port [list [get_ports -quiet $name] [get_ports -quiet $escaped]] {
        if {[llength $port] == 1} {
            return [get_nets [get_full_name $port]]
        }
    }
    error "slew_vt.tcl: no single pin or port named $name"
}

proc ::worst_hold_through {pin} {
    set paths [find_timing_paths -path_delay min -through $pin -scenes fast -group_path_count 1]
    if {![llength $paths]} {
        return 1e6
    }
    return [get_property [lindex $paths 0] slack]
}

report_check_types -max_slew -violators

# Drivers of the nets with a pin near or over the limit
set drivers [dict create]
foreach name [::slew_pins $slew_margin] {
    set net [::net_of $name]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $driver]
    }
}
puts "slew_vt.tcl: [dict size $drivers] drivers of nets within ${slew_margin}% of the slew limit"

# Swaps, each kept only if hold still holds
set swapped 0
set kept {}
dict for {name pin} $drivers {
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    set target [string map $faster $master]
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} {
        puts "slew_vt.tcl: $name ($master) is a register, left as it is"
        continue
    }
    if {$target eq $master || [[sta::sta_to_db_inst $inst] isDoNotTouch]} {
        puts "slew_vt.tcl: $name ($master) has no faster Vt to take"
        continue
    }
    set cell [get_lib_cells -quiet */$target]
    if {![llength $cell]} {
        puts "slew_vt.tcl: $name has no library cell $target"
        continue
    }
    set hold_before [::worst_hold_through $pin]
    replace_cell $inst [lindex $cell 0]
    set hold_after [::worst_hold_through $pin]
    if {$hold_after < $hold_margin && $hold_after < $hold_before} {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
        puts [format "slew_vt.tcl: %s back to %s, hold at FF %.1f ps" $name $master $hold_after]
        continue
    }
    puts [format "slew_vt.tcl: %s %s to %s, hold at FF %.1f to %.1f ps" $name $master $target \
        $hold_before $hold_after]
    lappend kept "$name $master $target"
    incr swapped
}

report_check_types -max_slew -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set left [::slew_pins 0]
puts "slew_vt.tcl: $swapped cells swapped, [llength $left] pins still over the limit"
foreach pin [lrange $left 0 9] {
    puts "    $pin"
}

set report [open [file join $::env(REPORTS_DIR) 5_5_slew_vt.txt] w]
puts $report "# cells swapped by flow/slew_vt.tcl: instance, master before, master after"
foreach line $kept {
    puts $report $line
}
close $report

write_db $::env(OUT_ODB)
