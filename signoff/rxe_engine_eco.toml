# ---------------------------------------------------------------
# rxe_engine_eco.toml  Sign-off of the engine after the kit update
# ---------------------------------------------------------------

include = "signoff/rxe_engine.limits.toml"
design  = "designs/rxe_engine.json"

# The ECO changes no logic, so the synthesized netlist is the frozen one.
[files]
synth = "build/rxe_engine/synth.v"
odb   = "build/eco/rxe_engine/final.odb"
gds   = "build/eco/rxe_engine/final.gds"

# ===============================================================
# Frozen start
# ===============================================================
[frozen]
start = "build/rxe_engine/final.odb"
keep  = ["outline", "pins", "pin_order", "ports", "logic"]

# ===============================================================
# Corners
# ===============================================================
# Liberty without the banned drives, and extraction rules with the raised
# wire capacitance, both written by flow/eco/kit_update.py
[[corner]]
name = "SS"
lib  = ["build/kit_eco/lib/asap7sc7p5t_*_SS_nldm_*"]
rcx  = "build/kit_eco/rcx_patterns.rules"

[[corner]]
name = "TT"
lib  = ["build/kit_eco/lib/asap7sc7p5t_*_TT_nldm_*"]
rcx  = "build/kit_eco/rcx_patterns.rules"

[[corner]]
name = "FF"
lib  = ["build/kit_eco/lib/asap7sc7p5t_*_FF_nldm_*"]
rcx  = "build/kit_eco/rcx_patterns.rules"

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
# As for the frozen engine: every pin is registered on both sides, the
# top's wire to the far engine takes the larger share of the period, and
# scan pins keep 40% of the shift period.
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
