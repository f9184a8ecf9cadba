# ---------------------------------------------------------------
# floorplan.tcl  Engine outline, macros, pins and taps
# ---------------------------------------------------------------

source [file join [file dirname [info script]] engine.tcl]

# ===============================================================
# Netlist
# ===============================================================
read_kit_lefs $engine_macros
read_kit_libs SS $engine_macros
read_verilog $engine_build/synth.v
link_design rxe_engine
read_sdc constraints/rxe_engine_flow.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ===============================================================
# Outline
# ===============================================================
# The height holds two 84 um banks stacked flush with the north and south
# core edges (630 rows). The width gives 52% utilization of the synthesized
# cells and the macros.
set row_height  0.270
set site_width  0.054
set core_height [expr {630 * $row_height}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_width [expr {ceil(($cell_area + $macro_area) / 0.52 / $core_height / $site_width) * $site_width}]

set margin [expr {4 * $row_height}]
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

puts [format "Cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}]]
if {$core_height > 2 * $core_width || $core_width > 2 * $core_height} {
    error "core $core_width x $core_height um is longer than 2:1"
}

# ===============================================================
# Macros
# ===============================================================
# Bank 0 of each pair is flush with the west core edge and mirrored so that
# its pins face east. Bank 1 stands 25 um further east with its pins facing
# west, and the loop logic of the pair fills the channel between them. The
# forward banks take the upper half, the reverse banks the lower half.
set bank_width  16.720
set bank_height 84.000
set channel     25.000
set core_east   [expr {$margin + $core_width}]
set core_north  [expr {$margin + $core_height}]

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    if {![regexp {(forward|reverse).*bank.?([01])} [$inst getName] -> pass bank]} {
        error "no pass and bank in the name of [$inst getName]"
    }
    dict set banks $pass$bank [$inst getName]
}
if {[dict size $banks] != 4} {
    error "found banks [dict keys $banks], expected forward0, forward1, reverse0 and reverse1"
}

# Macro origins sit on the 48 nm M4 grid, which puts their M4 pins on
# track. place_macro would round an off-grid origin up, past the core edge.
set m4_pitch 0.048
set bank1_x  [expr {$margin + $bank_width + $channel}]
set upper_y  [format %.3f [expr {floor(($core_north - $bank_height) / $m4_pitch) * $m4_pitch}]]
set lower_y  [format %.3f [expr {ceil($margin / $m4_pitch) * $m4_pitch}]]
place_macro -macro_name [dict get $banks forward0] -location [list $margin $upper_y]  -orientation MY
place_macro -macro_name [dict get $banks forward1] -location [list $bank1_x $upper_y] -orientation R0
place_macro -macro_name [dict get $banks reverse0] -location [list $margin $lower_y]  -orientation MY
place_macro -macro_name [dict get $banks reverse1] -location [list $bank1_x $lower_y] -orientation R0

# The history SRAM is flush with the east core edge, halfway up, with its
# pins facing west towards the three passes.
set history {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend history [$inst getName]
    }
}
if {[llength $history] != 1} {
    error "found [llength $history] fakeram_256x64 instances, expected one"
}
set history_height 42.000
set history_x [expr {$core_east - $bank_width}]
set history_y [format %.3f [expr {round(($margin + ($core_height - $history_height) / 2) / $m4_pitch) * $m4_pitch}]]
place_macro -macro_name [lindex $history 0] -location [list $history_x $history_y] -orientation R0

# ===============================================================
# Pins
# ===============================================================
# Every pin is on the south edge, on M5, grouped by bus from west to east
# in the order below. The top places u_engine2 and u_engine3 mirrored, which
# keeps this order along their north edge.
set pin_order {
    scan_in scan_en rst_n
    feed_valid feed_kind feed_context feed_count feed_addr feed_data
    clk match_ready match_valid match_last match_data
    stat_credit_valid stat_credit_context stat_idle stat_scanned
    scan_out
}
set pins {}
foreach bus $pin_order {
    set bits {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $bus || [regexp "^$bus\\\[\\d+\\\]\$" $name]} {
            lappend bits $name
        }
    }
    if {![llength $bits]} {
        error "no pin of bus $bus"
    }
    lappend pins {*}[lsort -dictionary $bits]
}
if {[llength $pins] != [llength [$block getBTerms]]} {
    error "[llength [$block getBTerms]] pins, [llength $pins] of them in the bus order"
}

set track_pitch  0.048
set track_offset 0.012
set tracks [expr {int(($die_width - 2.0) / $track_pitch)}]
set step   [expr {$tracks / [llength $pins]}]
set first  [expr {($tracks - $step * ([llength $pins] - 1)) / 2}]
set index 0
foreach pin $pins {
    set x [expr {$track_offset + ($first + $step * $index) * $track_pitch}]
    place_pin -pin_name $pin -layer M5 -location [list $x 0.240] -pin_size {0.024 0.480} -placed_status
    incr index
}
puts [format "Pins %d on the south edge, %.3f um apart" [llength $pins] [expr {$step * $track_pitch}]]

# ===============================================================
# Rows and taps
# ===============================================================
# A 2 um halo around each macro is cut from the rows. Every row segment
# beside a macro is either flush or at least 20 um wide, so each gets taps.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2

write_db $engine_build/2_1_floorplan.odb
