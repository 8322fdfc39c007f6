{
  "top": "rfd_top",
  "files": [
    "rtl/rfd_pkg.sv",
    "rtl/rfd_clock_gate.sv",
    "rtl/rfd_sram_256x128.sv",
    "rtl/rfd_sram_64x256.sv",
    "rtl/rfd_pipe.sv",
    "rtl/rfd_skid.sv",
    "rtl/rfd_reset_ctrl.sv",
    "rtl/rfd_seg_queue.sv",
    "rtl/rfd_lane.sv",
    "rtl/rfd_recon_buf.sv",
    "rtl/rfd_return.sv",
    "rtl/rfd_decode.sv",
    "rtl/rfd_cfg_dec.sv",
    "rtl/rfd_req_queue.sv",
    "rtl/rfd_req_issue.sv",
    "rtl/rfd_req_fe.sv",
    "rtl/rfd_stage.sv",
    "rtl/rfd_dispatch.sv",
    "rtl/rfd_assemble.sv",
    "rtl/rfd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9374,
      "target_ns": 0.9374
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rfd_tb",
    "files": [
      "tb/rfd_tb_pkg.sv",
      "tb/rfd_tb_fabric.sv",
      "tb/rfd_tb_arbiter.sv",
      "tb/rfd_tb_config.sv",
      "tb/rfd_tb_sink.sv",
      "tb/rfd_tb_monitor.sv",
      "tb/rfd_tb_protocol.sv",
      "tb/rfd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=watermark",
      "+test=config",
      "+test=backpressure",
      "+test=wrap",
      "+test=reset",
      "+test=reset_short",
      "+test=stale",
      "+test=golden"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/segment.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "rfd_decode"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rfd_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}