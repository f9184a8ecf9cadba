{
  "top": "rxe_top",
  "files": [
    "rtl/common/rxe_pkg.sv",
    "rtl/common/rxe_clock_gate.sv",
    "rtl/common/rxe_sync.sv",
    "rtl/common/rxe_reset_sync.sv",
    "rtl/common/rxe_sram_256x256.sv",
    "rtl/common/rxe_sram_256x128.sv",
    "rtl/common/rxe_sram_256x64.sv",
    "rtl/common/rxe_sram_128x64.sv",
    "rtl/engine/rxe_feed_rx.sv",
    "rtl/engine/rxe_class_map.sv",
    "rtl/engine/rxe_context_store.sv",
    "rtl/engine/rxe_forward_pass.sv",
    "rtl/engine/rxe_reverse_pass.sv",
    "rtl/engine/rxe_capture_pass.sv",
    "rtl/engine/rxe_history.sv",
    "rtl/engine/rxe_sequencer.sv",
    "rtl/engine/rxe_result_formatter.sv",
    "rtl/engine/rxe_engine.sv",
    "rtl/top/rxe_ingress.sv",
    "rtl/top/rxe_staging.sv",
    "rtl/top/rxe_distributor.sv",
    "rtl/top/rxe_feed_pipe.sv",
    "rtl/top/rxe_result_merge.sv",
    "rtl/top/rxe_apb_regs.sv",
    "rtl/top/rxe_table_load.sv",
    "rtl/top/rxe_counters.sv",
    "rtl/top/rxe_reset_ctrl.sv",
    "rtl/top/rxe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxe_top_tb",
    "files": [
      "tb/rxe_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "plusargs": [
      "+test=workload",
      "+test=random_order",
      "+test=short_packets",
      "+test=dense",
      "+test=backpressure",
      "+test=tables",
      "+test=errors",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_min",
      "+test=context_order",
      "+test=staging"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/block.py",
  "macros": [
    {
      "name": "rxe_engine"
    },
    {
      "name": "fakeram7_256x256",
      "model": [
        "rtl/models/fakeram7_256x256.sv"
      ]
    },
    {
      "name": "fakeram7_128x64",
      "model": [
        "rtl/models/fakeram7_128x64.sv"
      ]
    },
    {
      "name": "fakeram_256x128",
      "model": [
        "rtl/models/fakeram_256x128.sv"
      ]
    },
    {
      "name": "fakeram_256x64",
      "model": [
        "rtl/models/fakeram_256x64.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxe_top/config.mk",
    "sdc": [
      "constraints/rxe_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
