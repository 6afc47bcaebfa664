# ============================================================================
# query.tcl : constraint queries that stop on an empty match
# ============================================================================

# A constraint whose object list is empty applies to nothing without a
# warning, so every query in these files goes through found.
proc ::found {kind args} {
    set objects [get_$kind -quiet {*}$args]
    if {[llength $objects] == 0} {
        error "SDC: get_$kind $args matches nothing"
    }
    return $objects
}

proc ::inputs {pattern} {
    return [::found ports -filter "direction == input" $pattern]
}

proc ::outputs {pattern} {
    return [::found ports -filter "direction == output" $pattern]
}

proc ::registers {clock} {
    set objects [all_registers -clock [::found clocks $clock]]
    if {[llength $objects] == 0} {
        error "SDC: all_registers -clock $clock matches nothing"
    }
    return $objects
}
