# ---------------------------------------------------------------
# rxe_top.toml  Sign-off configuration of the top level
# ---------------------------------------------------------------

include = ["signoff/rxe_top.limits.toml", "flow/rxe_top/ir_sources.toml"]
design  = "designs/rxe_top.json"
patience = 4

# -D stage=3_3_placed points the layout checks at an earlier database
[vars]
stage = "final"

[files]
synth = "build/rxe_top/synth.v"
odb   = "build/rxe_top/$stage.odb"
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
# Scan ports in the functional mode
# ===============================================================
# The limits give the scan ports their 40% in the shift mode only. In
# the functional mode they carry no data: inputs keep 40% of the core
# period, and scan_out, which comes from the top flops at the chain
# tails, keeps 10%.
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.444]
output_ns = [0.0, 0.111]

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

# ===============================================================
# Structure
# ===============================================================
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a top-level chain passes between the pclk and clk flops"

# ===============================================================
# Clock-domain crossings
# ===============================================================
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_ctrl.u_core_sync.first", "u_reset_ctrl.u_core_sync.second"]
reason = "core reset pin, asserted asynchronously and released through rxe_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_result_merge.out_reset_sync.first", "u_result_merge.out_reset_sync.second"]
reason = "the output stage's own copy of the core reset synchronizer, which forces res_valid low at the east edge"

[[crossing]]
scheme = "reset"
from   = ["apb_presetn"]
to     = ["u_reset_ctrl.u_apb_sync.first", "u_reset_ctrl.u_apb_sync.second"]
reason = "APB reset pin, asserted asynchronously and released through rxe_reset_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.ctrl_pause", "u_table_load.acknowledge_q", "u_table_load.idle_q", "u_table_load.paused_q", "u_table_load.request_q", "u_reset_ctrl.core_reset"]
reason = "pause, the request and acknowledge toggles and the STATUS bits, each through a two-stage rxe_sync"

[[crossing]]
scheme = "other"
from   = ["u_apb_regs.apb_prdata", "u_apb_regs.load_data"]
to     = ["scan_out"]
modes  = ["func"]
reason = "five scan chains end on these pclk flops (on the current layout four on apb_prdata and one on load_data; ready_q ended one of release 1.0's), whose output reaches scan_out directly; scan_out carries no data in the functional mode, where it is bounded at 4.5 ns from pclk like an APB output, and is read only in the shift mode"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.load_kind", "u_apb_regs.load_addr", "u_apb_regs.load_data", "u_table_load.request_kind_q"]
reason = "held by the APB side while its request toggle is pending, and taken by the core only when the synchronized toggle differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_table_load.answer_error_q"]
reason = "written with the acknowledge toggle and read by the APB side only once the synchronized acknowledge matches its request"

[[crossing]]
scheme = "static"
from   = ["u_counters.snapshot_data"]
reason = "the snapshots change in the core cycle that takes a SNAPSHOT, whose write holds apb_pready low until its acknowledge has crossed back, and in the first core cycles of a core reset, where a COUNT read is undefined by the interface specification, section 5.2; a COUNT read never sees them move otherwise"

[[crossing]]
scheme = "static"
from   = ["u_engine*.stat_credit_context"]
reason = "bits 3:2 are tied to zero inside the partition at CONTEXTS 4 and have no timing arc in its Liberty; bits 1:0 are registered and timed on clk"
