# ---------------------------------------------------------------
# eco_top.tcl  Top session setup with the updated kit
# ---------------------------------------------------------------

source [file join [file dirname [info script]] eco.tcl]
source [file join [file dirname [info script]] .. rxe_top top.tcl]

# ===============================================================
# Timing views
# ===============================================================
# The partition views are those of the engine ECO, which ENGINE_VIEWS
# names. fakeram is read from the kit.
proc read_eco_top_libs {corners} {
    global kit_dir kit_eco top_macros engine_views
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [kit_liberty_files $corner] {
            read_liberty -corner $corner $kit_eco/lib/[file tail $file]
        }
        foreach macro $top_macros {
            read_liberty -corner $corner $kit_dir/lib/NLDM/$macro.lib
        }
        read_liberty -corner $corner $engine_views/rxe_engine_$corner.lib
    }
}

# ===============================================================
# Partition abstract
# ===============================================================
# The top's database holds the abstract that it was built with. The ECO
# keeps the partition's outline and pins, so its abstract must match
# that one, shape for shape, or the stage stops.
proc abstract_shapes {master} {
    set shapes [list size [$master getWidth] [$master getHeight]]
    foreach term [$master getMTerms] {
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                lappend shapes [list [$term getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        lappend shapes [list obstruction [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort $shapes]
}

proc check_engine_abstract {} {
    global kit_dir engine_views
    set views [odb::dbDatabase_create]
    odb::read_lef $views $kit_dir/lef/asap7_tech_1x_201209.lef
    odb::read_lef $views $engine_views/rxe_engine.lef
    set built [abstract_shapes [[ord::get_db] findMaster rxe_engine]]
    set eco   [abstract_shapes [$views findMaster rxe_engine]]
    odb::dbDatabase_destroy $views
    if {$built ne $eco} {
        error "$engine_views/rxe_engine.lef differs from the partition abstract in the top's database"
    }
}

# ===============================================================
# Session
# ===============================================================
# The SDC is read by the caller once the wires are annotated, because
# its port budgets count from the mean clock arrival.
proc open_eco_top {odb corners} {
    global kit_eco
    read_eco_top_libs $corners
    read_db $odb
    check_engine_abstract
    source $kit_eco/setRC.tcl
    set_grid_resistance
    set_kit_dont_use
    set_routing_layers -signal M2-M7 -clock M4-M7
}

proc read_top_sdc {} {
    read_sdc constraints/rxe_top_flow.sdc
}

# The engine ECO's procs are read from its script without running the
# rest of it, so that the engine's stamp stays as it is.
proc source_procs {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set command ""
    foreach line [split $text \n] {
        append command $line \n
        if {![info complete $command]} continue
        if {[regexp {^proc\s} $command]} {
            uplevel #0 $command
        }
        set command ""
    }
}
