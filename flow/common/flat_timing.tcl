# ---------------------------------------------------------------
# flat_timing.tcl  Flat timing of one corner and mode
# ---------------------------------------------------------------

set design     $::env(FLAT_DESIGN)
set corner     $::env(FLAT_CORNER)
set mode       $::env(FLAT_MODE)
set sdc_file   $::env(FLAT_SDC)
set work       $::env(FLAT_WORK)
set report     $::env(FLAT_REPORT)
set engine_out $::env(FLAT_ENGINE_OUT)
set top_out    $::env(FLAT_TOP_OUT)

source [file join [file dirname [info script]] kit.tcl]

# ===============================================================
# Levels
# ===============================================================
set engine_macros {fakeram_256x128 fakeram_256x64}
set top_macros    {fakeram7_256x256 fakeram7_128x64}

if {$design eq "rxe_engine"} {
    set netlists   [list $engine_out/layout/final.v]
    set macros     $engine_macros
    set spefs      [list {} $engine_out/parasitics/$corner.spef]
    set partitions {}
} elseif {$design eq "rxe_top"} {
    set netlists   [list $engine_out/layout/final.v $top_out/layout/final.v]
    set macros     [concat $engine_macros $top_macros]
    set spefs      [list {} $top_out/parasitics/$corner.spef]
    set partitions {u_engine0 u_engine1 u_engine2 u_engine3}
    foreach instance $partitions {
        lappend spefs $instance $engine_out/parasitics/$corner.spef
    }
} else {
    error "unknown design $design"
}

proc need_file {path} {
    if {![file isfile $path]} { error "missing input $path" }
    return $path
}

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

proc pin_name {pin} {
    if {$pin in {NULL {}}} { return - }
    return [sta::get_full_name $pin]
}

# One line of the result: slack, start and end of the worst path, or none.
proc path_line {label ends} {
    if {![llength $ends]} { return "$label none" }
    set end [lindex $ends 0]
    set start [pin_name [sta::get_property $end startpoint]]
    set stop  [pin_name [sta::get_property $end endpoint]]
    return "$label slack [ps [$end slack]] start $start end $stop"
}

proc worst_paths {side args} {
    sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
        -sort_by_slack {*}$args
}

set lines {}

if {[catch {

foreach path $netlists { need_file $path }
foreach {instance path} $spefs { need_file $path }
need_file $sdc_file

# ===============================================================
# Libraries
# ===============================================================
# Sign-off reads the SEQ libraries without the when condition on the
# clock gates' CLK to GCLK arc, so the copies here drop it too and both
# time the gated clocks alike.
file mkdir $work/liberty
define_corners $corner
foreach library [kit_liberty_files $corner] {
    need_file $library
    if {[string match *_SEQ_* [file tail $library]]} {
        set input [open $library]
        set text [read $input]
        close $input
        set library $work/liberty/[file tail $library]
        set output [open $library w]
        set pattern {(timing_type : combinational_fall;\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";}
        puts -nonewline $output [regsub -all $pattern $text {\1}]
        close $output
    }
    read_liberty -corner $corner $library
}
foreach macro $macros {
    read_liberty -corner $corner [need_file $kit_dir/lib/NLDM/$macro.lib]
}

# ===============================================================
# Netlists and parasitics
# ===============================================================
foreach path $netlists { read_verilog $path }
link_design $design

foreach {instance path} $spefs {
    if {$instance eq ""} {
        read_spef $path
    } else {
        read_spef -path $instance $path
    }
}
report_parasitic_annotation -report_unannotated

# ===============================================================
# Constraints
# ===============================================================
set ::clock_tree_built 1
source $sdc_file

if {![llength [all_clocks]]} { error "no clock defined by $sdc_file" }

# ===============================================================
# Whole block
# ===============================================================
foreach {side check} {max setup min hold} {
    set failing 0
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 \
                     -endpoint_path_count 1 -slack_max 0] {
        if {[$end slack] < 0} { incr failing }
    }
    set worst [worst_paths $side]
    lappend lines "[path_line "summary $check" $worst] tns [ps [sta::total_negative_slack_cmd $side]] failing $failing"
}

# ===============================================================
# Partition pins
# ===============================================================
# Alone, the block's own ports stand for the partition pins.
if {![llength $partitions]} {
    set inputs  [all_inputs -no_clocks]
    set outputs [all_outputs]
    foreach {side check} {max setup min hold} {
        lappend lines [path_line "crossing $design input $check" [worst_paths $side -from $inputs]]
        lappend lines [path_line "crossing $design output $check" [worst_paths $side -to $outputs]]
    }
}
foreach instance $partitions {
    set inputs {}
    set outputs {}
    foreach pin [get_pins $instance/*] {
        if {[get_full_name $pin] eq "$instance/clk"} continue
        switch [sta::pin_direction $pin] {
            input  { lappend inputs $pin }
            output { lappend outputs $pin }
        }
    }
    foreach {side check} {max setup min hold} {
        lappend lines [path_line "crossing $instance input $check" [worst_paths $side -through $inputs]]
        lappend lines [path_line "crossing $instance output $check" [worst_paths $side -through $outputs]]
    }
}

# ===============================================================
# Inside each partition
# ===============================================================
set registers [all_registers -cells]
if {![llength $partitions]} {
    lappend lines [path_line "inside $design hold" \
        [worst_paths min -from $registers -to $registers]]
}
foreach instance $partitions {
    set owned {}
    foreach cell $registers {
        if {[string match $instance/* [get_full_name $cell]]} { lappend owned $cell }
    }
    if {![llength $owned]} { error "no registers found in $instance" }
    lappend lines [path_line "inside $instance hold" [worst_paths min -from $owned -to $owned]]
}

# ===============================================================
# Path reports
# ===============================================================
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $work/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $work/hold.rpt

} error]} {
    puts "FLAT-ERROR $error"
    exit 1
}

# ===============================================================
# Result
# ===============================================================
# The last line marks a complete report, so that a cut-off file is
# recognized.
set output [open $report w]
puts $output "flat_timing design $design corner $corner mode $mode"
foreach line $lines { puts $output $line }
puts $output "end flat_timing"
close $output
exit 0
