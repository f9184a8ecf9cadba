# ---------------------------------------------------------------
# eco_vt.tcl  Threshold swap on the routed top for the last misses
# ---------------------------------------------------------------

source [file join [file dirname [info script]] top.tcl]

set ::clock_tree_built 1
open_top 5_3_hold.odb {SS FF}

set block   [ord::get_db_block]
set reports $top_build/reports
file mkdir $reports

# The hold stage's extraction is read back, since a new one would drop the
# router's patch shapes from the database that this stage writes. The
# swap changes no wire, so it stays valid.
read_spef -corner SS $top_build/5_3_hold.spef
read_spef -corner FF $top_build/5_3_hold.spef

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

set summary [open $reports/5_4_vt.rpt w]
puts $summary [format "%-28s %10s %10s %10s %10s" "" "setup WNS" "misses" "hold WNS" "misses"]
puts $summary [slack_line "routed after the ECO (ps)"]

# ===============================================================
# Swap
# ===============================================================
# The last setup misses after the full reroute are the res_ready port paths
# and one staging path. RVT cells on them go to SLVT, which has the same
# layout and pins, so every wire stays as routed. Flops, the clock tree and
# the hold buffers keep their cells, and a swap that leaves less than 5 ps
# of hold through the cell is taken back (a first try that swapped every
# cell on the paths missed hold by 12 ps). With a 2 ps guard, sign-off
# found three res_ready hold paths at -1.0 ps at FF (run top-eco-2): the
# flow's extraction reads hold up to 1.7 ps above sign-off, and the guard
# leaves three times that.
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

# ===============================================================
# Port register clock arrival
# ===============================================================
# Sign-off holds each register on a port path within 5% of the period
# (55.5 ps) of the mean clock arrival of all registers, measured as the
# sign-off helper that the SDC sources does (midway between early and
# late). The output stage hangs off a clock branch of its own (the ECO
# stage, clock_branch.tcl), whose tap is chosen on trial routes; after the
# full reroute the stage came 42 ps after the mean in run top-eco-5 and 57
# ps after it in the clean rebuild (run clean-top), where sign-off read
# the latest port register at 62.7 ps and failed. The branch's own
# buffers take SLVT, with the same layout, until the latest port register
# is within 50 ps: first the leaf buffers of the late port registers,
# then the hub and the trunk repeaters from the hub back to the tap. Each
# swap keeps the 5 ps hold guard on the registers below it, and the stage
# stops if a port register is still more than 53 ps off. This runs ahead
# of the setup swap, which then sees the earlier capture clock on the
# res_ready paths.
source /opt/signoff/sdc.tcl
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

# {register offset_ps} of each port register at the corner, earliest first
proc port_offsets {registers corner} {
    lassign [::clock_arrival::measure clk] name pins means
    if {![dict exists $means $corner]} {
        error "no mean clock arrival of clk at $corner"
    }
    set mean [dict get $means $corner]
    set rows {}
    dict for {pin corners} $pins {
        set inst [get_full_name [get_cells -of_objects [sta::get_full_name $pin]]]
        if {![dict exists $registers $inst]} continue
        lappend rows [list $inst [expr {([dict get $corners $corner] - $mean) * 1e12}]]
    }
    if {![llength $rows]} {
        error "no port register of clk found"
    }
    return [lsort -real -index 1 $rows]
}

# Registers clocked through a clock buffer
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
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
        return ""
    }
    return [get_full_name [get_cells -of_objects $driver]]
}

# Swaps the buffer to SLVT; takes it back if hold through the registers
# below it falls under the guard. Returns 1 if the swap stands.
proc swap_clock_buffer {name} {
    global db hold_guard swapped
    set dbinst [sta::sta_to_db_inst [get_cells $name]]
    set master [$dbinst getMaster]
    if {![regsub {_ASAP7_75t_[RL]$} [$master getName] {_ASAP7_75t_SL} faster_name]} {
        return 0
    }
    set faster [$db findMaster $faster_name]
    if {$faster eq "NULL"} {
        return 0
    }
    $dbinst swapMaster $faster
    set worst_hold 1e9
    foreach register [clocked_registers $name] {
        set worst_hold [expr {min($worst_hold, [hold_through $register])}]
    }
    if {$worst_hold < $hold_guard} {
        $dbinst swapMaster $master
        return 0
    }
    dict set swapped $name [list [$master getName] [$faster getName]]
    return 1
}

set registers [port_registers]
set offsets   [port_offsets $registers SS]
set port_skew_before [lindex $offsets end 1]
set clock_swaps 0
set leaves {}
foreach row $offsets {
    if {[lindex $row 1] <= $port_skew_bound} continue
    dict set leaves [clock_driver [get_pins [lindex $row 0]/CLK]] 1
}
foreach leaf [dict keys $leaves] {
    if {$leaf ne ""} {
        incr clock_swaps [swap_clock_buffer $leaf]
    }
}
set offsets [port_offsets $registers SS]
# The hub and trunk of the east branch, from the hub back to the tap
set cell [clock_driver [get_pins [lindex $offsets end 0]/CLK]]
while {[lindex $offsets end 1] > $port_skew_bound && $cell ne ""} {
    set cell [clock_driver [get_pins $cell/A]]
    if {![string match clkbuf_east_* $cell]} break
    if {![swap_clock_buffer $cell]} break
    incr clock_swaps
    set offsets [port_offsets $registers SS]
}
set port_skew_after [lindex $offsets end 1]
if {$port_skew_after > $port_skew_stop} {
    error "port register [lindex $offsets end 0] is still [format %.1f $port_skew_after] ps after the mean clock arrival at SS"
}
if {[lindex $offsets 0 1] < -$port_skew_stop} {
    error "port register [lindex $offsets 0 0] is [format %.1f [lindex $offsets 0 1]] ps before the mean clock arrival at SS"
}
puts $summary [slack_line "after the clock swap (ps)"]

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

puts $summary [slack_line "after the swap (ps)"]

# ===============================================================
# Slew
# ===============================================================
# After the full reroute, 11 pins on long spine and feed nets exceeded the
# 320 ps slew limit by up to 63 ps (run top-eco-5), beyond the repair's
# margin against the estimate. Their drivers go to SLVT, which drives
# harder with the same layout, under the same hold guard. scan_mode is
# freed for the search, since sign-off times its net in the shift mode.
proc slew_drivers {reports} {
    set file $reports/5_4_slew.rpt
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
puts $summary ""
puts $summary [format "%-28s %10d" "slew violations, before" $slew_before]
puts $summary [format "%-28s %10d" "slew violations, after" $slew_after]
puts $summary [format "%-28s %10d" "drivers swapped for slew" $slew_swapped]
puts $summary [format "%-28s %10d" "cells swapped to SLVT" [dict size $swapped]]
puts $summary [format "%-28s %10d" "clock buffers to SLVT" $clock_swaps]
puts $summary [format "%-28s %10.1f" "port skew late, before (ps)" $port_skew_before]
puts $summary [format "%-28s %10.1f" "port skew late, after (ps)" $port_skew_after]
puts $summary [format "%-28s %10.1f" "port skew early (ps)" [lindex $offsets 0 1]]
close $summary

set list [open $reports/5_4_vt_cells.rpt w]
dict for {inst masters} $swapped {
    puts $list [format "%-60s %s -> %s" $inst {*}$masters]
}
close $list

report_checks -path_delay max -scenes SS -group_path_count 10 \
    -fields {slew capacitance fanout input_pin} > $reports/5_4_setup_SS.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 \
    -fields {slew capacitance fanout input_pin} > $reports/5_4_hold_FF.rpt

if {[path_slack min] < 0} {
    error "the swap left a hold miss of [path_slack min] ps"
}

write_db $top_build/5_4_vt.odb
