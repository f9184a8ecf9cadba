# ---------------------------------------------------------------
# top.tcl  Session setup shared by the top-level stages
# ---------------------------------------------------------------

source [file join [file dirname [info script]] .. common kit.tcl]

set top_build    $::env(TOP_BUILD)
set engine_views $::env(ENGINE_VIEWS)
set top_macros   {fakeram7_256x256 fakeram7_128x64}

# ===============================================================
# Spine
# ===============================================================
# The strip between the quarters that carries the feed and result buses,
# 75 rows high, below y = H/2.
set spine_height [expr {75 * 0.270}]

# ===============================================================
# Bumps
# ===============================================================
# Each rail has a bump every 50 um in x and y, and the VSS array sits half
# a pitch off the VDD array. The M8 and M9 straps come in VDD and VSS pairs
# every 10 um, VDD on multiples of 10 um, so that two straps of each rail
# cross under every 16 um pad.
set bump_pitch   50.000
set bump_pad     16.000
set bump_origins {VDD {25.000 25.000} VSS {50.000 50.000}}
set strap_pitch  10.000
set strap_width  1.600

# The engine is a hardened block, read from the views of its own flow.
proc read_top_lefs {} {
    global top_macros engine_views
    read_kit_lefs $top_macros
    read_lef $engine_views/rxe_engine.lef
}

proc read_top_libs {corners} {
    global top_macros engine_views
    read_kit_libs $corners $top_macros
    foreach corner $corners {
        read_liberty -corner $corner $engine_views/rxe_engine_$corner.lib
    }
}

# The kit gives M8 and M9 no resistance, which stops the power grid
# analysis (PSM-0021). The values are those of the extraction rules.
proc set_grid_resistance {} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# Reads the views of the given corners, the database of the previous stage
# and the flow SDC.
proc open_top {odb corners} {
    global top_build
    read_top_libs $corners
    read_db $top_build/$odb
    read_sdc constraints/rxe_top_flow.sdc
    set_kit_parasitics
    set_grid_resistance
    set_kit_dont_use
    set_routing_layers -signal M2-M7 -clock M4-M7
}

# res_ready steers the output register and its slots through several
# levels of logic, and only the credit return is a short path from it.
# Hold repair put its buffers on the shared stem, which then missed setup
# (run top-cts-2), so the stem is kept from hold repair and the buffers go
# on the short branches.
proc hold_input_stems {keep} {
    set block [ord::get_db_block]
    set nets {}
    foreach port {res_ready} {
        set net [[$block findBTerm $port] getNet]
        lappend nets [$net getName]
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {[$pin isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[[$inst findITerm Y] getNet] getName]
            }
        }
    }
    if {$keep} {
        set_dont_touch [get_nets $nets]
    } else {
        unset_dont_touch [get_nets $nets]
    }
}
