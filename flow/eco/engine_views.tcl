# ---------------------------------------------------------------
# engine_views.tcl  Abstract and timing views of the engine ECO
# ---------------------------------------------------------------

source [file join [file dirname [info script]] eco.tcl]

set view $::env(VIEW)

# ===============================================================
# Abstract
# ===============================================================
if {$view eq "lef"} {
    read_db $eco_build/final.odb
    write_abstract_lef -bloat_occupied_layers $eco_build/views/rxe_engine.lef
    exit
}

# ===============================================================
# Timing view of one corner
# ===============================================================
# As for the frozen views: no driving cell on the clock port, the built
# tree's arrivals, and one corner loaded. The SPEF is extracted with the
# scaled rules.
set ::rxe_timing_views 1
set ::clock_tree_built 1
open_eco $eco_build/final.odb $view
read_spef $eco_build/final.spef
write_timing_model -library_name rxe_engine_$view $eco_build/views/rxe_engine_$view.lib
