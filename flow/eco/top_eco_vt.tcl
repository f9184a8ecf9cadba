# ---------------------------------------------------------------
# top_eco_vt.tcl  Threshold swap on the routed top kit ECO, final files
# ---------------------------------------------------------------

source [file join [file dirname [info script]] eco_top.tcl]
source [file join [file dirname [info script]] .. common top_closure.tcl]

# As on the frozen top (flow/rxe_top/eco_vt.tcl and flow/common/
# top_closure.tcl): the port registers' clock buffers, the last setup
# misses and the drivers of pins over the slew limit take SLVT cells,
# which have the same layout and pins, so every wire stays as routed.
# Every corner is loaded, so that port register clock arrival is judged
# at SS, TT and FF. The hold stage's extraction is read back, since a new
# one would drop the router's patch shapes from the database that this
# stage writes.
set ::clock_tree_built 1
set corners {SS TT FF}
open_eco_top $eco_build/hold.odb $corners
foreach corner $corners {
    read_spef -corner $corner $eco_build/hold.spef
}
read_top_sdc
if {[info commands ::clock_arrival::measure] eq ""} {
    source /opt/signoff/sdc.tcl
}

set block   [ord::get_db_block]
set reports $eco_build/reports
file mkdir $reports

# On top-kit-eco-6 the output stage's slot registers read 57.5 ps after
# the mean at SS and 56.5 ps at TT; the clock step of the swap took the
# same leaves as on the frozen top, and the branch's buffers after them.
# The slew swap takes the drivers of pins over 90% of the 320 ps Liberty
# limit (a design-wide limit in this session only; the SDC that sign-off
# reads is unchanged), so that a pin that sign-off's own extraction of
# the final layout reads a little slower still passes.
set_max_transition 288 [current_design]
set summary [open $reports/vt.rpt w]
puts $summary "Timing at the new capacitance"
set swapped [closure::threshold_swap $summary $corners $reports/vt_slew.rpt]
close $summary

set list [open $reports/vt_cells.rpt w]
dict for {inst masters} $swapped {
    puts $list [format "%-60s %s -> %s" $inst {*}$masters]
}
close $list

report_checks -path_delay max -scenes SS -group_path_count 10 \
    -fields {slew capacitance fanout input_pin} > $reports/vt_setup_SS.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 \
    -fields {slew capacitance fanout input_pin} > $reports/vt_hold_FF.rpt

# ===============================================================
# Final files
# ===============================================================
# The swap changes no wire, so the hold stage's extraction stands for the
# final database. The netlist leaves out the fill.
write_db  $eco_build/final_vt.odb
write_def $eco_build/final.def
write_verilog -remove_cells {FILLER_ASAP7_75t_R TAPCELL_WITH_FILLER_ASAP7_75t_R} $eco_build/final.v
file copy -force $eco_build/hold.spef $eco_build/final.spef
file rename -force $eco_build/final_vt.odb $eco_build/final.odb
