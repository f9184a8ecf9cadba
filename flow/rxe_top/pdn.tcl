# ---------------------------------------------------------------
# pdn.tcl  Top power grid from M1 rails to the bump straps
# ---------------------------------------------------------------

source [file join [file dirname [info script]] top.tcl]

read_db $top_build/2_2_scan_swap.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ===============================================================
# Supply nets
# ===============================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ===============================================================
# Core grid
# ===============================================================
# M1 to M6 repeat the engine grid. M7 straps run north over the partitions
# and join their M6 pins. M8 and M9 carry the bump straps, VDD centred on
# multiples of the strap pitch from the die origin. pdngen counts the offset
# from the core edge to the centre of the first strap.
set core_x    [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_y    [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set m8_offset [expr {$strap_pitch - $core_y}]
set m9_offset [expr {$strap_pitch - $core_x}]
set pair_gap  [expr {$strap_pitch / 2 - $strap_width}]

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.800 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $pair_gap -pitch $strap_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $pair_gap -pitch $strap_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays stand 34 nm apart, below the 45 nm cut
# spacing of the deck, so V6 gets a 78 nm pitch. V8 gets 114 nm, below
# which the streamed GDS fails its wire check.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ===============================================================
# Partition grid
# ===============================================================
# The engine's supply pins are its M6 straps. The top's M7 straps cross
# them and drop vias at each crossing.
define_pdn_grid -name engine -macro -cells rxe_engine -halo {1 1 1 1}
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch {0.078 0.078}

# ===============================================================
# SRAM grid
# ===============================================================
# fakeram supply pins are M4 stripes across the whole macro. The M5 straps
# of the core grid run over them and drop vias onto each stripe.
define_pdn_grid -name sram -macro -cells {fakeram7_256x256 fakeram7_128x64} -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ===============================================================
# Checks
# ===============================================================
# Every placed instance must reach the M9 straps, which stand in for the
# bumps.
foreach net {VDD VSS} {
    if {![check_power_grid -net $net -floorplanning]} {
        error "the $net grid leaves instances unconnected"
    }
}

write_db $top_build/2_3_pdn.odb
