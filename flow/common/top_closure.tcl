# ---------------------------------------------------------------
# top_closure.tcl  Closure margins and threshold swaps of both tops
# ---------------------------------------------------------------
# Shared by the frozen top's threshold swap (flow/rxe_top/eco_vt.tcl) and
# the kit ECO's (flow/eco/top_eco_vt.tcl), and read by both hold stages
# for their margin. The margins and how they were derived are in the
# design specification, section 6.6 (Closure margins of the top).

namespace eval closure {
    # Hold at SS and FF on the flow's extraction: the goal of the hold
    # loop, and the guard that every threshold swap keeps.
    variable hold_target 7.0
    # Sign-off's hold aim at FF, which the swap stage reports against
    variable hold_aim 5.0
    # Setup at SS after the swap: its goal, and sign-off's aim
    variable setup_target 12.0
    variable setup_aim    10.0
    # Port register clock arrival against the mean of all registers, in
    # ps either way, at every corner in the session: the swap's goal,
    # sign-off's aim, and the figure past which the stage stops.
    variable port_bound 48.0
    variable port_aim   50.5
    variable port_stop  53.0
    # Rounds of the setup swap
    variable setup_rounds 60
    # Setup at SS on the ECO stage's extraction, under which the ECO stage
    # stops: the hold loop and the swap after it repair on its extraction.
    # The swap has shown about 20 ps at SS on paths of many cells; a floor
    # of -30 ps stopped a top whose misses were two port paths of -38.6
    # and -34.8 ps (setup TNS -238 ps), which the swap had not been tried
    # on. The swap stage itself stops on any setup miss that it leaves.
    variable eco_setup_floor -50.0
}

# The ECO stage's own check of its extracted result
proc closure::check_eco_setup {} {
    variable eco_setup_floor
    set setup [sta::worst_slack -max]
    if {$setup < $eco_setup_floor} {
        error "the ECO stage's extraction reads setup at [format %.1f $setup] ps, under the $eco_setup_floor ps that the stages after it can repair"
    }
}

# After swapMaster back and forth, sta::worst_slack can keep a stale figure
# (-1,603 ps where a fresh session read +18.9), so the figures come from a
# new path search over every scene of the session.
proc closure::path_slack {min_max} {
    set paths [find_timing_paths -path_delay $min_max -group_path_count 1 -sort_by_slack]
    return [get_property [lindex $paths 0] slack]
}

proc closure::misses {min_max} {
    llength [find_timing_paths -path_delay $min_max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
}

proc closure::slack_line {label} {
    format "%-32s %10.1f %10d %10.1f %10d" $label \
        [path_slack max] [misses max] [path_slack min] [misses min]
}

proc closure::slack_header {} {
    format "%-32s %10s %10s %10s %10s" "" "setup WNS" "misses" "hold WNS" "misses"
}

# Worst hold slack through a cell's outputs
proc closure::hold_through {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set worst [expr {min($worst, [get_property $pin slack_min])}]
    }
    return $worst
}

# The same cell at SLVT, or "" where there is none
proc closure::slvt_master {master} {
    if {![regsub {_ASAP7_75t_[RL]$} [$master getName] {_ASAP7_75t_SL} name]} {
        return ""
    }
    set faster [[ord::get_db] findMaster $name]
    if {$faster eq "NULL"} {
        return ""
    }
    return $faster
}

# Swaps one cell to SLVT and keeps the swap only if hold through every
# cell given (the cell itself when none is given) stays at the guard.
# Returns 1 if the swap stands; the swap is listed in the swapped dict.
proc closure::try_slvt {name {guarded {}}} {
    variable hold_target
    variable swapped
    set dbinst [sta::sta_to_db_inst [get_cells $name]]
    set master [$dbinst getMaster]
    if {[$master isSequential]} {
        return 0
    }
    set faster [slvt_master $master]
    if {$faster eq ""} {
        return 0
    }
    $dbinst swapMaster $faster
    if {![llength $guarded]} {
        set guarded [list [get_cells $name]]
    }
    foreach cell $guarded {
        if {[hold_through $cell] < $hold_target} {
            $dbinst swapMaster $master
            return 0
        }
    }
    dict set swapped $name [list [$master getName] [$faster getName]]
    return 1
}

# ===============================================================
# Port register clock arrival
# ===============================================================
# Sign-off holds each register on a port path within 5% of the period
# (55.5 ps) of the mean clock arrival of all registers, measured as the
# sign-off helper that the SDC sources does. The same helper is read here.
proc closure::port_registers {} {
    set inputs {}
    foreach port [all_inputs] {
        if {[regexp {^(clk|pclk|scan_|rst_n|apb_presetn)} [get_full_name $port]]} continue
        lappend inputs $port
    }
    set outputs {}
    foreach port [all_outputs] {
        if {[regexp {^scan_} [get_full_name $port]]} continue
        lappend outputs $port
    }
    set registers {}
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
        dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
    return $registers
}

# {register late_ps early_ps corner_of_late} of each port register: its
# latest and earliest offset from the mean over the corners given, by the
# latest first. The clean rebuild of release 1.0 read 49.4 ps at SS, 52.8
# ps at TT and 54.4 ps at FF on one register, so every corner is judged.
proc closure::port_offsets {registers corners} {
    if {[info commands ::clock_arrival::measure] eq ""} {
        error "the sign-off SDC helper ::clock_arrival::measure is not loaded"
    }
    lassign [::clock_arrival::measure clk] name pins means
    set rows {}
    dict for {pin arrivals} $pins {
        set inst [get_full_name [get_cells -of_objects [sta::get_full_name $pin]]]
        if {![dict exists $registers $inst]} continue
        set late -1e9
        set early 1e9
        set late_corner ""
        foreach corner $corners {
            if {![dict exists $means $corner] || ![dict exists $arrivals $corner]} {
                error "no clock arrival of clk at $corner"
            }
            set offset [expr {([dict get $arrivals $corner] - [dict get $means $corner]) * 1e12}]
            if {$offset > $late} {
                set late $offset
                set late_corner $corner
            }
            set early [expr {min($early, $offset)}]
        }
        lappend rows [list $inst $late $early $late_corner]
    }
    if {![llength $rows]} {
        error "no port register of clk found"
    }
    return [lsort -real -index 1 $rows]
}

proc closure::earliest {offsets} {
    tcl::mathfunc::min {*}[lmap row $offsets {lindex $row 2}]
}

# Worst corner figure of each corner, for the report
proc closure::port_by_corner {registers corners} {
    set line {}
    foreach corner $corners {
        set rows [port_offsets $registers [list $corner]]
        lappend line $corner [lindex $rows end 1] [earliest $rows]
    }
    return $line
}

# Registers and partitions clocked through a clock buffer
proc closure::clocked_registers {buffer} {
    set registers {}
    set queue [list $buffer]
    while {[llength $queue]} {
        set queue [lassign $queue cell]
        foreach sink [get_pins -of_objects [get_nets -of_objects [get_pins $cell/Y]] -filter "direction == input"] {
            set load   [get_cells -of_objects $sink]
            set master [[sta::sta_to_db_inst $load] getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                lappend registers $load
            } elseif {[string match */A [get_full_name $sink]] && [string match BUF* [$master getName]]} {
                lappend queue [get_full_name $load]
            }
        }
    }
    return $registers
}

proc closure::clock_driver {pin} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
        return ""
    }
    return [get_full_name [get_cells -of_objects $driver]]
}

# The leaf clock buffers of the port registers later than the bound at
# any corner take SLVT, then the east branch's buffers from the leaf of
# the latest register back to the tap, while the latest is still late.
# Each swap keeps the hold guard on every register below the buffer.
# Returns the number of clock buffers swapped.
proc closure::port_clock_swap {registers corners} {
    variable port_bound
    set count 0
    set offsets [port_offsets $registers $corners]
    set leaves {}
    foreach row $offsets {
        if {[lindex $row 1] <= $port_bound} continue
        set leaf [clock_driver [get_pins [lindex $row 0]/CLK]]
        if {$leaf ne ""} {
            dict set leaves $leaf 1
        }
    }
    foreach leaf [dict keys $leaves] {
        incr count [try_slvt $leaf [clocked_registers $leaf]]
    }
    set offsets [port_offsets $registers $corners]
    # Each pass climbs from the leaf of the latest register; a register
    # whose branch cannot move further ends the climb.
    set stuck {}
    while {[lindex $offsets end 1] > $port_bound} {
        set latest [lindex $offsets end 0]
        if {[dict exists $stuck $latest]} break
        set cell [clock_driver [get_pins $latest/CLK]]
        set moved 0
        while {$cell ne ""} {
            set cell [clock_driver [get_pins $cell/A]]
            if {![string match clkbuf_east_* $cell]} break
            if {[try_slvt $cell [clocked_registers $cell]]} {
                incr count
                set moved 1
                break
            }
        }
        if {!$moved} {
            dict set stuck $latest 1
        }
        set offsets [port_offsets $registers $corners]
    }
    return $count
}

# ===============================================================
# Setup
# ===============================================================
# RVT cells on the paths within the target of a setup miss go to SLVT.
# Flops, the clock tree and the hold buffers keep their cells. Paths go
# stale once a cell is swapped, so each round lists its cells first.
proc closure::setup_swap {} {
    variable setup_target
    variable setup_rounds
    variable tried
    set total 0
    for {set round 0} {$round < $setup_rounds && [path_slack max] < $setup_target} {incr round} {
        set candidates {}
        foreach path [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 20 \
                          -endpoint_path_count 1 -sort_by_slack] {
            foreach point [get_property $path points] {
                set inst [get_cells -quiet -of_objects [get_property $point pin]]
                if {$inst ne ""} {
                    dict set candidates [get_full_name $inst] $inst
                }
            }
        }
        set count 0
        dict for {name inst} $candidates {
            if {[dict exists $tried $name] || [string match hold* [file tail $name]]} continue
            dict set tried $name 1
            set master [[sta::sta_to_db_inst $inst] getMaster]
            if {![string match *_ASAP7_75t_R [$master getName]]} continue
            incr count [try_slvt $name]
        }
        incr total $count
        puts "Setup swap round $round: $count cells, setup WNS [path_slack max], hold WNS [path_slack min]"
        if {!$count} break
    }
    return $total
}

# ===============================================================
# Slew
# ===============================================================
# Drivers of pins over the slew limit go to SLVT, which drives harder with
# the same layout, under the same hold guard. The caller frees scan_mode,
# since sign-off times its net in the shift mode.
proc closure::slew_drivers {report} {
    report_check_types -max_slew -violators > $report
    set drivers {}
    set stream [open $report]
    set lines [split [read $stream] \n]
    close $stream
    foreach line $lines {
        if {![string match *VIOLATED* $line]} continue
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            error "slew report line not read: $line"
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            error "slew report names a pin that is not found: $name"
        }
        if {[get_property $pin direction] ne "output"} {
            set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        }
        dict set drivers [get_full_name [get_cells -of_objects $pin]] 1
    }
    return [dict keys $drivers]
}

proc closure::slew_swap {report} {
    set total 0
    for {set round 0} {$round < 3} {incr round} {
        set count 0
        foreach name [slew_drivers $report] {
            incr count [try_slvt $name]
        }
        incr total $count
        if {!$count} break
    }
    return $total
}

# ===============================================================
# Whole swap
# ===============================================================
# The clock step, the setup swap, the slew swap and the setup swap again.
# Writes its summary to the open channel and returns the swapped cells.
# Stops the stage on a setup or hold miss or a port register past the
# stop figure; an aim that is not met is written in the summary as such.
proc closure::threshold_swap {summary corners slew_report} {
    variable swapped [dict create]
    variable tried   [dict create]
    variable hold_aim
    variable setup_aim
    variable port_aim
    variable port_stop

    puts $summary [slack_header]
    puts $summary [slack_line "before the swap (ps)"]
    set registers [port_registers]
    set before [port_by_corner $registers $corners]

    set clock_swaps [port_clock_swap $registers $corners]
    puts $summary [slack_line "after the clock step (ps)"]
    set setup_swaps [setup_swap]
    puts $summary [slack_line "after the setup swap (ps)"]

    unset_case_analysis [get_ports scan_mode]
    set slew_before [sta::max_slew_violation_count]
    set slew_swaps  [slew_swap $slew_report]
    set slew_after  [sta::max_slew_violation_count]
    set_case_analysis 0 [get_ports scan_mode]
    puts $summary [slack_line "after the slew swap (ps)"]

    incr setup_swaps [setup_swap]
    puts $summary [slack_line "after the last setup swap (ps)"]

    set offsets [port_offsets $registers $corners]
    set after [port_by_corner $registers $corners]
    set setup [path_slack max]
    set hold  [path_slack min]

    puts $summary ""
    puts $summary [format "%-32s %10d" "clock buffers to SLVT" $clock_swaps]
    puts $summary [format "%-32s %10d" "cells to SLVT for setup" $setup_swaps]
    puts $summary [format "%-32s %10d" "drivers to SLVT for slew" $slew_swaps]
    puts $summary [format "%-32s %10d" "cells swapped to SLVT" [dict size $swapped]]
    puts $summary [format "%-32s %10d" "slew violations, before" $slew_before]
    puts $summary [format "%-32s %10d" "slew violations, after" $slew_after]
    puts $summary ""
    puts $summary [format "%-32s %10s %10s %10s %10s" "port register offset (ps)" "late" "early" "late" "early"]
    puts $summary [format "%-32s %10s %10s %10s %10s" "corner" "before" "before" "after" "after"]
    foreach {corner late early} $before {corner2 late2 early2} $after {
        puts $summary [format "%-32s %10.1f %10.1f %10.1f %10.1f" $corner $late $early $late2 $early2]
    }
    puts $summary ""
    set latest [lindex $offsets end 1]
    set earliest [earliest $offsets]
    set port_worst [expr {max($latest, -$earliest)}]
    puts $summary [format "%-32s %10s %10s" "against the aims (ps)" "figure" "aim"]
    foreach {label figure aim met} [list \
        "setup, worst corner" $setup "+$setup_aim" [expr {$setup >= $setup_aim}] \
        "hold, worst corner" $hold "+$hold_aim" [expr {$hold >= $hold_aim}] \
        "port register, worst offset" $port_worst $port_aim [expr {$port_worst <= $port_aim}]] {
        puts $summary [format "%-32s %10.1f %10s   %s" $label $figure $aim [expr {$met ? "met" : "NOT MET"}]]
    }
    flush $summary

    if {$hold < 0} {
        error "the swap stage ends with a hold miss of [format %.1f $hold] ps"
    }
    if {$setup < 0} {
        error "the swap stage ends with a setup miss of [format %.1f $setup] ps"
    }
    if {$port_worst > $port_stop} {
        error "a port register is [format %.1f $port_worst] ps from the mean clock arrival, past $port_stop ps"
    }
    return $swapped
}

# ===============================================================
# Hold loop
# ===============================================================
# A hold stage repairs on the extraction of the stage before it, with its
# new buffers' wires estimated from placement, and routes the changed nets
# again. Its own extraction then decides: a pass whose extracted hold is
# under the target is followed by another, which reads that extraction,
# in a session of its own (an extraction in the session drops the
# router's patch shapes from the block, so a pass cannot route again
# after it). flow/common/hold_loop.sh runs the passes. The session and
# the environment give each pass:
#   HOLD_PASS      the pass, from 1
#   HOLD_IN_ODB    the routed database that the pass starts from
#   HOLD_IN_SPEF   its extraction
#   HOLD_OUT       the prefix of the pass's database, extraction, report
#                  and status
#   HOLD_PREVIOUS  the status file of the pass before, for passes after 1
proc closure::hold_pass {} {
    foreach name {HOLD_PASS HOLD_IN_ODB HOLD_IN_SPEF HOLD_OUT} {
        if {![info exists ::env($name)]} {
            error "$name is not set: hold passes are run by flow/common/hold_loop.sh"
        }
    }
    return $::env(HOLD_PASS)
}

proc closure::read_status {path} {
    set stream [open $path]
    set status [dict create]
    foreach line [split [read $stream] \n] {
        if {$line eq ""} continue
        if {[llength $line] != 2} {
            error "status line not read in $path: $line"
        }
        dict set status {*}$line
    }
    close $stream
    foreach key {pass session_hold extracted_hold extracted_setup target met} {
        if {![dict exists $status $key]} {
            error "no $key in $path"
        }
    }
    return $status
}

# The repair margin of a pass. The first takes the stage's own figure:
# on the frozen top, whose hold stage repaired to +10 ps on estimated
# wires and read 6.0 and 12.4 ps less once routed and extracted in two
# builds, the target plus the larger drop (20 ps); on the kit ECO, whose
# stage read 2 ps less, 10 ps. A later pass asks for the target plus the
# drop that the pass before it saw, between 10 and 25 ps.
proc closure::hold_repair_margin {first} {
    variable hold_target
    if {[hold_pass] == 1} {
        return $first
    }
    set before [read_status $::env(HOLD_PREVIOUS)]
    set drop [expr {[dict get $before session_hold] - [dict get $before extracted_hold]}]
    return [expr {min(25.0, max(10.0, $hold_target + max(0.0, $drop)))}]
}

proc closure::write_status {session_hold} {
    variable hold_target
    set hold  [sta::worst_slack -min]
    set setup [sta::worst_slack -max]
    set stream [open $::env(HOLD_OUT).status w]
    puts $stream "pass [hold_pass]"
    puts $stream "session_hold [format %.2f $session_hold]"
    puts $stream "extracted_hold [format %.2f $hold]"
    puts $stream "extracted_setup [format %.2f $setup]"
    puts $stream "target $hold_target"
    puts $stream "met [expr {$hold >= $hold_target}]"
    close $stream
}
