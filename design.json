{
  "top": "beq_slice",
  "files": [
    "rtl/beq_icg.sv",
    "rtl/beq_sync.sv",
    "rtl/beq_rst_sync.sv",
    "rtl/beq_wbank.sv",
    "rtl/beq_mutmul.sv",
    "rtl/beq_user.sv",
    "rtl/beq_rowscale.sv",
    "rtl/beq_part.sv",
    "rtl/beq_beam_max.sv",
    "rtl/beq_ingress.sv",
    "rtl/beq_tag_queue.sv",
    "rtl/beq_replay.sv",
    "rtl/beq_spine.sv",
    "rtl/beq_cfg_fifo.sv",
    "rtl/beq_decoder.sv",
    "rtl/beq_egress.sv",
    "rtl/beq_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "beq_slice_tb",
    "files": [
      "tb/beq_model_pkg.sv",
      "tb/beq_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sparse",
      "+test=swap",
      "+test=test_mode",
      "+test=wthresh",
      "+test=cfg_reset",
      "+test=core_reset",
      "+test=link_errors +then=short_tag",
      "+test=edges",
      "+test=packets",
      "+test=reset_phase",
      "+test=split_write"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/beq_model.py",
  "macros": [
    "fakeram_256x64",
    "beq_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/beq_slice/config.mk",
    "sdc": [
      "constraints/beq_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": 33
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}
