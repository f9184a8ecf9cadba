# ---------------------------------------------------------------
# scan_stitch.tcl  Four scan chains stitched by location
# ---------------------------------------------------------------

source [file join [file dirname [info script]] engine.tcl]

read_db $engine_build/3_1_global_place.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ===============================================================
# Scan flops by location
# ===============================================================
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
if {![llength $flops]} {
    error "no scan flop in the design"
}

# ===============================================================
# Chain order
# ===============================================================
# The core is cut into four strips of equal flop count, west to east, one
# chain each. Inside a strip the chain snakes through 10 um bands from the
# south edge, where its scan pins are, to the north edge.
set chains     4
set band       [expr {10 * $dbu}]
set by_x       [lsort -integer -index 0 $flops]
set strip_size [expr {([llength $by_x] + $chains - 1) / $chains}]

proc snake_key {flop band} {
    lassign $flop x y
    set row [expr {$y / $band}]
    return [list $row [expr {$row % 2 ? -$x : $x}]]
}

# A chain must not end on the first stage of a synchronizer, and its last
# flop must drive no other port, because scan_out takes over its QN net.
proc can_end_chain {inst} {
    if {[regexp {sync[^/]*/stage\\?\[0\\?\]} [$inst getName]]} {
        return 0
    }
    set net [[$inst findITerm QN] getNet]
    return [expr {$net eq "NULL" || ![llength [$net getBTerms]]}]
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $by_x [expr {$chain * $strip_size}] [expr {($chain + 1) * $strip_size - 1}]]
    set keyed [lmap flop $strip {list {*}[snake_key $flop $band] [lindex $flop 2]}]
    set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
        if {[can_end_chain [lindex $order $last]]} break
    }
    if {$last < 0} {
        error "chain $chain has no flop that can end it"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    dict set chain_order $chain $order
}

# ===============================================================
# Stitch
# ===============================================================
proc output_net {block inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}

# buffer_ports passes over scan_in, which the RTL wires straight to
# scan_out, so each chain gets its input buffer here, beside its pin.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]

dict for {chain order} $chain_order {
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $port_net
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $previous
    $buffer setLocation [[$scan_in getBBox] xMin] [$core yMin]
    $buffer setPlacementStatus PLACED

    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst]
    }

    # scan_out leaves the net that the RTL gave it. A buffer or tie cell
    # that then drives nothing is removed.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net  [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$old_net ne "NULL" && ![llength [$old_net getBTerms]]} {
        set loads 0
        foreach pin [$old_net getITerms] {
            if {![$pin isOutputSignal]} {
                incr loads
            }
        }
        if {!$loads} {
            foreach pin [$old_net getITerms] {
                odb::dbInst_destroy [$pin getInst]
            }
            odb::dbNet_destroy $old_net
        }
    }
    puts [format "Chain %d: %d flops, from %s to %s" $chain [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}

connect_supplies
write_db $engine_build/3_2_scan_stitch.odb
