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
puts $summary ""
puts $summary [format "%-28s %10d" "slew violations, before" $slew_before]
puts $summary [format "%-28s %10d" "slew violations, after" $slew_after]
puts $summary [format "%-28s %10d" "drivers swapped for slew" $slew_swapped]
puts $summary [format "%-28s %10d" "cells swapped to SLVT" [dict size $swapped]]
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
