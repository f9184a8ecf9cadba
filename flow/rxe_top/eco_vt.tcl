# ---------------------------------------------------------------
# eco_vt.tcl  Threshold swap on the routed top for the last misses
# ---------------------------------------------------------------

source [file join [file dirname [info script]] top.tcl]
source [file join [file dirname [info script]] .. common top_closure.tcl]

# Every corner is loaded, so that port register clock arrival is judged
# at SS, TT and FF as sign-off judges it. The hold stage's extraction is
# read back, since a new one would drop the router's patch shapes from
# the database that this stage writes; the swap changes no wire, so it
# stays valid. The SDC is read once the wires are annotated, because its
# port budgets count from the mean clock arrival.
set ::clock_tree_built 1
set corners {SS TT FF}
read_top_libs $corners
read_db $top_build/5_3_hold.odb
set_kit_parasitics
set_grid_resistance
set_kit_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
foreach corner $corners {
    read_spef -corner $corner $top_build/5_3_hold.spef
}
read_sdc constraints/rxe_top_flow.sdc
if {[info commands ::clock_arrival::measure] eq ""} {
    source /opt/signoff/sdc.tcl
}

set block   [ord::get_db_block]
set reports $top_build/reports
file mkdir $reports

# ===============================================================
# Swap
# ===============================================================
# RVT cells and clock buffers go to SLVT, which has the same layout and
# pins, so every wire stays as routed (flow/common/top_closure.tcl):
#
# - the clock step. The output stage hangs off a clock branch of its own
#   (the ECO stage, clock_branch.tcl), whose tap is chosen on trial
#   routes at SS; after the full reroute the stage came 42 ps after the
#   mean in run top-eco-5 and 57 ps after it in the clean rebuild (run
#   clean-top). The leaf buffers of the late port registers, then the
#   branch's hub and trunk, take SLVT until the latest port register is
#   within the bound at every corner;
# - the setup swap on the last misses after the full reroute, the
#   res_ready port paths and one staging path, to the setup target;
# - the slew swap on the drivers of pins over 90% of the 320 ps limit
#   (below);
# - the setup swap again, for paths that the earlier steps moved.
#
# A swap that leaves less than the hold guard through the cell, or
# through the registers below a clock buffer, is taken back. A first try
# that swapped every cell on the paths missed hold by 12 ps; with a 2 ps
# guard, sign-off found three res_ready hold paths at -1.0 ps at FF (run
# top-eco-2).
# The slew swap takes the drivers of pins over 90% of the 320 ps Liberty
# limit (a design-wide limit in this session only; the SDC that sign-off
# reads is unchanged), so that a pin that sign-off's own extraction of
# the final layout reads a little slower still passes.
set_max_transition 288 [current_design]
set summary [open $reports/5_4_vt.rpt w]
set swapped [closure::threshold_swap $summary $corners $reports/5_4_slew.rpt]
close $summary

set list [open $reports/5_4_vt_cells.rpt w]
dict for {inst masters} $swapped {
    puts $list [format "%-60s %s -> %s" $inst {*}$masters]
}
close $list

report_checks -path_delay max -scenes SS -group_path_count 10 \
    -fields {slew capacitance fanout input_pin} > $reports/5_4_setup_SS.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 \
    -fields {slew capacitance fanout input_pin} > $reports/5_4_hold_FF.rpt

write_db $top_build/5_4_vt.odb
