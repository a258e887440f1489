{
  "top": "beq_part",
  "files": [
    "build/eco/rtl/beq_icg.sv",
    "build/eco/rtl/beq_wbank.sv",
    "build/eco/rtl/beq_mutmul.sv",
    "build/eco/rtl/beq_user.sv",
    "build/eco/rtl/beq_rowscale.sv",
    "build/eco/rtl/beq_part.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "core_rst", "active": "high", "sync": true},
  "bench": {
    "top": "beq_slice_tb",
    "files": [
      "build/eco/rtl/beq_sync.sv",
      "build/eco/rtl/beq_rst_sync.sv",
      "build/eco/rtl/beq_beam_max.sv",
      "build/eco/rtl/beq_ingress.sv",
      "build/eco/rtl/beq_tag_queue.sv",
      "build/eco/rtl/beq_replay.sv",
      "build/eco/rtl/beq_spine.sv",
      "build/eco/rtl/beq_cfg_fifo.sv",
      "build/eco/rtl/beq_decoder.sv",
      "build/eco/rtl/beq_egress.sv",
      "build/eco/rtl/beq_slice.sv",
      "build/eco/tb/beq_model_pkg.sv",
      "build/eco/tb/beq_slice_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases", "build/eco/cases"],
    "seconds": 40,
    "instance": "dut.g_part[0].u_part",
    "plusargs": ["+test=workload", "+test=sparse", "+test=swap +then=mask_swap", "+test=test_mode",
      "+test=wthresh +then=mask", "+test=cfg_reset +then=mask_cfg_reset,mask_cfg_pending",
      "+test=core_reset +then=mask_core_reset,mask_core_pending",
      "+test=link_errors", "+test=edges", "+test=packets"]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/model/beq_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/beq_part/config.mk", "sdc": ["constraints/beq_part_func.sdc"]},
  "goal": {"figure": "bench_latency_cycles", "claimed": 33},
  "lineage": {"kind": "own", "documents": ["doc/specification.rst", "doc/interface.rst"]}
}
