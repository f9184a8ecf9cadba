# ---------------------------------------------------------------
# clock_branch.tcl  Balanced clock branch to the east output stage
# ---------------------------------------------------------------

# The tree builder centres its level-6 buffers near x = 285 um, so the 30
# leaf buffers of the output stage on the east edge hang off 200 um of
# repair-buffered wire and arrive 40 to 90 ps after the mean of the top's
# registers (run top-eco-2). These procs give the stage a branch of its
# own: a trunk of repeaters from a node of the tree to a hub beside the
# leaves, tapped where the stage's mean arrival meets the mean of all
# registers.

proc nearest_top_cell {block x y} {
    set best {}
    set best_distance 1e12
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $inst_x $inst_y]
        }
    }
    return $best
}

proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    return NULL
}

# Leaf buffers of the register tree east of the given x, in dbu
proc east_leaves {block east_x} {
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_leaf_*_clk_regs [$inst getName]]} continue
        if {[lindex [$inst getLocation] 0] > $east_x} {
            lappend leaves $inst
        }
    }
    return $leaves
}

# The chain of nets from a leaf's input up to the clk port
proc tree_path {leaf} {
    set path {}
    set net [[$leaf findITerm A] getNet]
    while {$net ne "NULL"} {
        lappend path $net
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set net [[$driver findITerm A] getNet]
    }
    return $path
}

# Buffers of the clock network that drive nothing, removed repeatedly so
# that a parent left empty goes too
proc remove_idle_clock_buffers {block} {
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            set net [$output getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
            if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                $output disconnect
                [$inst findITerm A] disconnect
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr removed
                set found 1
            }
        }
    }
    return $removed
}

proc make_buffer {block master name x y} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Builds the trunk from the driver of the tap net to a hub at the leaves'
# centroid, one repeater for every started pitch of Manhattan length.
# Returns the new instances.
proc build_east_branch {block leaves tap pitch} {
    set db      [ord::get_db]
    set trunk   [$db findMaster BUFx16f_ASAP7_75t_L]
    set hub     [$db findMaster BUFx24_ASAP7_75t_L]
    set sum_x 0
    set sum_y 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set hub_x [expr {$sum_x / [llength $leaves]}]
    set hub_y [expr {$sum_y / [llength $leaves]}]
    lassign [[net_driver $tap] getLocation] tap_x tap_y
    set hops [expr {max(1, int(ceil((abs($hub_x - $tap_x) + abs($hub_y - $tap_y)) / ($pitch * 1000.0))))}]

    set created {}
    set input $tap
    for {set hop 1} {$hop <= $hops} {incr hop} {
        set x [expr {round($tap_x + ($hub_x - $tap_x) * $hop / double($hops))}]
        set y [expr {round($tap_y + ($hub_y - $tap_y) * $hop / double($hops))}]
        if {$hop < $hops} {
            lassign [nearest_top_cell $block $x $y] x y
            set master $trunk
            set name   clkbuf_east_trunk_$hop
        } else {
            lassign [nearest_top_cell $block $x $y] x y
            set master $hub
            set name   clkbuf_east_hub
        }
        set inst [make_buffer $block $master $name $x $y]
        set output [odb::dbNet_create $block clknet_east_$hop]
        $output setSigType CLOCK
        [$inst findITerm A] connect $input
        [$inst findITerm Y] connect $output
        lappend created $inst
        set input $output
    }
    foreach leaf $leaves {
        set pin [$leaf findITerm A]
        $pin disconnect
        $pin connect $input
    }
    return $created
}

proc take_down_east_branch {block leaves created parents} {
    foreach leaf $leaves parent $parents {
        set pin [$leaf findITerm A]
        $pin disconnect
        $pin connect $parent
    }
    foreach inst $created {
        set net [[$inst findITerm Y] getNet]
        foreach pin [$inst getITerms] {
            $pin disconnect
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# Wire parasitics of the branch's own nets as pi models and Elmore delays
# from their Manhattan lengths. The routed extraction that the trials read
# back has no such nets, and without these they were timed as bare pins,
# 100 ps early against the routed branch (run top-eco-4). With the M4
# values of the kit's layer RC the trial still read 48 ps early; the
# values below read the routed branch of that run (+106 ps at SS) within
# a few ps. set_pi_model reaches the first scene only, so the FF corner of
# these nets stays unmodelled until the reroute.
set branch_wire_r 0.036
set branch_wire_c 0.240

proc branch_parasitics {block} {
    global branch_wire_r branch_wire_c
    foreach net [$block getNets] {
        if {![string match clknet_east_* [$net getName]]} continue
        set driver [net_driver $net]
        lassign [$driver getLocation] driver_x driver_y
        set loads {}
        set xs [list $driver_x]
        set ys [list $driver_y]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            lassign [[$pin getInst] getLocation] x y
            lappend loads $pin [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0}]
            lappend xs $x
            lappend ys $y
        }
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
        set farthest [tcl::mathfunc::max {*}[dict values $loads]]
        set total [expr {[dict size $loads] > 1 ? 1.5 * $span : $span}]
        set capacitance [expr {$branch_wire_c * $total}]
        set resistance  [expr {$branch_wire_r * $farthest}]
        set driver_pin [get_pins [$driver getName]/Y]
        sta::set_pi_model $driver_pin [expr {$capacitance / 2}] $resistance [expr {$capacitance / 2}]
        dict for {pin length} $loads {
            set load_pin [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
            sta::set_elmore $driver_pin $load_pin [expr {$branch_wire_r * $length * $branch_wire_c * $length / 2}]
        }
    }
}

# Mean arrival of a list of register clock pins, and of all registers, at
# one corner, in ps, from the sign-off SDC helper's own measure
proc arrival_means {pins corner} {
    lassign [::clock_arrival::measure clk] name all means
    set total 0.0
    set count 0
    set spread {}
    dict for {pin corners} $all {
        if {[dict exists $pins [sta::get_full_name $pin]]} {
            set time [dict get $corners $corner]
            set total [expr {$total + $time}]
            lappend spread $time
            incr count
        }
    }
    set scale 1e12
    return [list [expr {[dict get $means $corner] * $scale}] [expr {$total / $count * $scale}] \
        [expr {[tcl::mathfunc::min {*}$spread] * $scale}] [expr {[tcl::mathfunc::max {*}$spread] * $scale}] $count]
}

# Taps higher in the tree give an earlier stage, so the tap is found by
# bisection over the path from the leaves to the root, and the one whose
# stage mean is nearest the mean of all registers is kept.
proc east_clock_branch {block east_x pitch corner report refresh} {
    set leaves  [east_leaves $block $east_x]
    set parents [lmap leaf $leaves {[$leaf findITerm A] getNet}]
    set pins {}
    foreach leaf $leaves {
        foreach pin [[[$leaf findITerm Y] getNet] getITerms] {
            if {[$pin isInputSignal]} {
                set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
                dict set pins [string map {\\ {}} $name] 1
            }
        }
    }
    set candidates {}
    foreach net [lrange [tree_path [lindex $leaves 0]] 1 end] {
        if {[net_driver $net] ne "NULL"} {
            lappend candidates $net
        }
    }

    lassign [arrival_means $pins $corner] mean stage low high count
    puts $report [format "%-36s %10s %10s %10s %10s" "tap" "all mean" "stage mean" "stage min" "stage max"]
    puts $report [format "%-36s %10.1f %10.1f %10.1f %10.1f" "as built ($count pins)" $mean $stage $low $high]

    set offsets {}
    set low_index  0
    set high_index [expr {[llength $candidates] - 1}]
    while {$low_index <= $high_index} {
        set index [expr {($low_index + $high_index) / 2}]
        set tap [lindex $candidates $index]
        set created [build_east_branch $block $leaves $tap $pitch]
        {*}$refresh
        branch_parasitics $block
        lassign [arrival_means $pins $corner] mean stage low high
        puts $report [format "%-36s %10.1f %10.1f %10.1f %10.1f" [$tap getName] $mean $stage $low $high]
        flush $report
        take_down_east_branch $block $leaves $created $parents
        dict set offsets $index [expr {$stage - $mean}]
        if {$stage > $mean} {
            set low_index [expr {$index + 1}]
        } else {
            set high_index [expr {$index - 1}]
        }
    }
    set best_index ""
    dict for {index offset} $offsets {
        if {$best_index eq "" || abs($offset) < abs([dict get $offsets $best_index])} {
            set best_index $index
        }
    }
    set best [lindex $candidates $best_index]

    set created [build_east_branch $block $leaves $best $pitch]
    set removed [remove_idle_clock_buffers $block]
    {*}$refresh
    branch_parasitics $block
    lassign [arrival_means $pins $corner] mean stage low high
    puts $report [format "%-36s %10.1f %10.1f %10.1f %10.1f" "chosen [$best getName]" $mean $stage $low $high]
    puts $report "[llength $leaves] leaf buffers, [llength $created] branch buffers added, $removed idle clock buffers removed"
    return $removed
}

# Hold buffers east of hold_x whose whole fan-out cone ends on the
# output stage's registers. The stage was clocked up to 90 ps late, so hold
# repair put delay on its inputs that setup now needs back. A cone of more
# than 500 cells is kept.
proc east_hold_buffers {block east_x hold_x} {
    set registers {}
    foreach leaf [east_leaves $block $east_x] {
        foreach pin [[[$leaf findITerm Y] getNet] getITerms] {
            if {[$pin isInputSignal]} {
                dict set registers [[$pin getInst] getName] 1
            }
        }
    }
    set surplus {}
    foreach inst [$block getInsts] {
        if {![string match hold* [lindex [split [$inst getName] /] end]]} continue
        if {[lindex [$inst getLocation] 0] < $hold_x} continue
        set queue [list $inst]
        set seen [dict create [$inst getName] 1]
        set only_stage 1
        while {[llength $queue] && $only_stage} {
            set queue [lassign $queue cell]
            foreach output [$cell getITerms] {
                if {![$output isOutputSignal]} continue
                set net [$output getNet]
                if {$net eq "NULL" || [llength [$net getBTerms]]} {
                    set only_stage 0
                    break
                }
                foreach pin [$net getITerms] {
                    if {![$pin isInputSignal]} continue
                    set load [$pin getInst]
                    set name [$load getName]
                    if {[dict exists $seen $name]} continue
                    dict set seen $name 1
                    if {[[$load getMaster] isSequential] || [[$load getMaster] isBlock]} {
                        if {![dict exists $registers $name]} {
                            set only_stage 0
                            break
                        }
                    } else {
                        lappend queue $load
                    }
                }
            }
            if {[dict size $seen] > 500} {
                set only_stage 0
            }
        }
        if {$only_stage} {
            lappend surplus $inst
        }
    }
    return $surplus
}
