# ---------------------------------------------------------------
# floorplan.tcl  Top outline, partitions, SRAMs, pins and taps
# ---------------------------------------------------------------

source [file join [file dirname [info script]] top.tcl]

# ===============================================================
# Netlist
# ===============================================================
read_top_lefs
read_top_libs SS
read_verilog $top_build/synth.v
link_design rxe_top
read_sdc constraints/rxe_top_flow.sdc

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Coordinates are kept on a 2.16 um grid (8 rows, 40 sites, 45 M4 tracks)
# and partitions on 0.432 um (8 sites, 9 M5 tracks), so that macro pins
# land on the top's tracks in every orientation.
proc snap {value step} {
    expr {round($value / $step) * $step}
}
proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

# ===============================================================
# Outline
# ===============================================================
# The outline is an L: a W x H rectangle without its northeast quarter,
# which is left to the neighbour's TCAM. Each of the other quarters holds
# two partitions or the hub. The partitions of one quarter stand side by
# side, 2.16 um from the die edges, with a channel of at least 10 um that
# is rounded up to the partition grid. Between the quarters runs the spine,
# with the engines' pin edges 1.08 um above it (u_engine0, u_engine1) and
# below it (u_engine2, u_engine3).
set engine_master [$db findMaster rxe_engine]
set engine_width  [expr {double([$engine_master getWidth]) / $dbu}]
set engine_height [expr {double([$engine_master getHeight]) / $dbu}]

set edge    2.160
set channel 10.000
set pin_gap 1.080
set margin  1.080

set pair_step   [snap_up [expr {$engine_width + $channel}] 0.432]
set half_width  [snap_up [expr {$edge + $pair_step + $engine_width + $edge}] 2.160]
set half_height [snap_up [expr {$edge + $engine_height + $pin_gap + $spine_height}] 2.160]
set die_width   [expr {2 * $half_width}]
set die_height  [expr {2 * $half_height}]

set die_outline [list \
    0           0 \
    $die_width  0 \
    $die_width  $half_height \
    $half_width $half_height \
    $half_width $die_height \
    0           $die_height]
set core_outline [list \
    $margin                          $margin \
    [expr {$die_width - $margin}]    $margin \
    [expr {$die_width - $margin}]    [expr {$half_height - $margin}] \
    [expr {$half_width - $margin}]   [expr {$half_height - $margin}] \
    [expr {$half_width - $margin}]   [expr {$die_height - $margin}] \
    $margin                          [expr {$die_height - $margin}]]

initialize_floorplan -site asap7sc7p5t -die_area $die_outline -core_area $core_outline
source $kit_dir/openRoad/make_tracks.tcl

puts [format "Partition %.3f x %.3f um, die %.3f x %.3f um, notch %.3f x %.3f um" \
    $engine_width $engine_height $die_width $die_height $half_width $half_height]
puts [format "Spine y %.3f to %.3f um, channel %.3f um" \
    [expr {$half_height - $spine_height}] $half_height [expr {$pair_step - $engine_width}]]

# The global router's grid spans the bounding box, so the notch also gets
# a routing obstruction on every layer.
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
        [expr {round($half_width * $dbu)}] [expr {round($half_height * $dbu)}] \
        [expr {round($die_width * $dbu)}]  [expr {round($die_height * $dbu)}]
}

# ===============================================================
# Partitions
# ===============================================================
# u_engine0 and u_engine1 face the spine from the north in R0. u_engine2 and
# u_engine3 are mirrored about x (MX), which turns their pin edge north
# towards the spine and keeps the pin order from west to east.
set north_y [expr {$half_height + $pin_gap}]
set south_y [expr {$half_height - $spine_height - $pin_gap - $engine_height}]
set engine_places [dict create \
    u_engine0 [list $edge                                     $north_y R0] \
    u_engine1 [list [expr {$edge + $pair_step}]               $north_y R0] \
    u_engine2 [list [expr {$half_width + $edge}]              $south_y MX] \
    u_engine3 [list [expr {$half_width + $edge + $pair_step}] $south_y MX]]

set engines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rxe_engine"} {
        lappend engines [$inst getName]
    }
}
if {[lsort $engines] ne [lsort [dict keys $engine_places]]} {
    error "found partitions {$engines}, expected [dict keys $engine_places]"
}
dict for {name place} $engine_places {
    lassign $place x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# ===============================================================
# Hub SRAMs
# ===============================================================
# The two staging SRAMs face each other across a 50 um channel centred on
# x = W/4, where the feed bus leaves the hub for the spine. The ingress
# writes them from the west, and the distributor reads them in the channel.
# The result queue sits at the hub's northeast corner, below the merge
# point of the four result buses, with its pins facing west.
set sram_gap     2.160
set hub_top      [expr {$half_height - $spine_height - $sram_gap}]
set feed_x       [expr {$half_width / 2}]
set read_channel 50.000

set staging {}
set queue {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_256x256 { lappend staging [$inst getName] }
        fakeram7_128x64  { lappend queue [$inst getName] }
    }
}
if {[llength $staging] != 2 || [llength $queue] != 1} {
    error "found staging SRAMs {$staging} and queue {$queue}, expected two and one"
}
set staging [lsort -dictionary $staging]

set staging_master [$db findMaster fakeram7_256x256]
set staging_width  [expr {double([$staging_master getWidth]) / $dbu}]
set staging_height [expr {double([$staging_master getHeight]) / $dbu}]
set staging_y      [expr {floor(($hub_top - $staging_height) / 2.160) * 2.160}]
set west_x         [snap [expr {$feed_x - $read_channel / 2 - $staging_width}] 0.432]
set east_x         [snap [expr {$feed_x + $read_channel / 2}] 0.432]
place_macro -macro_name [lindex $staging 0] -location [list $west_x $staging_y] -orientation MY
place_macro -macro_name [lindex $staging 1] -location [list $east_x $staging_y] -orientation R0

set queue_master [$db findMaster fakeram7_128x64]
set queue_width  [expr {double([$queue_master getWidth]) / $dbu}]
set queue_height [expr {double([$queue_master getHeight]) / $dbu}]
set queue_x      [expr {floor(($half_width - $edge - $queue_width) / 0.432) * 0.432}]
set queue_y      [expr {floor(($hub_top - $queue_height) / 2.160) * 2.160}]
place_macro -macro_name [lindex $queue 0] -location [list $queue_x $queue_y] -orientation R0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "%-40s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}

# ===============================================================
# Pins
# ===============================================================
# Buses are laid out bit by bit in the order given, spread evenly on the
# tracks between low and high along the edge.
proc bus_pins {buses} {
    set block [ord::get_db_block]
    set pins {}
    foreach bus $buses {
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
    return $pins
}

proc place_edge_pins {pins edge low high} {
    global die_width
    set pitch 0.048
    set offset 0.012
    set first [expr {int(ceil(($low - $offset) / $pitch))}]
    set last  [expr {int(floor(($high - $offset) / $pitch))}]
    set step  [expr {($last - $first) / max(1, [llength $pins] - 1)}]
    if {$step < 4} {
        error "[llength $pins] pins do not fit on the $edge edge between $low and $high um"
    }
    set index 0
    foreach pin $pins {
        set along [expr {$offset + ($first + $step * $index) * $pitch}]
        switch $edge {
            west  { place_pin -pin_name $pin -layer M4 -location [list 0.240 $along] -pin_size {0.480 0.024} -placed_status }
            east  { place_pin -pin_name $pin -layer M4 -location [list [expr {$die_width - 0.240}] $along] -pin_size {0.480 0.024} -placed_status }
            south { place_pin -pin_name $pin -layer M5 -location [list $along 0.240] -pin_size {0.024 0.480} -placed_status }
        }
        incr index
    }
    puts [format "Pins %3d on the %-5s edge from %8.3f to %8.3f um, %.3f um apart" \
        [llength $pins] $edge $low $high [expr {$step * $pitch}]]
}

set hub_height [expr {$half_height - $spine_height}]

# Ingress along the west edge of the hub, next to its input registers.
set ingress [bus_pins {in_tvalid in_tready in_tlast in_tuser in_tkeep in_tdata}]
place_edge_pins $ingress west 10.0 [expr {$hub_height - 10.0}]

# Results on the east edge below the notch, level with the spine, where the
# output stage ends the result path.
set results [bus_pins {res_valid res_ready res_last res_data}]
place_edge_pins $results east [expr {$hub_height + 0.5}] [expr {$half_height - 0.5}]

# APB, clock, reset and scan on the south edge of the hub. The core clock
# enters below the centre of the hub, which is the centre of its loads.
set apb [bus_pins {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_pclk apb_prdata apb_pready apb_pslverr}]
place_edge_pins $apb south 10.0 [expr {$feed_x - 12.0}]
place_edge_pins [bus_pins {rst_n clk}] south [expr {$feed_x - 2.0}] [expr {$feed_x + 2.0}]
set scan [bus_pins {scan_mode scan_en scan_in scan_out}]
place_edge_pins $scan south [expr {$feed_x + 12.0}] [expr {$half_width - 30.0}]

set placed [expr {[llength $ingress] + [llength $results] + [llength $apb] + 2 + [llength $scan]}]
if {$placed != [llength [$block getBTerms]]} {
    error "[llength [$block getBTerms]] ports, $placed of them placed"
}

# ===============================================================
# Rows and taps
# ===============================================================
# A 2 um halo around each macro is cut from the rows. Row segments in the
# 10 um channels keep an endcap at each end, which serves as their taps.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2

write_db $top_build/2_1_floorplan.odb
