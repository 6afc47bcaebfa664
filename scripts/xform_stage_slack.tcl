# ============================================================================
# xform_stage_slack.tcl : worst setup slack of each transform engine stage
# ============================================================================

# Endpoints are the D pins of the registers under u_xform, grouped by the
# stage that each register ends. The stage-balance target is 15% of the
# period.

source $::env(PROJECT_DIR)/flow/open_db.tcl
puts "parasitics: [::load_parasitics]"

set target 141.0

# Rows in pipeline order. The transpose's write word, read register and
# column buffer lie between the row pass and the column pass, and output is
# the read of the output buffer into the residual register.
set rows {intake s0 s1 s2 s3 s4 s5 s6 s7 s8 s9 s10 s11 s12 write read column output}
set required [lrange $rows 0 end-1]

# ----------------------------------------------------------------------------
# Stage of each register, from the RTL
# ----------------------------------------------------------------------------

# Names are taken below u_xform, without escapes or the suffix that
# synthesis adds. The first rule that matches decides. A stage register
# carries its stage in its name (s1_, or l8_ where synthesis named it after
# the stage's logic). Synthesis names some network registers after the port
# that they drive, and leaves a few anonymous; an anonymous one takes the
# stage after that of the engine register that starts its worst path. The
# stage 0 slots and net16's stage 4 half take the names of the wires that
# mask them (now8, now16, half_s4). The
# staging and the output buffer end the last stage of whichever network
# fills them (3 for a 4x4 pair, 9 for net8, 12 for net16), and rs_data
# ends stage 3 on the 4x4 bypass or else the output buffer's read, each
# judged by its worst path.
set stage_rules {
    {^(ib_value|pl_beat)\[}                              intake
    {^(now8|now16)\[}                                    s0
    {^u_net16/g_half\[\d+\]\.half_s4$}                   s4
    {(?:^|[/.])s(\d+)_}                                  number
    {^u_net(?:8|16)/(?:.*[/.])?l(\d+)_}                  number
    {^u_net8/even16\[}                                   s9
    {^u_net8/out_(col|tag|valid|wide)(\[|$)}             s8
    {^u_net16/out_(col|tag|valid|adst|half)(\[|$)}       s11
    {^u_net(?:8|16)/quad_(col|tag|valid|wht)(\[|$)}      s2
    {^u_net16/g_last\[\d+\]\.sub_s10$}                   s10
    {^u_net16/g_s9_sel\[\d+\]\.sub$}                     s8
    {^u_net(?:8|16)/_\d+_$}                              anonymous
    {^u_transpose/quad_tile\[}                           s3
    {^(u_transpose/stg_value|fifo_value)\[}              network
    {^rs_data\[}                                         residual
    {^u_transpose/ram_wdata\[}                           write
    {^u_transpose/rd_word\[}                             read
    {^u_transpose/rdx_value\[}                           column
}

# Control of the engine, which ends no datapath stage: the planner and its
# copies, the block queue, the input buffer's and the output buffer's state,
# and the transpose's drain, fill and SRAM port registers
set control_rules {
    {^(busy_col|busy_row|c_index|stg_wait|tile_busy|next8_mode|pl_n8_plan|pl_n16_plan)(\[|$)}
    {^g_(rows|gather8|gather16|tile_row)\[\d+\]\.(g_byte\[\d+\]\.)?(pl_n8|pl_n16|qc_half)\w*_copy(\[|$)}
    {^(q_\w+|qc_\w+|qr_\w+|in_\w+|pg_\w+|f_tc|row_done_q|row_done_set)(\[|$)}
    {^(ib_adst|ib_beats|ib_hold|ib_issued|ib_q|ib_r|ib_row|ib_size|ib_used|ib_w)(\[|$)}
    {^(drain_\w+|fifo_beat|fifo_beats|fifo_last|fifo_ready|fifo_rp|fifo_shift|fifo_used|fifo_wp)(\[|$)}
    {^(rs_filling|rs_full|rs_pick|rs_valid|rs_valid_q|rs_last|rs_last_q)(\[|$)}
    {^u_transpose/(drain_\w+|fill_\w+|ram_addr|ram_ce|ram_we|rd_last|rd_page|rd_row|rd_valid)(\[|$)}
    {^u_transpose/g_tile_sel\[\d+\]\.tile_(go|hot)_copy(\[|$)}
}

proc local_name {name} {
    regsub {^u_xform/} [string map {\\ {}} $name] {} name
    regsub {\$_.*$} $name {} name
    return $name
}

# Row of a register by name alone: a row, control, none, or the kind of
# rule that its worst path settles
proc name_rule {name} {
    foreach {pattern kind} $::stage_rules {
        if {[regexp $pattern $name -> number]} {
            if {$kind eq "number"} {
                return s$number
            }
            return $kind
        }
    }
    foreach pattern $::control_rules {
        if {[regexp $pattern $name]} {
            return control
        }
    }
    return none
}

# Start of the worst setup path into a D pin, an instance or a port. With
# inside, the worst that starts in the engine, so that the reset's path
# into a valid bit does not decide its stage.
proc worst_start {pin inside} {
    set paths [find_timing_paths -to $pin -path_delay max -sort_by_slack \
        -group_path_count 20 -endpoint_path_count 20 -unique_paths_to_endpoint]
    foreach path $paths {
        set start [get_property $path startpoint]
        set cell [get_cells -quiet -of_objects $start]
        set name [expr {[llength $cell] ? [get_full_name $cell] : [get_full_name $start]}]
        if {!$inside || [string match u_xform/* $name]} {
            return $name
        }
    }
    return ""
}

# Row of a register, resolved through its worst path where the name leaves
# it open
proc row_of {inst} {
    if {[dict exists $::row_cache $inst]} {
        return [dict get $::row_cache $inst]
    }
    set name [local_name $inst]
    set row [name_rule $name]
    if {$row in {anonymous network residual}} {
        set start [worst_start [get_pins $inst/D] [expr {$row ne "residual"}]]
        set from none
        set number -1
        if {[string match u_xform/* $start]} {
            set from [row_of $start]
            regexp {^s(\d+)$} $from -> number
        }
        set network [regexp {^u_xform/u_net(8|16)/} $start]
        # net16 reads net8's even16 in its own last stage.
        if {[string match u_xform/u_net8/even16* $start]} {
            set number 11
        }
        switch $row {
            anonymous {
                set row [expr {$number >= 0 ? "s[expr {$number + 1}]" : "none"}]
            }
            network {
                set row none
                foreach last {3 9 12} {
                    if {$number >= 0 && $number <= $last} {
                        set row s$last
                        break
                    }
                }
            }
            residual {
                set row [expr {$network && $number >= 0 && $number < 3 ? "s3" : "output"}]
            }
        }
        if {$row eq "none"} {
            error "xform_stage_slack.tcl: $name ends no known stage, its worst path starts at $start ($from)"
        }
    }
    dict set ::row_cache $inst $row
    return $row
}

# True when a tie cell drives the pin's net
proc tied {pin} {
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
        if {[get_property $other direction] eq "output"
            && [string match TIE* [get_property [get_lib_cells -of_objects [get_cells -of_objects $other]] name]]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Worst slack of each row
# ----------------------------------------------------------------------------

set row_cache {}
set unknown {}
set tied_count 0
set control_count 0
set worst {}
set where {}
set count {}
foreach inst [all_registers -cells] {
    set name [get_full_name $inst]
    if {![string match u_xform/* $name]} continue
    set pin [get_pins -quiet $name/D]
    if {![llength $pin]} continue
    set rule [name_rule [local_name $name]]
    if {$rule eq "none"} {
        lappend unknown [local_name $name]
        continue
    }
    if {$rule eq "control"} {
        incr control_count
        continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} {
        # A D pin tied to a constant has no path. Any other has a fault.
        if {[tied $pin]} {
            incr tied_count
            continue
        }
        error "xform_stage_slack.tcl: $name/D has no setup check"
    }
    set row [row_of $name]
    dict incr count $row
    if {![dict exists $worst $row] || $slack < [dict get $worst $row]} {
        dict set worst $row $slack
        dict set where $row $name
    }
}

# A register that no rule places fails the table, so that a new datapath
# register cannot drop out of it unseen.
if {[llength $unknown]} {
    error "xform_stage_slack.tcl: [llength $unknown] registers under u_xform match no stage and no control rule, first [lrange $unknown 0 4]"
}
foreach row $required {
    if {![dict exists $worst $row]} {
        error "xform_stage_slack.tcl: no register ends stage $row"
    }
}

puts [format "%-7s %10s %12s  %s" stage endpoints "slack (ps)" "worst endpoint"]
foreach row $rows {
    if {![dict exists $worst $row]} continue
    puts [format "%-7s %10d %12.1f  %s" $row [dict get $count $row] [dict get $worst $row] [dict get $where $row]]
}

set slacks [dict values $worst]
set spread [expr {[tcl::mathfunc::max {*}$slacks] - [tcl::mathfunc::min {*}$slacks]}]
puts "$control_count control registers of the engine, left out"
puts "$tied_count stage registers with a tied D pin, left out"
puts [format "spread %.1f ps, target %.1f ps" $spread $target]
if {$spread > $target} {
    error "xform_stage_slack.tcl: stage slack spread [format %.1f $spread] ps exceeds $target ps"
}
