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

# u_engine3 is placed in the south-east corner, and its clk pin is the
# farthest from the clk port (about 515 um against 383 um for u_engine2),
# so its DFA loop is the one reported.
if {$design eq "rxe_engine"} {
    set netlists   [list $engine_out/layout/final.v]
    set macros     $engine_macros
    set spefs      [list {} $engine_out/parasitics/$corner.spef]
    set partitions {}
    set loop_where $design
    set loop_path  {}
} elseif {$design eq "rxe_top"} {
    set netlists   [list $engine_out/layout/final.v $top_out/layout/final.v]
    set macros     [concat $engine_macros $top_macros]
    set spefs      [list {} $top_out/parasitics/$corner.spef]
    set partitions {u_engine0 u_engine1 u_engine2 u_engine3}
    foreach instance $partitions {
        lappend spefs $instance $engine_out/parasitics/$corner.spef
    }
    set loop_where u_engine3
    set loop_path  u_engine3/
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

proc in_partition {name} {
    foreach instance $::partitions {
        if {[string match $instance/* $name]} { return 1 }
    }
    return 0
}

# ===============================================================
# Registers behind the port budgets
# ===============================================================
# Sign-off times the top with each partition as a macro, so the mean
# clock arrival behind the SDC's port budgets covers the top's own
# registers only, and SRAMs are never counted. Here the partitions are
# flat, so the register list of the helper (/opt/signoff/sdc.tcl) is cut
# down to the same set each time the SDC sources it.
namespace eval ::flat {
    variable hooked 0
    variable counted
}

proc ::flat::own_latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [::clock_arrival::all_latencies [concat $skip $::macros]] {
        set own {}
        set times {}
        dict for {pin corners} $pins {
            if {[in_partition [sta::get_full_name $pin]]} continue
            dict set own $pin $corners
            lappend times {*}[dict values $corners]
        }
        set mean [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : 0}]
        set ::flat::counted($clock) [list [dict size $own] [dict size $pins] $mean]
        if {[dict size $own]} { dict set found $clock $own }
    }
    return $found
}

proc ::flat::own_registers_only {args} {
    if {[info procs ::clock_arrival::latencies] eq ""} return
    if {[info commands ::clock_arrival::all_latencies] ne ""} {
        rename ::clock_arrival::all_latencies {}
    }
    rename ::clock_arrival::latencies ::clock_arrival::all_latencies
    interp alias {} ::clock_arrival::latencies {} ::flat::own_latencies
    incr ::flat::hooked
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
trace add execution source leave ::flat::own_registers_only
source $sdc_file
trace remove execution source leave ::flat::own_registers_only

if {![llength [all_clocks]]} { error "no clock defined by $sdc_file" }
if {[info commands ::at_mean_arrival] ne "" && !$::flat::hooked} {
    error "the port budget helper has no ::clock_arrival::latencies to limit to the $design registers"
}

# Every fakeram has a typical view only and carries 10%. The top SDC
# derates only the top's own, so the partitions' SRAMs are added here.
set typical_only [get_lib_cells [lmap macro $macros { string cat */ $macro }]]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# The constraints as read give the register that each port budget counts
# from.
write_sdc -no_timestamp -digits 3 $work/constraints.sdc
set input [open $work/constraints.sdc]
set references {}
foreach line [split [read $input] \n] {
    if {[regexp {^set_(?:in|out)put_delay .*-clock \[get_clocks \{([^\}]+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} \
             $line -> clock pin]} {
        dict set references $clock $pin 1
    }
}
close $input

# ===============================================================
# Port budget reference
# ===============================================================
foreach clock [lsort [array names ::flat::counted]] {
    lassign $::flat::counted($clock) own all mean
    if {!$own} { error "$clock reaches no register of $design outside the partitions" }
    set pins none
    if {[dict exists $references $clock]} {
        set pins [dict keys [dict get $references $clock]]
    }
    if {[llength $pins] != 1} {
        error "port budgets on $clock count from [llength $pins] registers: [join $pins {, }]"
    }
    lappend lines "reference $clock mean [ps $mean] registers $own of $all pin [lindex $pins 0]"
}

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
# Ports and partition pins
# ===============================================================
# The block's own ports are reported with the partition pins.
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
foreach {side check} {max setup min hold} {
    lappend lines [path_line "crossing $design input $check" [worst_paths $side -from $inputs]]
    lappend lines [path_line "crossing $design output $check" [worst_paths $side -to $outputs]]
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
# DFA loop
# ===============================================================
# The table word read in one cycle gives the next state, which is the
# address of the next read in the same pass. A new path search frees the
# path ends of the last one, so each pass keeps only its line and slack.
set loop_line   "loop $loop_where setup none"
set loop_slack  {}
set loop_report $work/dfa_loop.rpt
foreach pass {u_forward_pass u_reverse_pass} {
    set read_data [get_pins -quiet $loop_path$pass/u_bank*/u_macro/rd_out*]
    set address   [get_pins -quiet $loop_path$pass/u_bank*/u_macro/addr_in*]
    if {![llength $read_data] || ![llength $address]} {
        error "no table SRAM pins in $loop_path$pass"
    }
    set ends [worst_paths max -through $read_data -to $address]
    if {![llength $ends]} continue
    set slack [[lindex $ends 0] slack]
    if {$loop_slack eq "" || $slack < $loop_slack} {
        set loop_slack $slack
        set loop_line  [path_line "loop $loop_where setup" $ends]
        set loop_pins  [list $read_data $address]
    }
}
lappend lines "$loop_line report $loop_report"
if {$loop_slack ne ""} {
    report_checks -path_delay max -through [lindex $loop_pins 0] -to [lindex $loop_pins 1] \
        -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 1 > $loop_report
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
