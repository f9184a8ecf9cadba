# ---------------------------------------------------------------
# scan_stitch.tcl  Top flops stitched after the partition chains
# ---------------------------------------------------------------

source [file join [file dirname [info script]] top.tcl]

read_db $top_build/3_1_global_place.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set clock_ports {clk core apb_pclk apb}

# ===============================================================
# Netlist queries
# ===============================================================
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock domain of a register: its clock net is traced back through
# buffers and clock gates to a clock port.
proc clock_domain {inst} {
    global clock_ports
    set pin [$inst findITerm CLK]
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$pin getNet]
        if {$net eq "NULL"} {
            error "[$inst getName] has an unconnected clock"
        }
        foreach bterm [$net getBTerms] {
            if {[dict exists $clock_ports [$bterm getName]]} {
                return [dict get $clock_ports [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "the clock of [$inst getName] has no driver"
        }
        set pin [$driver findITerm CLK]
        if {$pin eq "NULL"} {
            set pin [$driver findITerm A]
        }
        if {$pin eq "NULL"} {
            error "the clock of [$inst getName] passes [[$driver getMaster] getName], which is neither a buffer nor a gate"
        }
    }
    error "the clock of [$inst getName] is deeper than 16 cells"
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc output_net {block inst pin_name} {
    set pin [$inst findITerm $pin_name]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}

# A chain must not end on a synchronizer's first stage, and its last flop
# must drive no other port, because scan_out takes over its QN net. The
# last flop that can end the chain is moved to the end.
proc closing_order {flops chain} {
    for {set last [expr {[llength $flops] - 1}]} {$last >= 0} {incr last -1} {
        set inst [lindex $flops $last]
        set net  [[$inst findITerm QN] getNet]
        if {![string match */first_stage* [$inst getName]] &&
            ($net eq "NULL" || ![llength [$net getBTerms]])} {
            return [concat [lreplace $flops $last $last] [list $inst]]
        }
    }
    error "chain $chain has no flop that can end it"
}

# ===============================================================
# Partition chains
# ===============================================================
# Each scan_in[k] runs through two partition chains to scan_out[k], as in
# the RTL. The top's flops go between the last partition pin and the port,
# because the equivalence check compares every partition input in the
# functional mode. Output ports are not buffered yet, so the port sits on
# the partition pin's net.
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out\[*\]}]]
if {!$chains} {
    error "no scan_out port"
}

set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net  [$port getNet]
    set tail ""
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set pin [driver $net]
        if {$pin eq ""} break
        set inst [$pin getInst]
        if {[[$inst getMaster] getName] eq "rxe_engine"} {
            set tail $pin
            break
        }
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    if {$tail eq ""} {
        error "scan_out\[$chain\] is not driven by a partition scan output"
    }
    set box [$tail getBBox]
    lappend tails [list [expr {([$box xMin] + [$box xMax]) / 2}] $chain $port $tail]
}

# ===============================================================
# Top flops by location
# ===============================================================
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend flops [list {*}[centre $inst] $inst]
}
if {![llength $flops]} {
    error "no scan flop in the design"
}

# The flops are cut into strips of equal count, west to east, and each
# strip goes to the chain whose partition pin is next in the same order.
# Inside a strip the chain snakes through 10 um bands from the north down
# to the south edge, where the scan ports are.
set band       [expr {10 * $dbu}]
set by_x       [lsort -integer -index 0 $flops]
set strip_size [expr {([llength $by_x] + $chains - 1) / $chains}]

proc snake_key {flop band} {
    lassign $flop x y
    set row [expr {$y / $band}]
    return [list $row [expr {$row % 2 ? -$x : $x}]]
}

# Flops behind one clock gate follow each other in the chain, from where
# the snake meets the first of them. The tree reaches a gate's flops about
# 60 ps before the plain flops around them, and every scan path across
# that step takes a chain of hold buffers (run record staging-descriptors).
proc gate_net {inst} {
    set net [[$inst findITerm CLK] getNet]
    set pin [driver $net]
    if {$pin ne "" && [string match ICG* [[[$pin getInst] getMaster] getName]]} {
        return [$net getName]
    }
    return ""
}

proc group_gated {order} {
    set groups [dict create]
    foreach inst $order {
        set gate [gate_net $inst]
        if {$gate ne ""} {
            dict lappend groups $gate $inst
        }
    }
    set grouped {}
    set placed [dict create]
    foreach inst $order {
        set gate [gate_net $inst]
        if {$gate eq ""} {
            lappend grouped $inst
        } elseif {![dict exists $placed $gate]} {
            dict set placed $gate 1
            lappend grouped {*}[dict get $groups $gate]
        }
    }
    return $grouped
}

set strip 0
foreach tail [lsort -integer -index 0 $tails] {
    lassign $tail x chain port pin
    set members [lrange $by_x [expr {$strip * $strip_size}] [expr {($strip + 1) * $strip_size - 1}]]
    set keyed [lmap flop $members {list {*}[snake_key $flop $band] [lindex $flop 2]}]
    set order [lreverse [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]]
    set order [group_gated $order]

    # Core flops follow the partition chains on clk, and pclk flops close
    # the chain behind a lockup latch.
    set core_flops {}
    set apb_flops  {}
    foreach inst $order {
        if {[clock_domain $inst] eq "apb"} {
            lappend apb_flops $inst
        } else {
            lappend core_flops $inst
        }
    }

    if {[llength $apb_flops]} {
        set apb_flops [closing_order $apb_flops $chain]
    } else {
        set core_flops [closing_order $core_flops $chain]
    }
    dict set chain_order $chain [list $core_flops $apb_flops $port $pin]
    incr strip
}

# ===============================================================
# Stitch
# ===============================================================
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set latches 0

dict for {chain parts} $chain_order {
    lassign $parts core_flops apb_flops port pin
    set previous [$port getNet]
    $port disconnect

    # The net still carries the port's name after the port leaves it. It is
    # renamed, so that no net of the written netlist reads as a scan_out bit.
    if {[$previous getName] eq [$port getName]} {
        $previous rename "scan_partition_out_$chain"
    }

    foreach inst $core_flops {
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst QN]
    }

    # The latch is open while clk is low, so the last core flop's data
    # reaches the first pclk flop half a cycle after the launching edge.
    if {[llength $apb_flops]} {
        if {![llength $core_flops]} {
            error "chain $chain has no core flop to clock its lockup latch"
        }
        set last  [lindex $core_flops end]
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
        [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
        [$latch findITerm D] connect $previous
        lassign [centre $last] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        set previous [output_net $block $latch Q]
        incr latches
    }

    foreach inst $apb_flops {
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst QN]
    }
    $port connect $previous

    set members [concat $core_flops $apb_flops]
    puts [format "Chain %d: %s/%s, then %4d flops (%d on pclk), last %s" $chain \
        [[$pin getInst] getName] [[$pin getMTerm] getName] [llength $members] \
        [llength $apb_flops] [[lindex $members end] getName]]
}
puts "Lockup latches: $latches"

write_db $top_build/3_2_scan_stitch.odb
