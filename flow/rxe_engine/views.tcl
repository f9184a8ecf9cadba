# ---------------------------------------------------------------
# views.tcl  Abstract and timing views of the final engine
# ---------------------------------------------------------------

source [file join [file dirname [info script]] engine.tcl]

set view $::env(VIEW)

# ===============================================================
# Abstract
# ===============================================================
if {$view eq "lef"} {
    read_db $engine_build/final.odb
    write_abstract_lef -bloat_occupied_layers $engine_build/views/rxe_engine.lef
    exit
}

# ===============================================================
# Timing view of one corner
# ===============================================================
# The SDC is read without its driving cell, which write_timing_model would
# add to every arc, and with the built tree's clock arrivals.
set ::rxe_timing_views 1
set ::clock_tree_built 1
open_engine final.odb $view
read_spef $engine_build/final.spef
write_timing_model -library_name rxe_engine_$view $engine_build/views/rxe_engine_$view.lib
