# ---------------------------------------------------------------
# kit.tcl  ASAP7 views and settings for OpenROAD sessions
# ---------------------------------------------------------------

set kit_dir $::env(FLOW_HOME)/platforms/asap7

# ===============================================================
# Physical views
# ===============================================================
proc read_kit_lefs {macros} {
    global kit_dir
    read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $kit_dir/lef/$macro.lef
    }
}

# ===============================================================
# Timing views
# ===============================================================
# Standard cells are read ahead of the fakeram views, because the first
# library sets the session units (ps, fF) and fakeram is in ns and pF.
# fakeram has a typical view only, which stands in at every corner.
proc kit_liberty_files {corner} {
    global kit_dir
    set files {}
    foreach vt {RVT LVT SLVT} {
        lappend files \
            $kit_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $kit_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $kit_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $kit_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

proc read_kit_libs {corners macros} {
    global kit_dir
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [kit_liberty_files $corner] {
            read_liberty -corner $corner $file
        }
        foreach macro $macros {
            read_liberty -corner $corner $kit_dir/lib/NLDM/$macro.lib
        }
    }
}

# ===============================================================
# Parasitics and layers
# ===============================================================
proc set_kit_parasitics {} {
    global kit_dir
    source $kit_dir/setRC.tcl
}

proc set_kit_dont_use {} {
    set_dont_use $::env(KIT_DONT_USE)
}
