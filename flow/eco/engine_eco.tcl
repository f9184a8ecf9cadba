# ---------------------------------------------------------------
# engine_eco.tcl  Engine ECO for the late kit update
# ---------------------------------------------------------------

source [file join [file dirname [info script]] eco.tcl]
source [file join [file dirname [info script]] .. rxe_engine loop.tcl]

set ::clock_tree_built 1
open_eco $engine_build/final.odb {SS FF}
foreach corner {SS FF} {
    read_spef -corner $corner $eco_build/before.spef
}

set db      [ord::get_db]
set block   [ord::get_db_block]
set reports $eco_build/reports
file mkdir $reports

set summary [list [slack_header] [slack_lines "before the ECO" {SS FF}]]
set counts  [dict create "banned cells resized" 0 "cells resized" 0 "cells moved" 0 \
    "antenna repair rounds" 0]

set frozen {}
foreach inst [$block getInsts] {
    dict set frozen [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Same adjustments as the engine's global route, so that the new guides
# follow its plan. Every later edit is tracked from here.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.25
global_route -start_incremental

# ===============================================================
# Fill
# ===============================================================
# The fill of the frozen build is named FILLER_<n>. Its one-site master
# is also taken out of the database: the legalizer allows one-site gaps
# as long as the library has a master that fits them.
foreach inst [$block getInsts] {
    if {[regexp {^FILLER_\d+$} [$inst getName]]} {
        dict incr counts "fill removed [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
    }
}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLERxp5_* [$master getName]]} {
            odb::dbMaster_destroy $master
        }
    }
}

# ===============================================================
# Banned drives
# ===============================================================
# A banned cell takes the smallest allowed drive of the same family, Vt
# and pins. Its Liberty copy has no such cell, so it cannot stay.
set banned {xp(33|5|67)_|^HB[1-4]}

proc drive_of {name} {
    if {![regexp {x(p?)(\d+)(p(\d+))?(f)?_ASAP7} $name -> point whole -> fraction]} {
        return {}
    }
    if {$point ne ""} {
        return 0.$whole
    }
    return [expr {$fraction eq "" ? $whole : "$whole.$fraction"}]
}

proc kept_out {name} {
    foreach pattern $::env(KIT_DONT_USE) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc pin_names {master} {
    lsort [lmap term [$master getMTerms] {$term getName}]
}

proc allowed_drive {db master banned} {
    set name [$master getName]
    if {![regexp {^(.+?)x(p?\d+)(p\d+)?f?_(ASAP7_75t_[A-Z]+)$} $name -> family -> -> suffix]} {
        error "cannot read the drive of $name"
    }
    set best {}
    set best_drive inf
    foreach lib [$db getLibs] {
        foreach other [$lib getMasters] {
            set other_name [$other getName]
            if {![string match ${family}x*_$suffix $other_name] || [regexp $banned $other_name]} continue
            if {[pin_names $other] ne [pin_names $master]} continue
            if {![llength [get_lib_cells -quiet */$other_name]]} continue
            if {[kept_out $other_name]} continue
            set drive [drive_of $other_name]
            if {$drive ne "" && $drive >= 1 && $drive < $best_drive} {
                set best $other
                set best_drive $drive
            }
        }
    }
    return $best
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp $banned [$master getName]]} continue
    set target [allowed_drive $db $master $banned]
    if {$target eq ""} {
        error "no allowed drive for [$inst getName] ([$master getName])"
    }
    puts "[$inst getName]: [$master getName] to [$target getName]"
    $inst swapMaster $target
    dict incr counts "banned cells resized"
}

# ===============================================================
# One-site gaps
# ===============================================================
# Each one-site gap is closed by shifting the abutting movable cells on
# one side of it by a site, which widens the gap at the far end of that
# run. The side whose run holds fewer clocked cells is taken, then the
# shorter one, since a moved clock pin reroutes the whole leaf net.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set clocked {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach pin [$net getITerms] {
        dict set clocked [[$pin getInst] getName] 1
    }
}

proc row_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    return $cells
}

# Cells from index outward by step up to the first gap. Returns the
# number of clocked cells, the length and the indices of the run, or
# nothing if a fixed cell or the row end comes first.
proc abutting_run {cells index step left right} {
    global clocked
    set run {}
    set clock_pins 0
    while 1 {
        lassign [lindex $cells $index] x_min x_max inst
        if {[$inst getPlacementStatus] ne "PLACED"} {
            return {}
        }
        lappend run $index
        if {[dict exists $clocked [$inst getName]]} {
            incr clock_pins
        }
        set next [expr {$index + $step}]
        if {$next < 0} {
            set gap [expr {$x_min - $left}]
        } elseif {$next >= [llength $cells]} {
            set gap [expr {$right - $x_max}]
        } elseif {$step > 0} {
            set gap [expr {[lindex $cells $next 0] - $x_max}]
        } else {
            set gap [expr {$x_min - [lindex $cells $next 1]}]
        }
        if {$gap > 0} {
            return [list $clock_pins [llength $run] $run]
        }
        if {$next < 0 || $next >= [llength $cells]} {
            return {}
        }
        set index $next
    }
}

proc close_row_gaps {cells left right site} {
    set shifted {}
    set cells [lsort -integer -index 0 $cells]
    set edge  $left
    for {set index 0} {$index <= [llength $cells]} {incr index} {
        set start [expr {$index < [llength $cells] ? [lindex $cells $index 0] : $right}]
        if {$start - $edge == $site} {
            set options {}
            if {$index < [llength $cells]} {
                set run [abutting_run $cells $index 1 $left $right]
                if {[llength $run]} {
                    lappend options [list {*}$run -1]
                }
            }
            if {$index > 0} {
                set run [abutting_run $cells [expr {$index - 1}] -1 $left $right]
                if {[llength $run]} {
                    lappend options [list {*}$run 1]
                }
            }
            if {![llength $options]} {
                error "one-site gap at x = $edge has no movable run beside it"
            }
            set best [lindex [lsort -integer -index 0 [lsort -integer -index 1 $options]] 0]
            lassign $best -> -> run direction
            set offset [expr {$direction * $site}]
            foreach member $run {
                lassign [lindex $cells $member] x_min x_max inst
                lassign [$inst getLocation] x y
                $inst setLocation [expr {$x + $offset}] $y
                lset cells $member [list [expr {$x_min + $offset}] [expr {$x_max + $offset}] $inst]
                lappend shifted $inst
            }
        }
        if {$index < [llength $cells]} {
            set edge [expr {max($edge, [lindex $cells $index 1])}]
        }
    }
    return $shifted
}

# Rows are split at the macros, so a line of cells is cut to each row.
set shifted {}
set cells [row_cells $block]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {![dict exists $cells [$box yMin]]} continue
    set inside {}
    foreach cell [dict get $cells [$box yMin]] {
        if {[lindex $cell 0] >= [$box xMin] && [lindex $cell 1] <= [$box xMax]} {
            lappend inside $cell
        }
    }
    lappend shifted {*}[close_row_gaps $inside [$box xMin] [$box xMax] $site_width]
}
set shifted [lsort -unique $shifted]
dict set counts "cells shifted into one-site gaps" [llength $shifted]
foreach inst $shifted {
    if {[dict exists $clocked [$inst getName]]} {
        dict incr counts "shifted cells on a clock net"
    }
}

# ===============================================================
# Timing repair
# ===============================================================
# Setup is repaired by sizing alone, and hold by BUF cells, both RVT. The
# DFA loop nets are held during hold repair, as in the engine flow.
set_dont_use {*_ASAP7_75t_L *_ASAP7_75t_SL}

repair_timing -setup -setup_margin 20 -sequence sizeup -skip_last_gasp

set loop_nets [dfa_loop_nets $block]
foreach net $loop_nets {
    $net setDoNotTouch 1
}
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
foreach net $loop_nets {
    $net setDoNotTouch 0
}

unset_dont_use {*_ASAP7_75t_L *_ASAP7_75t_SL}
set_kit_dont_use
connect_supplies

set changed {}
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $frozen $name]} {
        if {![string match BUF*_ASAP7_75t_R $master]} {
            error "repair added $name as $master, which is not an RVT BUF cell"
        }
        dict incr counts "buffers added $master"
        lappend changed $inst
    } elseif {[lindex [dict get $frozen $name] 0] ne $master} {
        lappend changed $inst
    }
}
foreach name [dict keys $frozen] {
    if {[$block findInst $name] eq "NULL" && ![regexp {^FILLER_\d+$} $name]} {
        error "repair removed $name, whose nets this stage cannot find again"
    }
}

# ===============================================================
# Legalization
# ===============================================================
# Only new and resized cells move. The legalizer now leaves no one-site
# gap, since the library has no one-site master.
set changed_names {}
foreach inst $changed {
    dict set changed_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Moved, resized and new cells against the frozen database
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $frozen $name]} {
        lappend touched $inst
        continue
    }
    lassign [dict get $frozen $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
        dict incr counts "cells resized"
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        dict incr counts "cells moved"
    }
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        lappend touched $inst
    }
}

# ===============================================================
# Reroute
# ===============================================================
proc signal_nets {insts} {
    set nets {}
    foreach inst $insts {
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
    return [dict values $nets]
}

proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# The router still works through every region of the block, however few
# nets have lost their wires, so this takes about as long as the first
# route of the engine.
set rerouted [signal_nets $touched]
destroy_wires $rerouted
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# The router can stop with DRT-1231 on a pin of an untouched net whose
# only access point a moved neighbour now covers. Those nets lose their
# wires as well and the route is run again.
proc access_failures {block log} {
    set nets {}
    set file [open $log]
    foreach line [split [read $file] \n] {
        if {![string match *DRT-1231* $line]} continue
        foreach token [regexp -all -inline {[^\s()',]+/[^\s()',]+} $line] {
            set slash [string last / $token]
            set inst  [$block findInst [string range $token 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} continue
            set pin [$inst findITerm [string range $token [expr {$slash + 1}] end]]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                dict set nets [[$pin getNet] getName] [$pin getNet]
            }
        }
    }
    close $file
    return [dict values $nets]
}

proc route_until_clean {block reports name} {
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        set log $reports/${name}_$attempt.log
        set command [list detailed_route -output_drc $reports/${name}_drc.rpt -drc_report_iter_step 10 -verbose 1]
        if {![catch {tee -file $log $command} message]} {
            return {}
        }
        if {![string match *DRT-1231* $message]} {
            error $message
        }
        set failures [access_failures $block $log]
        if {![llength $failures]} {
            error "DRT-1231 names no pin that is found in the database"
        }
        puts "DRT-1231 on [llength $failures] nets, whose wires are destroyed before another route"
        destroy_wires $failures
        lappend ::rerouted {*}$failures
    }
    error "detailed route still stops on DRT-1231 after three attempts"
}

route_until_clean $block $reports eco_route

# Antenna repair, each round with its own detailed route
set rounds 0
while {[check_antennas -report_file $reports/eco_antennas.rpt]} {
    if {[incr rounds] > 3} {
        error "antenna violations remain after three repair rounds"
    }
    repair_antennas -iterations 5 -ratio_margin 10
    route_until_clean $block $reports eco_route_antenna_$rounds
}
dict set counts "antenna repair rounds" $rounds

if {![design_is_routed]} {
    error "the engine has unrouted nets after the ECO"
}
dict set counts "nets rerouted" [llength [lsort -unique [lmap net $rerouted {$net getName}]]]

# ===============================================================
# Fill
# ===============================================================
# Even gaps take FILLER and odd ones one TAPCELL_WITH_FILLER more. A
# one-site gap has no filler left, so one is an error.
proc row_gaps {block} {
    set spans [row_cells $block]
    set gaps {}
    foreach row [$block getRows] {
        set box  [$row getBBox]
        set site [[$row getSite] getWidth]
        set x    [$box xMin]
        set cells [expr {[dict exists $spans [$box yMin]] ? [dict get $spans [$box yMin]] : {}}]
        foreach cell [lsort -integer -index 0 $cells] {
            lassign $cell left right
            if {$right <= $x || $left >= [$box xMax]} continue
            if {$left > $x} {
                lappend gaps [list $row $x [expr {($left - $x) / $site}]]
            }
            set x [expr {max($x, $right)}]
        }
        if {$x < [$box xMax]} {
            lappend gaps [list $row $x [expr {([$box xMax] - $x) / $site}]]
        }
    }
    return $gaps
}

set filler  [$db findMaster FILLER_ASAP7_75t_R]
set filler3 [$db findMaster TAPCELL_WITH_FILLER_ASAP7_75t_R]
set index   0
foreach gap [row_gaps $block] {
    lassign $gap row x sites
    if {$sites == 1} {
        error "one-site gap left in row [$row getName] at x = $x"
    }
    set masters {}
    if {$sites % 2} {
        lappend masters $filler3
        incr sites -3
    }
    lappend masters {*}[lrepeat [expr {$sites / 2}] $filler]
    foreach master $masters {
        set inst [odb::dbInst_create $block $master FILLER_[incr index]]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus PLACED
        set x [expr {$x + [$master getWidth]}]
        dict incr counts "fill placed [$master getName]"
    }
}
if {[llength [row_gaps $block]]} {
    error "[llength [row_gaps $block]] row gaps left after fill"
}

connect_supplies
check_placement -verbose

# ===============================================================
# Final database
# ===============================================================
# Written before extraction, which drops the router's patches.
write_db      $eco_build/final.odb
write_def     $eco_build/final.def
write_verilog $eco_build/final.v

extract_eco $eco_build/final.spef {SS FF}
lappend summary [slack_lines "after the ECO" {SS FF}]

# ===============================================================
# Reports
# ===============================================================
report_checks -path_delay max -scenes SS -group_path_count 10 \
    -fields {slew capacitance fanout input_pin} > $reports/eco_setup_SS.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 \
    -fields {slew capacitance fanout input_pin} > $reports/eco_hold_FF.rpt
report_checks -path_delay min -scenes SS -group_path_count 10 \
    -fields {slew capacitance fanout input_pin} > $reports/eco_hold_SS.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt

set file [open $reports/eco.rpt w]
puts $file "Timing at the new capacitance, extracted (ps)"
puts $file [join $summary \n]
puts $file ""
foreach key [lsort [dict keys $counts]] {
    puts $file [format "%-48s %8d" $key [dict get $counts $key]]
}
close $file

report_design_area
