# ---------------------------------------------------------------
# views.tcl  Abstract and timing views of the placed engine
# ---------------------------------------------------------------

source [file join [file dirname [info script]] engine.tcl]

set view $::env(VIEW)

# ===============================================================
# Abstract
# ===============================================================
if {$view eq "lef"} {
    read_db $engine_build/3_3_placed.odb
    write_abstract_lef -bloat_occupied_layers $engine_build/views/rxe_engine.lef
    exit
}

# ===============================================================
# Timing view of one corner
# ===============================================================
set ::rxe_timing_views 1
open_engine 3_3_placed.odb $view
estimate_parasitics -placement
write_timing_model -library_name rxe_engine_$view $engine_build/views/rxe_engine_$view.lib
