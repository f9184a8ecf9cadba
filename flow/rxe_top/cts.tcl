# ---------------------------------------------------------------
# cts.tcl  Top clock trees, timing and hold repair
# ---------------------------------------------------------------

source [file join [file dirname [info script]] top.tcl]

open_top 3_3_placed.odb {SS FF}

set block   [ord::get_db_block]
set reports $top_build/reports
file mkdir $reports

# ===============================================================
# Clock trees
# ===============================================================
# The platform estimates clock wires at 51 ohm/um. The trees are routed on
# M4 to M7, so M5 is the better estimate.
set_wire_rc -clock -layer M5

# The builder would put the SRAMs on the macro tree with the partitions,
# clocked well ahead of the registers that feed them. Their clock pins are
# taken off the net here and hung on the register tree below. The
# partitions stay on the macro tree, which the builder balances to the
# clock tree delay of their Liberty views.
set sram_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fakeram* [$master getName]]} continue
    set pin [$inst findITerm clk]
    lappend sram_clocks $inst [$pin getNet]
    $pin disconnect
}

# Small gated clocks
# A clock gate with at most 24 flops behind it drives them itself, as an
# ICGx5. CTS had put a root and two leaf BUFx12f under each entry gate of
# the staging lists, three buffers for 16 flops in the hub's densest bins,
# and their via stacks to M4 led the detailed route's violations. A gate
# that drives another gate keeps its tree. On the 20 to 28 fF of 16 flops
# and their wire, ICGx1 gave 160 to 210 ps of slew at TT and ICGx5 at most
# 57 ps after global route; its table reaches 60 ps at about 36 fF.
set gate_flop_limit 24
set strong_gate     [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set small_gated_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm GCLK]
    set net    [$output getNet]
    if {$net eq "NULL"} continue
    set flops  0
    set others 0
    foreach pin [$net getITerms] {
        if {$pin eq $output} continue
        set master [[$pin getInst] getMaster]
        if {![string match ICG* [$master getName]]
            && [get_property [get_pins [$pin getName]] is_register_clock]} {
            incr flops
        } else {
            incr others
        }
    }
    if {$flops > 0 && $others == 0 && $flops <= $gate_flop_limit} {
        $inst swapMaster $strong_gate
        lappend small_gated_nets [get_nets -of_objects [get_pins [$output getName]]]
    }
}
puts "Clock gates that drive their flops directly: [llength $small_gated_nets]"
set_cts_config -skip_nets $small_gated_nets

# Both trees (clk and pclk) are LVT.
set_dont_use {*_ASAP7_75t_R *_ASAP7_75t_SL}
clock_tree_synthesis \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx12f_ASAP7_75t_L \
    -sink_clustering_enable \
    -repair_clock_nets
unset_dont_use {*_ASAP7_75t_R *_ASAP7_75t_SL}
set_kit_dont_use

# ===============================================================
# SRAM clock pins
# ===============================================================
# Leaf nets are found from the clk port through tree buffers only, so that
# no SRAM lands behind a clock gate.
proc ungated_leaves {block} {
    set leaves {}
    set queue [list [[$block findBTerm clk] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} continue
        set driver ""
        set registers 0
        foreach pin [$net getITerms] {
            set inst   [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[$pin isOutputSignal]} {
                set driver $inst
            } elseif {[string match BUF* $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[string match SDFH* $master]} {
                incr registers
            }
        }
        if {$driver ne "" && $registers} {
            lappend leaves $net [$driver getLocation]
        }
    }
    return $leaves
}

proc parent_net {leaf} {
    foreach pin [$leaf getITerms] {
        if {[$pin isOutputSignal]} {
            return [[[$pin getInst] findITerm A] getNet]
        }
    }
}

proc driver_location {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [[$pin getInst] getLocation]
        }
    }
    return ""
}

# The parent is chosen by its own driver's distance. Chosen by the nearest
# register leaf, u_sram0 hung on a parent driven from 120 um away and its
# clock arrived 152 ps late at FF, which took 797 hold buffers.
proc nearest_parent {leaves x y} {
    set best ""
    set best_distance inf
    foreach {net location} $leaves {
        set parent [parent_net $net]
        if {$parent eq "NULL" || $parent eq ""} continue
        set location [driver_location $parent]
        if {$location eq ""} continue
        lassign $location driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
            set best $parent
            set best_distance $distance
        }
    }
    return $best
}

# Each SRAM gets a leaf buffer of its own beside its clock pin, driven from
# a parent of the register leaves. A 25 fF pin at the end of a shared leaf
# wire would arrive about 100 ps after the registers.
set leaves       [ungated_leaves $block]
set dbu          [$block getDbUnitsPerMicron]
set clock_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set offset       [expr {round(2.2 * $dbu)}]
set index        0
foreach {inst net} $sram_clocks {
    lassign [[$inst findITerm clk] getAvgXY] -> pin_x pin_y
    set parent [nearest_parent $leaves $pin_x $pin_y]

    set buffer [odb::dbInst_create $block $clock_buffer clkbuf_sram_$index]
    set leaf   [odb::dbNet_create $block clknet_sram_$index]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $leaf
    [$inst findITerm clk] connect $leaf
    incr index

    # Beside the pin, on the side that the pins face
    set box [$inst getBBox]
    if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
        set buffer_x [expr {$pin_x + $offset}]
    } else {
        set buffer_x [expr {$pin_x - $offset - [$clock_buffer getWidth]}]
    }
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    lassign [driver_location $parent] driver_x driver_y
    puts [format "SRAM clock of %s: %s on %s, driven from %.1f um away" [$inst getName] \
        [$buffer getName] [$parent getName] \
        [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($dbu)}]]
}
detailed_placement

# ===============================================================
# Port budgets
# ===============================================================
# With the trees built, the port delays are taken again from the mean
# clock arrival at the registers.
set ::clock_tree_built 1
read_sdc constraints/rxe_top_flow.sdc
estimate_parasitics -placement

report_clock_skew -setup -scenes SS > $reports/4_cts_skew_pre_repair.rpt
report_clock_skew -hold  -scenes FF >> $reports/4_cts_skew_pre_repair.rpt
report_worst_slack -max > $reports/4_cts_slack_pre_repair.rpt
report_worst_slack -min >> $reports/4_cts_slack_pre_repair.rpt

# ===============================================================
# Timing and hold repair
# ===============================================================
# Repairs use RVT cells. Hold buffers are BUF cells only, because the HB
# delay cells and every sub-x1 drive are kept out by the kit list.
set_dont_use {*_ASAP7_75t_L *_ASAP7_75t_SL}

repair_timing -setup -setup_margin 20

set before [lmap inst [$block getInsts] {$inst getName}]
hold_input_stems 1
repair_timing -hold -hold_margin 10 -max_buffer_percent 15
hold_input_stems 0
set known {}
foreach name $before {
    dict set known $name 1
}
set hold_buffers {}
foreach inst [$block getInsts] {
    if {![dict exists $known [$inst getName]]} {
        dict incr hold_buffers [[$inst getMaster] getName]
    }
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ===============================================================
# Detailed placement
# ===============================================================
# Mirroring is left to a session of its own (cts_mirror.tcl). Run here,
# after the repairs, it flipped a different two to six cells in each of
# five runs from one placed database, with or without address space
# randomisation, while in a fresh session on the same database it gave
# the same result at one and at three threads (run record cts-repeat).
detailed_placement
check_placement -verbose

set summary [open $reports/4_cts_hold_buffers.rpt w]
dict for {master count} $hold_buffers {
    puts $summary [format "%-40s %8d" "hold buffer $master" $count]
}
close $summary

write_db $top_build/4_1_cts_legal.odb
