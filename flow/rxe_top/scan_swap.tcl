# ---------------------------------------------------------------
# scan_swap.tcl  Top flops replaced by their scan twins
# ---------------------------------------------------------------

source [file join [file dirname [info script]] top.tcl]

read_db $top_build/2_1_floorplan.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# ===============================================================
# Scan enable
# ===============================================================
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    error "scan_en drives no net"
}

# ===============================================================
# Swap
# ===============================================================
# The same swap as in the engine: SDFHx<n> has the pins of DFFHQNx<n> plus
# SE and SI, with QN of the same polarity. The reset synchronizers in
# u_reset_ctrl and the output stage's own are the only registers with an
# asynchronous reset (DFFASRHQNx1). No scan flop has one, so they stay off
# the chains, and scan_mode bypasses them. The first stage of every
# rxe_sync stays a plain flop too, because it must feed its second stage
# and nothing else.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {![regexp {^(DFF|SDF|DHL|DLL)} $name]} continue
    if {[regexp {^DFFASRHQNx1_ASAP7_75t_(L|R|SL)$} $name]} {
        if {![string match u_reset_ctrl/* [$inst getName]] &&
            ![string match u_result_merge/out_reset_sync/* [$inst getName]]} {
            error "[$inst getName] has an asynchronous reset outside the reset synchronizers"
        }
        incr kept
        continue
    }
    if {[string match */first_stage* [$inst getName]]} {
        incr kept
        continue
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
        error "[$inst getName] is a $name, which has no scan twin"
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
}
puts "Swapped $swapped flops to SDFH, kept $kept synchronizer flops"

write_db $top_build/2_2_scan_swap.odb
