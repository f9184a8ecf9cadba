# ---------------------------------------------------------------
# hold_chains.tcl  Hold chains of both hold stages
# ---------------------------------------------------------------
# Sourced after flow/common/top_closure.tcl by the frozen top's hold stage
# (flow/rxe_top/eco_hold.tcl) and the kit ECO's (flow/eco/top_eco_hold.tcl).
# Kept apart from top_closure.tcl, which the ECO stages read too, so that
# a change here reruns only the hold stages.

# ===============================================================
# Hold chains
# ===============================================================
# repair_timing -hold can leave an endpoint under its margin (RSZ-0064):
# on the 1.0.1 rebuild's first pass it stopped at -36.3 ps on res_ready
# into u_result_merge's credit_return_q, whose path has over 300 ps of
# setup at SS. A chain of BUFx2 cells inserted at the endpoint, one at a
# time (insert_buffer -load_pins), adds about 11 ps at FF and 25 ps at SS
# each. An endpoint takes a buffer only while its worst setup, less 30 ps,
# stays at the setup target, and at most max_per_pin of them; the stage
# takes at most max_total. Output ports are left to the repair. Returns
# {added chained skipped}: the buffers added, a dict of endpoint to chain
# length, and a dict of endpoint to the reason it was left.
proc closure::hold_chains {margin max_per_pin max_total} {
    variable setup_target
    set added   0
    set chained [dict create]
    set skipped [dict create]
    while {$added < $max_total} {
        # A path search frees the paths of the one before, so the
        # endpoints are taken by name first.
        set names {}
        foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 \
                          -endpoint_path_count 1 -sort_by_slack] {
            lappend names [get_full_name [get_property $path endpoint]]
        }
        set pins {}
        foreach name $names {
            if {[dict exists $skipped $name]} continue
            if {[get_ports -quiet $name] ne ""} {
                dict set skipped $name "output port"
                continue
            }
            if {[dict exists $chained $name] && [dict get $chained $name] >= $max_per_pin} {
                dict set skipped $name "chain of $max_per_pin buffers"
                continue
            }
            set pin [get_pins $name]
            set setup_paths [find_timing_paths -to $pin -path_delay max]
            if {![llength $setup_paths]} {
                dict set skipped $name "no setup path"
                continue
            }
            set setup [get_property [lindex $setup_paths 0] slack]
            if {$setup - 30.0 < $setup_target} {
                dict set skipped $name "setup [format %.1f $setup] ps"
                continue
            }
            lappend pins $pin
        }
        if {![llength $pins]} break
        foreach pin $pins {
            if {$added >= $max_total} break
            set name [get_full_name $pin]
            if {[catch {insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R \
                            -buffer_name eco_hold_chain -net_name eco_hold_chain_net} message]} {
                dict set skipped $name "insert_buffer: $message"
                continue
            }
            dict incr chained $name
            incr added
        }
    }
    return [list $added $chained $skipped]
}

