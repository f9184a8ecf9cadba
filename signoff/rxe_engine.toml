# ---------------------------------------------------------------
# rxe_engine.toml  Sign-off configuration of the match engine
# ---------------------------------------------------------------

include = "signoff/rxe_engine.limits.toml"
design  = "designs/rxe_engine.json"

[files]
synth = "build/rxe_engine/synth.v"
odb   = "build/rxe_engine/final.odb"
gds   = "build/rxe_engine/final.gds"

# ===============================================================
# Modes
# ===============================================================
[[mode]]
name = "func"
sdc  = ["constraints/rxe_engine_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rxe_engine_shift.sdc"]

# ===============================================================
# Macros
# ===============================================================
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
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the four chains are swapped and stitched into the placed database; the RTL passes scan_in straight to scan_out"
