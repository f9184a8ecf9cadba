# ---------------------------------------------------------------
# hold_chains.tcl  Hold chains and neighbour reroute of both hold stages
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

# ===============================================================
# Neighbours of the changed cells
# ===============================================================
# The incremental detailed route of the 1.0.1 rebuild's first hold pass
# stopped twice with DRT-1231 (a pin without access point) on the SI pin
# of a u_counters register, on nets that the pass had not touched, and
# each new attempt routed the whole top again for about 40 minutes.
# Destroying a failing net's wires let the next attempt pass that pin.
# The cause found was the hold repair's dead cells (below); as a further
# guard, the nets of the cells that abut a new or moved cell in its row,
# within two sites, lose their wires ahead of the first attempt. Clock
# nets and nets of more than eight pins keep theirs; the retry stays.
proc closure::abutting_nets {block insts} {
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set reach [expr {2 * $site}]
    set own [dict create]
    foreach inst $insts {
        dict set own [$inst getName] 1
    }
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set nets [dict create]
    foreach inst $insts {
        set box [$inst getBBox]
        if {![dict exists $rows [$box yMin]]} continue
        set left  [expr {[$box xMin] - $reach}]
        set right [expr {[$box xMax] + $reach}]
        foreach cell [dict get $rows [$box yMin]] {
            lassign $cell x0 x1 other
            if {$x1 < $left || $x0 > $right || [dict exists $own [$other getName]]} continue
            foreach pin [$other getITerms] {
                set net [$pin getNet]
                if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
                if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 8} continue
                dict set nets [$net getName] $net
            }
        }
    }
    return [dict values $nets]
}

# ===============================================================
# Dead cells that the hold repair leaves
# ===============================================================
# On the 1.0.1 rebuild's first hold pass, repair_timing -hold reported 136
# hold buffers, and 5,058 new BUFx2 cells were in the block after it
# (a probe session that stopped after the legalization). Legalization
# then placed all of them, which moved the neighbours' pin access: the
# detailed route stopped with DRT-1231 on the SI pin of a u_counters
# register whose net the stage had not touched. A cell that the stage
# added (not in the dict before) and whose outputs drive nothing is taken
# out, with its output nets, until none is left. Cells that were there
# before the stage, such as the clock tree's dummy loads, are left alone.
# Returns the number of cells removed.
proc closure::remove_dead_cells {block before} {
    set removed 0
    while 1 {
        set dead {}
        foreach inst [$block getInsts] {
            if {[dict exists $before [$inst getName]]} continue
            set outputs 0
            set loaded 0
            foreach pin [$inst getITerms] {
                if {![$pin isOutputSignal]} continue
                incr outputs
                set net [$pin getNet]
                if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                    incr loaded
                }
            }
            if {$outputs && !$loaded} {
                lappend dead $inst
            }
        }
        if {![llength $dead]} break
        foreach inst $dead {
            set nets {}
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend nets [$pin getNet]
                }
            }
            odb::dbInst_destroy $inst
            foreach net $nets {
                if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                    odb::dbNet_destroy $net
                }
            }
            incr removed
        }
    }
    return $removed
}
