# ---------------------------------------------------------------
# route.tcl  Top antenna repair and detailed route
# ---------------------------------------------------------------

source [file join [file dirname [info script]] top.tcl]

read_top_libs SS
read_db $top_build/5_1_global_route.odb

set reports $top_build/reports
file mkdir $reports

# ===============================================================
# Antennas
# ===============================================================
# The partition crossings run on M7, so the top's own layers are set
# before the repair reroutes any net.
set_routing_layers -signal M2-M7 -clock M4-M7
repair_antennas -iterations 5 -ratio_margin 10
check_antennas -report_file $reports/5_2_antennas_global.rpt

# ===============================================================
# Detailed route
# ===============================================================
# M8 and M9 carry power only. M1 is used for pin access only.
detailed_route -output_drc $reports/5_2_route_drc.rpt \
    -drc_report_iter_step 10 -verbose 1

check_antennas -report_file $reports/5_2_antennas.rpt
if {![design_is_routed]} {
    error "the top has unrouted nets"
}
report_design_area

write_db $top_build/5_2_route.odb
