{
  "top": "rxe_engine",
  "files": [
    "rtl/common/rxe_pkg.sv",
    "rtl/common/rxe_clock_gate.sv",
    "rtl/common/rxe_sram_256x128.sv",
    "rtl/common/rxe_sram_256x64.sv",
    "rtl/engine/rxe_feed_rx.sv",
    "rtl/engine/rxe_class_map.sv",
    "rtl/engine/rxe_context_store.sv",
    "rtl/engine/rxe_forward_pass.sv",
    "rtl/engine/rxe_reverse_pass.sv",
    "rtl/engine/rxe_capture_pass.sv",
    "rtl/engine/rxe_history.sv",
    "rtl/engine/rxe_sequencer.sv",
    "rtl/engine/rxe_result_formatter.sv",
    "rtl/engine/rxe_engine.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "rxe_engine_tb",
    "files": ["tb/rxe_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases/engine"],
    "plusargs": ["+test=basic", "+test=history", "+test=order", "+test=captures",
                 "+test=overlap", "+test=reset", "+test=random"]
  },
  "spec": "doc/interface.rst",
  "model": "model/engine.py",
  "macros": [
    {"name": "fakeram_256x128", "model": ["rtl/models/fakeram_256x128.sv"]},
    {"name": "fakeram_256x64", "model": ["rtl/models/fakeram_256x64.sv"]}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/rxe_engine/config.mk", "sdc": ["constraints/rxe_engine_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
