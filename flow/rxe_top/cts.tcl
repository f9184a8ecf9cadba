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
# Far register leaves
# ===============================================================
# The builder hung the two leaves of the ingress port registers, at the
# west edge (x = 3 um), on branches at x = 330 um, through a chain of
# three or four wire repair buffers: 470 um of clock wire, which clocked
# those registers 237 ps after the mean at SS and 376 ps at FF, took ten
# hold buffers on each in_tkeep input and broke the port register bound.
# Every other register leaf west of the output stage is within 130 um of
# its branch. A leaf whose nearest tree buffer up the clock path is
# farther than the limit below hangs on the branch net whose driver is
# nearest to it instead, and the repair buffers left without a load are
# removed. The output stage east of x = 440 um has its own branch (ECO
# stage, flow/rxe_top/clock_branch.tcl) and is left alone here.
set far_leaf_limit 200.0
set far_leaf_east  440.0

proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    return ""
}

# The first tree buffer up the clock path of a leaf, past repair buffers
proc tree_ancestor {leaf} {
    set driver [net_driver [[$leaf findITerm A] getNet]]
    while {$driver ne "" && ![string match clkbuf_* [$driver getName]]} {
        if {![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        set driver [net_driver [[$driver findITerm A] getNet]]
    }
    return $driver
}

proc far_leaves {block limit east} {
    set dbu [$block getDbUnitsPerMicron]
    set far {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_leaf_*_clk_regs [$inst getName]]} continue
        lassign [$inst getLocation] x y
        if {$x > $east * $dbu} continue
        set ancestor [tree_ancestor $inst]
        if {$ancestor eq ""} continue
        lassign [$ancestor getLocation] ax ay
        if {abs($x - $ax) + abs($y - $ay) > $limit * $dbu} {
            lappend far $inst
        }
    }
    return $far
}

set branch_nets {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_*_clk_regs [$inst getName]] && ![string match clkbuf_leaf_* [$inst getName]]} {
        set net [[$inst findITerm Y] getNet]
        set feeds_leaf 0
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal] && [string match clkbuf_leaf_* [[$pin getInst] getName]]} {
                set feeds_leaf 1
            }
        }
        if {$feeds_leaf} {
            lappend branch_nets $net [$inst getLocation]
        }
    }
}

set far [far_leaves $block $far_leaf_limit $far_leaf_east]
set dbu [$block getDbUnitsPerMicron]
foreach leaf $far {
    lassign [$leaf getLocation] x y
    set best ""
    set best_distance inf
    foreach {net location} $branch_nets {
        lassign $location bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set input [$leaf findITerm A]
    set old   [$input getNet]
    $input disconnect
    $input connect $best
    puts [format "Far leaf %s: from %s to %s, %.1f um away" [$leaf getName] [$old getName] \
        [$best getName] [expr {$best_distance / double($dbu)}]]
    # Repair buffers that now drive nothing go, up to the first net that
    # still has a load or a tree buffer
    set net $old
    while 1 {
        set driver [net_driver $net]
        if {$driver eq "" || [string match clkbuf_* [$driver getName]]} break
        if {[llength [$net getITerms]] > 1} break
        set upstream [[$driver findITerm A] getNet]
        puts "  removed [$driver getName]"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upstream
    }
}
if {[llength [far_leaves $block $far_leaf_limit $far_leaf_east]]} {
    error "register leaves still hang more than $far_leaf_limit um from their tree buffer"
}
puts "Far register leaves moved: [llength $far]"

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
# Hold buffers go only where 40 ps of setup slack is left, as in the kit
# ECO's stages. Without it the repair put four BUFx2 on the res_ready
# paths into the output stage's slot and record registers, two of them on
# segments that the long paths share (130 ps at SS), and the routed top of
# 6c5a3b8 read setup -53.7 ps there (run record staging_order, section 6).
hold_input_stems 1
repair_timing -hold -hold_margin 10 -setup_margin 40 -max_buffer_percent 15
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
