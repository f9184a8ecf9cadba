# ---------------------------------------------------------------
# loop.tcl  Nets of the DFA loop between the banks
# ---------------------------------------------------------------

proc is_stage {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(SDFH|ICG|DFF|DHL|DLL)} [$master getName]]}]
}

# Nets reached from the given nets through logic, forward to the loads or
# back to the drivers, up to the next register or SRAM.
proc logic_cone {nets direction} {
    set reached {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $reached $net]} continue
        dict set reached $net 1
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {[is_stage $inst]} continue
            set output [$pin isOutputSignal]
            if {($direction eq "forward") == $output} continue
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] != $output && [$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
                    lappend nets [$other getNet]
                }
            }
        }
    }
    return [dict keys $reached]
}

# Nets on a path from rd_out of a bank to addr_in of a bank of the same pass
proc dfa_loop_nets {block} {
    set loop {}
    foreach pass {forward reverse} {
        set outputs {}
        set addresses {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock] || ![string match u_${pass}_pass/* [$inst getName]]} continue
            foreach pin [$inst getITerms] {
                if {[$pin getNet] eq "NULL"} continue
                switch -glob [[$pin getMTerm] getName] {
                    rd_out*  { lappend outputs [$pin getNet] }
                    addr_in* { lappend addresses [$pin getNet] }
                }
            }
        }
        set forward {}
        foreach net [logic_cone $outputs forward] {
            dict set forward $net 1
        }
        foreach net [logic_cone $addresses back] {
            if {[dict exists $forward $net]} {
                lappend loop $net
            }
        }
    }
    return $loop
}

# Hold buffers that drive a net of the loop
proc loop_hold_buffers {block} {
    set found 0
    foreach net [dfa_loop_nets $block] {
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal] && [regexp {(^|/)hold\d+$} [[$pin getInst] getName]]} {
                incr found
            }
        }
    }
    return $found
}
