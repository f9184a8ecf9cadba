# ---------------------------------------------------------------
# ci_checks.tcl  Constraint, macro and supply checks after placement
# ---------------------------------------------------------------

source [file join [file dirname [info script]] engine.tcl]

set mode $::env(CHECK_MODE)
set sdc  [dict get {
    flow  constraints/rxe_engine_flow.sdc
    func  constraints/rxe_engine_func.sdc
    shift constraints/rxe_engine_shift.sdc
} $mode]

read_kit_libs SS $engine_macros
read_db $engine_build/3_2_scan_stitch.odb
set_kit_parasitics

set block    [ord::get_db_block]
set failures {}

# ===============================================================
# Constraints
# ===============================================================
# Any message while the SDC is read counts: a name that matches nothing is
# only a warning to the timer. The capture runs at this level, because
# with_output_to_variable hides the caller's variables and every error.
sta::redirect_string_begin
set read_failed [catch {read_sdc $sdc} read_error]
set sdc_messages [sta::redirect_string_end]
if {$read_failed} {
    lappend failures "$sdc: $read_error"
}
foreach line [split [string trim $sdc_messages] \n] {
    lappend failures "$sdc: $line"
}

# In shift, scan_en holds the SE pin of every clock gate at 1, and OpenSTA
# then passes no clock edge through the gate, which leaves the gated flops
# untimed (sign-off times them). For this check the case is moved from the
# port to the scan flops, so the gates pass the clock and every shift path
# is still judged.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]
}

sta::redirect_string_begin
check_setup -verbose
set setup_messages [sta::redirect_string_end]
foreach line [split [string trim $setup_messages] \n] {
    lappend failures "check_setup: $line"
}

# ===============================================================
# Macros
# ===============================================================
set core  [$block getCoreArea]
set grid  [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend failures "macro $name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] != 10} {
    lappend failures "[expr {[llength $boxes] / 2}] macros, expected 5"
}

# ===============================================================
# Supplies
# ===============================================================
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        set type [[$pin getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "[$inst getName]/[[$pin getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} connected] || !$connected} {
        lappend failures "check_power_grid $net: unconnected shapes or instances"
    }
}

# ===============================================================
# Verdict
# ===============================================================
foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "CI flow $mode: [llength $failures] failures"
    exit 1
}
puts "CI flow $mode: pass"
