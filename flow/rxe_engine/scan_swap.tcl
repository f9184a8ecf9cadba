# ---------------------------------------------------------------
# scan_swap.tcl  Flops replaced by their scan twins
# ---------------------------------------------------------------

source [file join [file dirname [info script]] engine.tcl]

read_db $engine_build/2_1_floorplan.odb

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
# SDFHx<n> has the pins of DFFHQNx<n> plus SE and SI, and its QN has the
# same polarity (QN = !D with SE low), so the nets move over unchanged.
# Any other register or latch has no scan twin and stops the flow.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {![regexp {^(DFF|SDF|DHL|DLL)} $name]} continue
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
puts "Swapped $swapped flops to SDFH"

write_db $engine_build/2_2_scan_swap.odb
