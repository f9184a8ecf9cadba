# ---------------------------------------------------------------
# synth_blackbox.tcl  Partition parameters and register arrays
# ---------------------------------------------------------------

# slang writes every parameter of a blackboxed module on its instances,
# local ones included, and OpenROAD's Verilog reader takes no parameters.
# The top overrides none, so each one is unset.
set dump  [tee -q -s result.string dump t:rxe_engine]
set names [lsort -unique [lmap {match name} [regexp -all -inline {parameter \\(\w+)} $dump] {set name}]]
if {![llength [regexp -all -inline {cell \\rxe_engine } $dump]]} {
    error "no rxe_engine instance in the design"
}
foreach name $names {
    setparam -unset $name t:rxe_engine
}
puts "Unset on the rxe_engine instances: $names"

# ===============================================================
# Register arrays
# ===============================================================
# slang reads every unpacked array as a memory. Each one is mapped to flops
# here, before synth's memory passes widen its words and drop its constant
# lanes, so that every flop keeps the RTL's word and bit in its name. proc is
# Tcl's own command in this script, so the Yosys pass goes through yosys.
yosys proc
memory_collect
memory_map
opt_clean
