# ---------------------------------------------------------------
# eco.tcl  Session setup with the updated kit
# ---------------------------------------------------------------

source [file join [file dirname [info script]] .. rxe_engine engine.tcl]

set kit_eco   $::env(KIT_ECO)
set eco_build $::env(ECO_BUILD)

# ===============================================================
# Timing views and parasitics
# ===============================================================
# The Liberty copies keep the kit's file names. fakeram is not touched by
# the update and is read from the kit.
proc read_eco_libs {corners} {
    global kit_dir kit_eco engine_macros
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [kit_liberty_files $corner] {
            read_liberty -corner $corner $kit_eco/lib/[file tail $file]
        }
        foreach macro $engine_macros {
            read_liberty -corner $corner $kit_dir/lib/NLDM/$macro.lib
        }
    }
}

proc open_eco {odb corners} {
    global kit_eco
    read_eco_libs $corners
    read_db $odb
    read_sdc constraints/rxe_engine_flow.sdc
    source $kit_eco/setRC.tcl
    set_kit_dont_use
    set_routing_layers -signal M2-M6 -clock M4-M6
}

# One rule set stands for every corner, so the SPEF is read back for each.
proc extract_eco {spef corners} {
    global kit_eco
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_eco/rcx_patterns.rules
    write_spef $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

# ===============================================================
# Slack summary
# ===============================================================
# Slacks are in ps, the session's time unit.
proc slack_header {} {
    format "%-24s %6s %10s %10s %10s %10s" "" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"
}

proc slack_lines {label corners} {
    set lines {}
    foreach corner $corners {
        lappend lines [format "%-24s %6s %10.1f %10.1f %10.1f %10.1f" $label $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    }
    return [join $lines \n]
}
