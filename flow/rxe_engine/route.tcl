# ---------------------------------------------------------------
# route.tcl  Engine antenna repair and detailed route
# ---------------------------------------------------------------

source [file join [file dirname [info script]] engine.tcl]

read_kit_libs SS $engine_macros
read_db $engine_build/5_1_global_route.odb

set reports $engine_build/reports

# ===============================================================
# Antennas
# ===============================================================
repair_antennas -iterations 5 -ratio_margin 10
check_antennas -report_file $reports/5_2_antennas_global.rpt

# ===============================================================
# Detailed route
# ===============================================================
# Signals stay below M7, the top level's crossing layer. M1 is used for
# pin access only.
set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route -output_drc $reports/5_2_route_drc.rpt \
    -drc_report_iter_step 10 -verbose 1

check_antennas -report_file $reports/5_2_antennas.rpt
if {![design_is_routed]} {
    error "the engine has unrouted nets"
}
report_design_area

write_db $engine_build/5_2_route.odb
