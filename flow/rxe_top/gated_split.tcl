# ---------------------------------------------------------------
# gated_split.tcl  Split of long entry-gate clock nets on a routed top
# ---------------------------------------------------------------
# Each entry gate of the staging lists drives its flops itself (clock
# tree stage, flow/rxe_top/cts.tcl). A gated net whose worst register
# clock pin reads more than the guard on the extraction loaded in the
# session has its flops halved along the longer side of their box, and
# each half hangs on a BUFx12f (LVT, as the trees) at its own centre,
# which the gate drives. The ECO stage splits on its routed extraction
# before its whole reroute; the hold stage splits again on the ECO's
# extraction, whose clock wires it keeps, so that each net is judged on
# the route that stays.

proc gated_nets {block} {
    set nets {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm GCLK]
        set net    [$output getNet]
        if {$net eq "NULL"} continue
        # Register clock pins are split; a clock buffer that the tree
        # builder hung on the net (a delay buffer) stays on the gate.
        set loads {}
        foreach pin [$net getITerms] {
            if {$pin eq $output} continue
            set sta_pin [get_pins [$pin getName]]
            if {[get_property $sta_pin is_register_clock]} {
                lappend loads $pin
            } elseif {![string match BUF* [[[$pin getInst] getMaster] getName]]} {
                set loads {}
                break
            }
        }
        if {[llength $loads] >= 2} {
            lappend nets $inst $net $loads
        }
    }
    return $nets
}

proc worst_pin_slew {loads} {
    set worst 0.0
    foreach pin $loads {
        set sta_pin [get_pins [$pin getName]]
        set slew [expr {max([get_property $sta_pin slew_max_rise], [get_property $sta_pin slew_max_fall])}]
        set worst [expr {max($worst, [sta::time_ui_sta $slew] * 1e12)}]
    }
    return $worst
}

# Splits every gated net over guard_ps (worst register clock pin, over
# the loaded corners), writes one line per gate to the open channel
# report, and returns {worst_before buffers nets}: the worst pin read,
# the buffers added, and the nets whose pins changed (the gates' nets
# and the new halves).
proc split_gated_nets {block guard_ps prefix report} {
    set dbu    [$block getDbUnitsPerMicron]
    set count  0
    set worst_before 0.0
    set changed_nets {}
    foreach {gate net loads} [gated_nets $block] {
        set worst [worst_pin_slew $loads]
        set worst_before [expr {max($worst_before, $worst)}]
        if {$worst <= $guard_ps} continue
        puts $report [format "%-64s %6d %10.1f" [$gate getName] [llength $loads] $worst]
        lappend changed_nets $net
        set xs [lmap pin $loads {lindex [[$pin getInst] getLocation] 0}]
        set ys [lmap pin $loads {lindex [[$pin getInst] getLocation] 1}]
        set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                        ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
        set sorted [lsort -integer -command [list apply {{axis a b} {
            expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
        }} $axis] $loads]
        set half [expr {[llength $sorted] / 2}]
        foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
            set sx 0
            set sy 0
            foreach pin $group {
                lassign [[$pin getInst] getLocation] x y
                incr sx $x
                incr sy $y
            }
            set cx [expr {$sx / double([llength $group]) / $dbu}]
            set cy [expr {$sy / double([llength $group]) / $dbu}]
            set name ${prefix}_$count
            insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L \
                -load_pins [lmap pin $group {get_pins [$pin getName]}] \
                -location [list $cx $cy] -buffer_name $name -net_name ${name}_net
            # insert_buffer appends a number to the names it is given, so
            # the new net is found through a flop of the group
            set half_net [[lindex $group 0] getNet]
            $half_net setSigType CLOCK
            lappend changed_nets $half_net
            incr count
        }
    }
    return [list $worst_before $count $changed_nets]
}
