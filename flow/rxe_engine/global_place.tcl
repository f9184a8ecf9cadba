# ---------------------------------------------------------------
# global_place.tcl  Timing-driven global placement of the engine
# ---------------------------------------------------------------

source [file join [file dirname [info script]] engine.tcl]

open_engine 2_3_pdn.odb SS

# ===============================================================
# Buffers and ties
# ===============================================================
# ABC's buffers go before placement and repair buffers the placed nets
# again. Input buffers go in first, because the placer builds the scan_en
# tree from them. Output ports are buffered after the chains take over
# scan_out.
set_dont_use {*_ASAP7_75t_L *_ASAP7_75t_SL}
remove_buffers
repair_tie_fanout -separation 0 */TIEHIx1_ASAP7_75t_R/H
repair_tie_fanout -separation 0 */TIELOx1_ASAP7_75t_R/L
buffer_ports -inputs

# ===============================================================
# Placement
# ===============================================================
global_placement -timing_driven -routability_driven -density 0.60
connect_supplies

estimate_parasitics -placement
report_tns
report_wns

write_db $engine_build/3_1_global_place.odb
