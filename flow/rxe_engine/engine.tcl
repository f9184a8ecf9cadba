# ---------------------------------------------------------------
# engine.tcl  Session setup shared by the engine stages
# ---------------------------------------------------------------

source [file join [file dirname [info script]] .. common kit.tcl]

set engine_build  $::env(ENGINE_BUILD)
set engine_macros {fakeram_256x128 fakeram_256x64}

# Reads the views of the given corners, the database of the previous stage
# and the flow SDC.
proc open_engine {odb corners} {
    global engine_build engine_macros
    read_kit_libs $corners $engine_macros
    read_db $engine_build/$odb
    read_sdc constraints/rxe_engine_flow.sdc
    set_kit_parasitics
    set_kit_dont_use
    set_routing_layers -signal M2-M6 -clock M4-M6
}

# Ties every supply pin, the new buffers' too, to VDD and VSS.
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}
