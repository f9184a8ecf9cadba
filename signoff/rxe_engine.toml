# ---------------------------------------------------------------
# rxe_engine.toml  Sign-off configuration of the match engine
# ---------------------------------------------------------------

include = "signoff/rxe_engine.limits.toml"
design  = "designs/rxe_engine.json"

# -D stage=3_3_placed points the layout checks at an earlier database
[vars]
stage = "final"

[files]
synth = "build/rxe_engine/synth.v"
odb   = "build/rxe_engine/$stage.odb"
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
# Port budgets
# ===============================================================
# Every engine pin is registered on both sides. The top's wire to the far
# engine takes the larger share of the period; scan pins keep the 40% of
# the shift period that the top's ports have.
[[timing.port]]
name       = ["scan_*"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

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
# Structure
# ===============================================================
[[allow]]
what   = "constant_output"
names  = ["stat_credit_context[2]", "stat_credit_context[3]"]
reason = "the pin is sized for up to 16 contexts; at four contexts its upper two bits are zero"

# ===============================================================
# Scan
# ===============================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the four chains are swapped and stitched into the placed database; the RTL passes scan_in straight to scan_out"
