# ---------------------------------------------------------------
# top_eco_vt.tcl  Threshold swap on the routed top kit ECO, final files
# ---------------------------------------------------------------

source [file join [file dirname [info script]] eco_top.tcl]

# As on the frozen top (flow/rxe_top/eco_vt.tcl): the last setup misses
# and the pins over the slew limit take SLVT cells, which have the same
# layout and pins, so every wire stays as routed. The hold stage's
# extraction is read back, since a new one would drop the router's patch
# shapes from the database that this stage writes.
set ::clock_tree_built 1
open_eco_top $eco_build/hold.odb {SS FF}
foreach corner {SS FF} {
    read_spef -corner $corner $eco_build/hold.spef
}
read_top_sdc

set block   [ord::get_db_block]
set reports $eco_build/reports
file mkdir $reports

# After swapMaster back and forth, sta::worst_slack can keep a stale figure
# (-1,603 ps where a fresh session reads +18.9), so the figures come from a
# new path search.
proc path_slack {min_max} {
    set paths [find_timing_paths -path_delay $min_max -group_path_count 1 -sort_by_slack]
    return [get_property [lindex $paths 0] slack]
}

proc misses {min_max} {
    llength [find_timing_paths -path_delay $min_max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
}

proc slack_line {label} {
    format "%-28s %10.1f %10d %10.1f %10d" $label \
        [path_slack max] [misses max] [path_slack min] [misses min]
}

set summary [open $reports/vt.rpt w]
puts $summary [format "%-28s %10s %10s %10s %10s" "" "setup WNS" "misses" "hold WNS" "misses"]
puts $summary [slack_line "after the hold stage (ps)"]

# ===============================================================
# Swap
# ===============================================================
# RVT cells on the paths within 3 ps of a setup miss go to SLVT. Flops,
# the clock tree and the hold buffers keep their cells, and a swap that
# leaves less than 5 ps of hold through the cell is taken back, the guard
# that the frozen top's swap came to (the flow's extraction read hold up
# to 1.7 ps above sign-off there, run top-eco-2).
set db      [ord::get_db]
set hold_guard 5.0
set swapped {}
set tried   {}

proc hold_through {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set worst [expr {min($worst, [get_property $pin slack_min])}]
    }
    return $worst
}

# Run again after the port register clock step below, whose earlier
# capture clock takes setup from the res_ready paths.
proc setup_swap {} {
    global db hold_guard swapped tried
    for {set round 0} {$round < 40 && [path_slack max] < 3} {incr round} {
        # Paths go stale once a cell is swapped, so their cells are listed first
        set candidates {}
        foreach path [find_timing_paths -path_delay max -slack_max 3 -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
            foreach point [get_property $path points] {
                set inst [get_cells -quiet -of_objects [get_property $point pin]]
                if {$inst ne ""} {
                    dict set candidates [get_full_name $inst] $inst
                }
            }
        }

        set count 0
        dict for {name inst} $candidates {
            set dbinst [sta::sta_to_db_inst $inst]
            set master [$dbinst getMaster]
            if {[dict exists $tried $name] || [string match hold* [file tail $name]]} continue
            dict set tried $name 1
            if {![string match *_ASAP7_75t_R [$master getName]] || [$master isSequential]} continue
            set faster [$db findMaster [string range [$master getName] 0 end-1]SL]
            if {$faster eq "NULL"} continue
            $dbinst swapMaster $faster
            if {[hold_through $inst] < $hold_guard} {
                $dbinst swapMaster $master
                continue
            }
            dict set swapped $name [list [$master getName] [$faster getName]]
            incr count
        }
        puts "Round $round: $count cells swapped, setup WNS [path_slack max], hold WNS [path_slack min]"
        if {!$count} break
    }
}
setup_swap

puts $summary [slack_line "after the swap (ps)"]

# ===============================================================
# Slew
# ===============================================================
# Drivers of pins over the 320 ps slew limit go to SLVT, which drives
# harder with the same layout, under the same hold guard. scan_mode is
# freed for the search, since sign-off times its net in the shift mode.
proc slew_drivers {reports} {
    set file $reports/vt_slew.rpt
    report_check_types -max_slew -violators > $file
    set drivers {}
    set stream [open $file]
    foreach line [split [read $stream] \n] {
        if {![string match *VIOLATED* $line]} continue
        regexp {^\s*(\S+)} $line -> name
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            error "slew report names a pin that is not found: $name"
        }
        if {[get_property $pin direction] ne "output"} {
            set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        }
        set inst [get_cells -of_objects $pin]
        dict set drivers [get_full_name $inst] $inst
    }
    close $stream
    return $drivers
}

unset_case_analysis [get_ports scan_mode]
set slew_before [sta::max_slew_violation_count]
set slew_swapped 0
for {set round 0} {$round < 3} {incr round} {
    set count 0
    dict for {name inst} [slew_drivers $reports] {
        set dbinst [sta::sta_to_db_inst $inst]
        set master [$dbinst getMaster]
        if {[$master isSequential] || [string match *_ASAP7_75t_SL [$master getName]]} continue
        regsub {_ASAP7_75t_[RL]$} [$master getName] {_ASAP7_75t_SL} faster_name
        set faster [$db findMaster $faster_name]
        if {$faster eq "NULL"} continue
        $dbinst swapMaster $faster
        if {[hold_through $inst] < $hold_guard} {
            $dbinst swapMaster $master
            continue
        }
        dict set swapped $name [list [$master getName] [$faster getName]]
        incr count
        incr slew_swapped
    }
    if {!$count} break
}
set slew_after [sta::max_slew_violation_count]
set_case_analysis 0 [get_ports scan_mode]
puts $summary [slack_line "after the slew swap (ps)"]

# ===============================================================
# Port register clock arrival
# ===============================================================
# Sign-off holds each register on a port path within 5% of the period
# (55.5 ps) of the mean clock arrival of all registers, measured as the
# sign-off helper that the SDC sources does (midway between early and
# late). On top-kit-eco-6 it read 57.5 ps at SS and 56.5 ps at TT, the
# output stage's slot registers late; this session's measure read the
# same 57.5 ps there. The leaf clock buffers of every port register more
# than 50 ps late at SS or FF take SLVT, with the same layout, under the hold
# guard on the registers that they clock, and the stage stops if one is
# still more than 53 ps off. Tried on that run's database: 27 leaves,
# 57.5 to 51.3 ps at SS and 56.5 to 52.2 ps at TT; the earliest port
# register stays at -30 ps.
if {[info commands ::clock_arrival::measure] eq ""} {
    source /opt/signoff/sdc.tcl
}
set port_skew_bound 50.0
set port_skew_stop  53.0

proc port_registers {} {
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

# {register late_ps early_ps} of each port register: its latest and its
# earliest offset from the mean over the corners given, by the latest
# first. The clean rebuild of the frozen top read 49.4 ps at SS and 54.4
# ps at FF on the same register, so the swap judges both corners.
proc port_offsets {registers corners} {
    lassign [::clock_arrival::measure clk] name pins means
    set rows {}
    dict for {pin arrivals} $pins {
        set inst [get_full_name [get_cells -of_objects [sta::get_full_name $pin]]]
        if {![dict exists $registers $inst]} continue
        set offsets {}
        foreach corner $corners {
            if {![dict exists $means $corner] || ![dict exists $arrivals $corner]} {
                error "no clock arrival of clk at $corner"
            }
            lappend offsets [expr {([dict get $arrivals $corner] - [dict get $means $corner]) * 1e12}]
        }
        lappend rows [list $inst [tcl::mathfunc::max {*}$offsets] [tcl::mathfunc::min {*}$offsets]]
    }
    if {![llength $rows]} {
        error "no port register of clk found"
    }
    return [lsort -real -index 1 $rows]
}

proc earliest_offset {offsets} {
    tcl::mathfunc::min {*}[lmap row $offsets {lindex $row 2}]
}

set registers [port_registers]
set offsets   [port_offsets $registers {SS FF}]
set port_skew_before [lindex $offsets end 1]
set leaves {}
foreach row $offsets {
    if {[lindex $row 1] <= $port_skew_bound} continue
    set net    [get_nets -of_objects [get_pins [lindex $row 0]/CLK]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    dict set leaves [get_full_name [get_cells -of_objects $driver]] 1
}
set leaves_swapped 0
foreach leaf [dict keys $leaves] {
    set inst   [get_cells $leaf]
    set dbinst [sta::sta_to_db_inst $inst]
    set master [$dbinst getMaster]
    if {![regsub {_ASAP7_75t_[RL]$} [$master getName] {_ASAP7_75t_SL} faster_name]} continue
    set faster [$db findMaster $faster_name]
    if {$faster eq "NULL"} continue
    $dbinst swapMaster $faster
    set worst_hold 1e9
    foreach sink [get_pins -of_objects [get_nets -of_objects [get_pins $leaf/Y]] -filter "direction == input"] {
        set worst_hold [expr {min($worst_hold, [hold_through [get_cells -of_objects $sink]])}]
    }
    if {$worst_hold < $hold_guard} {
        $dbinst swapMaster $master
        continue
    }
    dict set swapped $leaf [list [$master getName] [$faster getName]]
    incr leaves_swapped
}
set offsets [port_offsets $registers {SS FF}]

# The frozen top's threshold swap now takes the same leaves to SLVT, and
# the east branch's own buffers after them where the leaves are not
# enough, so on a frozen database built with it most leaves here are SLVT
# already. If the latest port register is still late, the east branch's
# buffers follow here too, from the leaf of the latest register back to
# the tap, under the same hold guard on every register below each.
proc clocked_registers {leaf} {
    set registers {}
    set queue [list $leaf]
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

proc clock_driver {pin} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
        return ""
    }
    return [get_full_name [get_cells -of_objects $driver]]
}

set cell [clock_driver [get_pins [lindex $offsets end 0]/CLK]]
while {[lindex $offsets end 1] > $port_skew_bound && $cell ne ""} {
    set cell [clock_driver [get_pins $cell/A]]
    if {![string match clkbuf_east_* $cell]} break
    set dbinst [sta::sta_to_db_inst [get_cells $cell]]
    set master [$dbinst getMaster]
    if {![regsub {_ASAP7_75t_[RL]$} [$master getName] {_ASAP7_75t_SL} faster_name]} continue
    set faster [$db findMaster $faster_name]
    if {$faster eq "NULL"} continue
    $dbinst swapMaster $faster
    set worst_hold 1e9
    foreach register [clocked_registers $cell] {
        set worst_hold [expr {min($worst_hold, [hold_through $register])}]
    }
    if {$worst_hold < $hold_guard} {
        $dbinst swapMaster $master
        break
    }
    dict set swapped $cell [list [$master getName] [$faster getName]]
    incr leaves_swapped
    set offsets [port_offsets $registers {SS FF}]
}

set port_skew_after [lindex $offsets end 1]
if {$port_skew_after > $port_skew_stop} {
    error "port register [lindex $offsets end 0] is still [format %.1f $port_skew_after] ps after the mean clock arrival at SS or FF"
}
if {[earliest_offset $offsets] < -$port_skew_stop} {
    error "a port register is [format %.1f [earliest_offset $offsets]] ps before the mean clock arrival at SS or FF"
}

puts $summary [slack_line "after the clock buffers (ps)"]
setup_swap
puts $summary [slack_line "after the setup swap again (ps)"]
puts $summary ""
puts $summary [format "%-28s %10d" "slew violations, before" $slew_before]
puts $summary [format "%-28s %10d" "slew violations, after" $slew_after]
puts $summary [format "%-28s %10d" "drivers swapped for slew" $slew_swapped]
puts $summary [format "%-28s %10d" "cells swapped to SLVT" [dict size $swapped]]
puts $summary [format "%-28s %10d" "clock buffers to SLVT" $leaves_swapped]
puts $summary [format "%-28s %10.1f" "port skew late, before (ps)" $port_skew_before]
puts $summary [format "%-28s %10.1f" "port skew late, after (ps)" $port_skew_after]
puts $summary [format "%-28s %10.1f" "port skew early (ps)" [earliest_offset $offsets]]
close $summary

set list [open $reports/vt_cells.rpt w]
dict for {inst masters} $swapped {
    puts $list [format "%-60s %s -> %s" $inst {*}$masters]
}
close $list

report_checks -path_delay max -scenes SS -group_path_count 10 \
    -fields {slew capacitance fanout input_pin} > $reports/vt_setup_SS.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 \
    -fields {slew capacitance fanout input_pin} > $reports/vt_hold_FF.rpt

if {[path_slack min] < 0} {
    error "the swap left a hold miss of [path_slack min] ps"
}

# ===============================================================
# Final files
# ===============================================================
# The swap changes no wire, so the hold stage's extraction stands for the
# final database. The netlist leaves out the fill.
write_db  $eco_build/final_vt.odb
write_def $eco_build/final.def
write_verilog -remove_cells {FILLER_ASAP7_75t_R TAPCELL_WITH_FILLER_ASAP7_75t_R} $eco_build/final.v
file copy -force $eco_build/hold.spef $eco_build/final.spef
file rename -force $eco_build/final_vt.odb $eco_build/final.odb
