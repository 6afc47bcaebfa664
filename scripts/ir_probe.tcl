# ============================================================================
# ir_probe.tcl : static drop of the power grid on a placed database
# ============================================================================

# An estimate for choosing the grid before routing, not a sign-off figure:
# sign-off's ir check on the final layout, with the workload's power, is
# the judge. The power map is fixed: each SRAM at its workload power of run
# r09 (fakeram7_64x256 7.0 mW, fakeram_256x128 8.0 mW) and 63 mW over the
# standard cells in proportion to their area, 93 mW in all. The grid is fed
# over its block pins (M8 and M9 straps).
#
# Environment: ODB (a placed database), OUT (folder for the voltage files),
# and optionally PDN_VARIANT, a grid script that replaces the database's
# grid before the analysis. Prints the worst drop of each rail and the drop
# at each SRAM; it judges nothing.

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ODB)

if {[info exists ::env(PDN_VARIANT)]} {
    pdngen -ripup
    source $::env(PDN_VARIANT)
    pdngen
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Sheet resistance from the platform's per-micron values (kilohm per um) at
# each layer's minimum width; M8 and M9 take M7's, which the platform lacks.
# Cuts take the platform's per-cut values.
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_text [read $handle]
close $handle
set m7_sheet ""
foreach line [split $rc_text "\n"] {
    if {[regexp {set_layer_rc -layer (M[1-7]) -resistance ([0-9.eE+-]+)} $line -> name value]} {
        set layer [$tech findLayer $name]
        set sheet [expr {$value * [$layer getWidth]}]
        $layer setResistance $sheet
        if {$name eq "M7"} {
            set m7_sheet $sheet
        }
    } elseif {[regexp {set_layer_rc -via (V[0-9]) -resistance ([0-9.eE+-]+)} $line -> name value]} {
        [$tech findLayer $name] setResistance [expr {$value * 1000.0}]
    }
}
if {$m7_sheet eq ""} {
    error "ir_probe.tcl: no M7 resistance in the platform's setRC.tcl"
}
foreach name {M8 M9} {
    [$tech findLayer $name] setResistance $m7_sheet
}

# Power map
set macro_watts [dict create fakeram7_64x256 0.0070 fakeram_256x128 0.0080]
set cell_watts  0.063
set cell_area   0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
if {$cell_area <= 0.0} {
    error "ir_probe.tcl: no standard cells in [file tail $::env(ODB)]"
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set watts [dict get $macro_watts [$master getName]]
    } elseif {[$master getType] eq "CORE"} {
        set watts [expr {$cell_watts * double([$master getWidth]) * [$master getHeight] / $cell_area}]
    } else {
        set watts 0.0
    }
    psm::set_inst_power $inst [sta::cmd_scene] $watts
}

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0

foreach net {VSS VDD} {
    set file [file join $::env(OUT) $net.voltage.csv]
    analyze_power_grid -net $net -source_type FULL -voltage_file $file
    # Worst drop at each SRAM, from the voltage file (instance, pin, layer,
    # x, y, volts), which lists a macro once for each of its nodes
    set worst [dict create]
    set handle [open $file]
    gets $handle
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] name pin layer x y volts
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
            set drop [expr {$net eq "VDD" ? 0.7 - $volts : $volts}]
            if {![dict exists $worst $name] || $drop > [dict get $worst $name]} {
                dict set worst $name $drop
            }
        }
    }
    close $handle
    if {[dict size $worst] != 4} {
        error "ir_probe.tcl: [dict size $worst] SRAMs in $file, expected 4"
    }
    dict for {name drop} $worst {
        puts [format "ir_probe.tcl: %s %s drop %.2f%%" $net $name [expr {100.0 * $drop / 0.7}]]
    }
}
