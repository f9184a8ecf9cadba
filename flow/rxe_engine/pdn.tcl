# ---------------------------------------------------------------
# pdn.tcl  Engine power grid from M1 rails to M6 pins
# ---------------------------------------------------------------

source [file join [file dirname [info script]] engine.tcl]

read_db $engine_build/2_2_scan_swap.odb

# ===============================================================
# Supply nets
# ===============================================================
connect_supplies
set_voltage_domain -power VDD -ground VSS

# ===============================================================
# Core grid
# ===============================================================
# M6 straps are the supply pins that the top joins from M7.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ===============================================================
# SRAM grid
# ===============================================================
# fakeram supply pins are M4 stripes across the whole macro. The M5 straps
# of the core grid run over them and drop vias onto each stripe.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_db $engine_build/2_3_pdn.odb
