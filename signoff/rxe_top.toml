# ---------------------------------------------------------------
# rxe_top.toml  Sign-off configuration of the top level
# ---------------------------------------------------------------

include = "signoff/rxe_top.limits.toml"
design  = "designs/rxe_top.json"
patience = 4

[files]
synth = "build/rxe_top/synth.v"
odb   = "build/rxe_top/final.odb"
gds   = "build/rxe_top/final.gds"

# ===============================================================
# Modes
# ===============================================================
[[mode]]
name = "func"
sdc  = ["constraints/rxe_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rxe_top_shift.sdc"]

# ===============================================================
# Hardened partition and macros
# ===============================================================
[[macro]]
name = "rxe_engine"
lef  = "build/rxe_engine/views/rxe_engine.lef"
gds  = "build/rxe_engine/final.gds"
lib  = { slow = "build/rxe_engine/views/rxe_engine_SS.lib", typical = "build/rxe_engine/views/rxe_engine_TT.lib", fast = "build/rxe_engine/views/rxe_engine_FF.lib" }

[[macro]]
name  = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# ===============================================================
# Scan
# ===============================================================
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's flops join the eight chains in the placed database; the RTL carries only the partition chains"
