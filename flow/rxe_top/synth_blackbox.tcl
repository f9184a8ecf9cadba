# ---------------------------------------------------------------
# synth_blackbox.tcl  Parameters removed from the partition instances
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
