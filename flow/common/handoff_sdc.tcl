# ---------------------------------------------------------------
# handoff_sdc.tcl  Self-contained hand-off SDC of one level and mode
# ---------------------------------------------------------------

source [file join [file dirname [info script]] kit.tcl]

set step     $::env(HANDOFF_STEP)
set design   $::env(HANDOFF_DESIGN)
set mode_sdc $::env(HANDOFF_SDC)
set odb      $::env(HANDOFF_ODB)
set flow_odb $::env(HANDOFF_SOURCE)
set lib_dir  $::env(HANDOFF_LIBS)
set output   [file normalize $::env(HANDOFF_OUT)]
set work     [file normalize $::env(HANDOFF_WORK_DIR)]
set corners  {SS TT FF}

set macros [dict get {
    rxe_engine {fakeram_256x128 fakeram_256x64}
    rxe_top    {fakeram7_256x256 fakeram7_128x64}
} $design]

proc need_file {path} {
    if {![file isfile $path]} { error "missing input $path" }
    return $path
}

proc spef_file {corner} {
    return [need_file [file join $::env(HANDOFF_SPEFS) ${::design}_$corner.spef]]
}

# ===============================================================
# Libraries
# ===============================================================
# Standard cells come from HANDOFF_LIBS under the kit's names, so that
# the ECO builds read the updated copies. fakeram is read from the kit,
# and the top reads the partition views of its own build.
proc read_libraries {} {
    global corners macros lib_dir kit_dir design
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [kit_liberty_files $corner] {
            read_liberty -corner $corner [need_file [file join $lib_dir [file tail $file]]]
        }
        foreach macro $macros {
            read_liberty -corner $corner [need_file $kit_dir/lib/NLDM/$macro.lib]
        }
        if {$design eq "rxe_top"} {
            read_liberty -corner $corner [need_file $::env(HANDOFF_ENGINE_VIEWS)/rxe_engine_$corner.lib]
        }
    }
}

# Clocks are propagated in both steps before the constraints are written
# out for comparison, because only the helper propagates them on its own.
proc write_read_back {path} {
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
    write_sdc -no_timestamp -digits 6 $path
}

# ===============================================================
# Text of the mode SDC
# ===============================================================
# A source of a file beside the SDC is inlined without its banner, the
# helper's source line goes, and every at_mean_arrival call becomes the
# words that it returned in this session.
proc inline_sdc {path words {depth 0}} {
    upvar $words returned
    set input [open [need_file $path]]
    set lines [split [string trimright [read $input] \n] \n]
    close $input

    if {$depth && [string match "# ---*" [lindex $lines 0]]} {
        set lines [lrange $lines 3 end]
        while {[llength $lines] && [string trim [lindex $lines 0]] eq ""} {
            set lines [lrange $lines 1 end]
        }
    }

    set text {}
    foreach line $lines {
        if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
            lappend text "# Port budgets count from the reference pins below."
            continue
        }
        if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
            set inner [file join [file dirname $path] $name]
            lappend ::sdc_files $inner
            lappend text "# Inlined from $inner" ""
            lappend text {*}[inline_sdc $inner returned [expr {$depth + 1}]]
            continue
        }
        if {[regexp {^\s*source\s} $line]} {
            error "$path: can't inline '$line'"
        }
        while {[regexp -indices {\[at_mean_arrival\s+([^\]\s]+)\s*\]} $line call argument]} {
            set clock [string range $line {*}$argument]
            if {![regexp {^[A-Za-z_][A-Za-z0-9_.]*$} $clock]} {
                error "$path: at_mean_arrival $clock can't be replaced, because its argument is not a clock name"
            }
            if {![dict exists $returned $clock]} {
                error "$path: at_mean_arrival $clock was not called while the SDC was read"
            }
            set words [dict get $returned $clock]
            set line [string replace $line {*}$call "\[list $words\]"]
            incr ::replaced
        }
        lappend text $line
    }
    return $text
}

# Text wrapped into comment lines of at most 72 characters
proc comment_lines {text} {
    set lines {}
    set line "#"
    foreach word [split $text] {
        if {$word eq ""} continue
        if {[string length "$line $word"] > 72 && $line ne "#"} {
            lappend lines $line
            set line "#"
        }
        append line " $word"
    }
    lappend lines $line
    return $lines
}

# ===============================================================
# Write step
# ===============================================================
if {$step eq "write"} {
    foreach path [list $odb $flow_odb $mode_sdc] { need_file $path }
    foreach corner $corners { spef_file $corner }
    file mkdir $work
    set ::clock_tree_built 1
    unset -nocomplain ::rxe_timing_views
    read_libraries
    read_db [need_file $odb]

    # Sign-off's SPEF names its divider, which can differ from the
    # netlist's, and the instance names hold a '/' of their own.
    foreach corner $corners {
        set spef [spef_file $corner]
        set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
        sta::set_path_divider $divider
        read_spef -corner $corner $spef
        sta::set_path_divider /
    }

    # Every call of at_mean_arrival is recorded as it returns. The helper
    # defines the procedure when the SDC sources it, so the trace is put
    # on after each source.
    namespace eval ::handoff { variable calls {} }
    proc ::handoff::watch {args} {
        if {[info commands ::at_mean_arrival] ne "" && ![llength [trace info execution ::at_mean_arrival]]} {
            trace add execution ::at_mean_arrival leave ::handoff::record
        }
    }
    proc ::handoff::record {command code result operation} {
        if {$code == 0} { lappend ::handoff::calls [list [lindex $command 1] $result] }
    }
    trace add execution source leave ::handoff::watch
    source [need_file $mode_sdc]
    trace remove execution source leave ::handoff::watch

    if {![llength $::handoff::calls]} {
        error "$mode_sdc called no at_mean_arrival on $odb"
    }

    # The pin handle is written as its name. A call that gave no reference
    # pin stops the step, because the port budgets would then count from
    # the clock source instead of the registers.
    set returned {}
    foreach call $::handoff::calls {
        lassign $call clock result
        if {[set at [lsearch -exact $result -reference_pin]] < 0} {
            error "at_mean_arrival $clock returned '$result' on $odb, with no reference pin"
        }
        set words {}
        foreach word $result {
            if {[llength $words] == $at + 1} {
                lappend words "\[get_pins {[sta::get_full_name $word]}\]"
            } else {
                lappend words [list $word]
            }
        }
        set words [join $words]
        if {[dict exists $returned $clock] && [dict get $returned $clock] ne $words} {
            error "at_mean_arrival $clock returned '[dict get $returned $clock]' and then '$words'"
        }
        dict set returned $clock $words
        puts "at_mean_arrival $clock: $words"
    }

    set ::sdc_files [list $mode_sdc]
    set ::replaced 0
    set body [inline_sdc $mode_sdc returned]
    if {$::replaced != [llength $::handoff::calls]} {
        error "[llength $::handoff::calls] at_mean_arrival calls ran but $::replaced were found in the text of $mode_sdc"
    }
    foreach word {at_mean_arrival /opt/signoff {info script}} {
        if {[string first $word [join $body \n]] >= 0} {
            error "'$word' is left in the hand-off SDC of $mode_sdc"
        }
    }

    # Header
    set banner {}
    if {[string match "# ---*" [lindex $body 0]]} {
        set banner [lrange $body 0 2]
        set body [lrange $body 3 end]
    }
    set digest [lindex [exec sha256sum $flow_odb] 0]
    set spefs [file join $::env(HANDOFF_SPEFS) "${design}_\{[join $corners ,]\}.spef"]
    set database "$odb (sha256 $digest)"
    if {$odb ne $flow_odb} {
        set database "$odb, the sign-off export of $flow_odb (sha256 $digest)"
    }
    set header [comment_lines [join [list \
        "Generated by flow/common/handoff_sdc.tcl from [join $::sdc_files { and }]." \
        "Do not edit. It was read on $database, with the parasitics of $spefs and with" \
        "[join $corners {, }] loaded. Each at_mean_arrival call of the sign-off helper" \
        "is replaced by the words that it returned there, so the file needs no" \
        "helper. The reference pins were chosen with propagated clocks, and the" \
        "file is meant to be timed with them."]]]

    set file [open $output w]
    puts $file [join [concat $banner $header $body] \n]
    close $file
    write_read_back $work/committed.sdc
    puts "Wrote $output with $::replaced reference pins"
    exit
}

# ===============================================================
# Verify step
# ===============================================================
# The hand-off file is read as a receiving flow would read it: in sta,
# on the delivered netlist, without the helper and from another folder.
# It must give exactly the constraints that the committed SDC gave on
# the database.
if {$step eq "verify"} {
    set netlist [file normalize [need_file $::env(HANDOFF_NETLIST)]]
    set reference [need_file $work/committed.sdc]
    need_file $output
    read_libraries
    read_verilog $netlist
    link_design $design
    cd $work
    source [need_file $output]
    write_read_back $work/handoff.sdc

    # write_sdc lists lib cells in the order of the session's libraries,
    # which differs between the two readers, so the lines are compared as
    # sets with their counts.
    foreach {side path} [list committed $reference delivered $work/handoff.sdc] {
        set input [open $path]
        set counts($side) {}
        foreach line [split [read $input] \n] {
            if {$line ne ""} { dict incr counts($side) $line }
        }
        close $input
    }
    foreach {side other} {committed delivered delivered committed} {
        dict for {line count} $counts($side) {
            if {![dict exists $counts($other) $line] || [dict get $counts($other) $line] != $count} {
                error "$output reads back unlike $mode_sdc: '$line' is only in the $side constraints"
            }
        }
    }
    puts "Read back $output on $netlist: [dict size $counts(delivered)] constraints as for $mode_sdc"
    exit
}

error "HANDOFF_STEP must be write or verify, not '$step'"
