# ---------------------------------------------------------------
# scan_stitch.tcl  Top flops stitched ahead of the partition chains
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

# The input pins that a net drives
proc loads {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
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

# ===============================================================
# Partition chains
# ===============================================================
# Each scan_in[k] drives the first partition chain of top chain k, through
# its port buffer, and the partition chains already run to scan_out[k] in
# the RTL. The top's flops go between the port and that partition pin.
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
if {!$chains} {
    error "no scan_in port"
}

set heads {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set head ""
    while {$net ne "NULL" && [llength [loads $net]] == 1} {
        set pin  [lindex [loads $net] 0]
        set inst [$pin getInst]
        if {[[$inst getMaster] getName] eq "rxe_engine"} {
            set head $pin
            break
        }
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm Y] getNet]
    }
    if {$head eq ""} {
        error "scan_in\[$chain\] does not lead to exactly one partition scan input"
    }
    set box [$head getBBox]
    lappend heads [list [expr {([$box xMin] + [$box xMax]) / 2}] $chain $head]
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
# Inside a strip the chain snakes through 10 um bands from the south edge,
# where the scan ports are, towards the spine.
set band       [expr {10 * $dbu}]
set by_x       [lsort -integer -index 0 $flops]
set strip_size [expr {([llength $by_x] + $chains - 1) / $chains}]

proc snake_key {flop band} {
    lassign $flop x y
    set row [expr {$y / $band}]
    return [list $row [expr {$row % 2 ? -$x : $x}]]
}

set strip 0
foreach head [lsort -integer -index 0 $heads] {
    lassign $head x chain pin
    set members [lrange $by_x [expr {$strip * $strip_size}] [expr {($strip + 1) * $strip_size - 1}]]
    set keyed [lmap flop $members {list {*}[snake_key $flop $band] [lindex $flop 2]}]
    set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

    # pclk flops lead the chain, and a lockup latch on pclk hands over to
    # the core clock flops.
    set apb_flops  {}
    set core_flops {}
    foreach inst $order {
        if {[clock_domain $inst] eq "apb"} {
            lappend apb_flops $inst
        } else {
            lappend core_flops $inst
        }
    }
    dict set chain_order $chain [list $apb_flops $core_flops $pin]
    incr strip
}

# ===============================================================
# Stitch
# ===============================================================
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set latches 0

dict for {chain parts} $chain_order {
    lassign $parts apb_flops core_flops head
    set previous [$head getNet]
    $head disconnect

    foreach inst $apb_flops {
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst QN]
    }

    # The latch is open while pclk is low, so the last pclk flop's data
    # reaches the first core flop half a cycle before its capture edge.
    if {[llength $apb_flops] && [llength $core_flops]} {
        set last  [lindex $apb_flops end]
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
        [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
        [$latch findITerm D] connect $previous
        lassign [centre $last] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        set previous [output_net $block $latch Q]
        incr latches
    }

    foreach inst $core_flops {
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst QN]
    }
    $head connect $previous

    set members [concat $apb_flops $core_flops]
    puts [format "Chain %d: %4d flops (%d on pclk), then %s/%s" $chain [llength $members] \
        [llength $apb_flops] [[$head getInst] getName] [[$head getMTerm] getName]]
}
puts "Lockup latches: $latches"

write_db $top_build/3_2_scan_stitch.odb
