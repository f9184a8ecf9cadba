# ---------------------------------------------------------------
# global_place.tcl  Timing-driven global placement of the top
# ---------------------------------------------------------------

source [file join [file dirname [info script]] top.tcl]

open_top 2_3_pdn.odb SS

# ===============================================================
# Ties and input buffers
# ===============================================================
# Output ports are buffered after the scan chains take over scan_out.
set_dont_use {*_ASAP7_75t_L *_ASAP7_75t_SL}
repair_tie_fanout -separation 0 */TIEHIx1_ASAP7_75t_R/H
repair_tie_fanout -separation 0 */TIELOx1_ASAP7_75t_R/L
buffer_ports -inputs

# ===============================================================
# Output stage
# ===============================================================
# The result output stage belongs at the east edge, where res_ready steers
# it and the res_* pins are. Left free, the placer keeps it beside the
# merge in the hub, and the result path then crosses the spine twice in one
# cycle. Its registers are set out in the east end of the spine and held
# there (LOCKED) while the rest is placed, so that the logic between them
# follows. They are released before detailed placement.
# A fence region is not used, because the placer's region setup counts the
# partitions into it and diverges (GPL-0304).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set stage {}
foreach inst [$block getInsts] {
    if {[regexp {^u_result_merge/(out_|slot_|credit_return_q)} [$inst getName]] &&
        [$inst findITerm CLK] ne "NULL"} {
        dict set stage [$inst getName] $inst
    }
}

# Registers that drive a result pin through buffers or inverters
foreach bterm [$block getBTerms] {
    if {![string match res_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        if {[$driver findITerm CLK] ne "NULL"} {
            dict set stage [$driver getName] $driver
            break
        }
        if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
}
if {[dict size $stage] < 65} {
    error "found [dict size $stage] output stage registers, fewer than the 65 result bits"
}

# A grid of 24 columns in the 40 um at the east end, six rows apart from
# the top of the spine downwards. Detailed placement legalizes them later.
set columns 24
set step_x  [expr {round(40.0 * $dbu / $columns)}]
set step_y  [expr {round(6 * 0.270 * $dbu)}]
set left_x  [expr {[$core xMax] - $columns * $step_x}]
set row     [expr {round(0.270 * $dbu)}]
set top_y   [expr {[$core yMin] + (([[$block getDieArea] yMax] / 2 - 2 * [$core yMin]) / $row - 1) * $row}]
set index 0
foreach name [lsort -dictionary [dict keys $stage]] {
    set inst [dict get $stage $name]
    $inst setLocation [expr {$left_x + ($index % $columns) * $step_x}] [expr {$top_y - ($index / $columns) * $step_y}]
    $inst setPlacementStatus LOCKED
    incr index
}
puts [format "Output stage: %d registers held in x %.1f to %.1f um, y %.1f to %.1f um" $index \
    [expr {double($left_x) / $dbu}] [expr {double([$core xMax]) / $dbu}] \
    [expr {double($top_y - (($index - 1) / $columns) * $step_y) / $dbu}] [expr {double($top_y) / $dbu}]]

# ===============================================================
# Placement
# ===============================================================
global_placement -timing_driven -routability_driven -density 0.60

estimate_parasitics -placement
report_tns
report_wns

write_db $top_build/3_1_global_place.odb
