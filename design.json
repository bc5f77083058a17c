{
  "top": "rop_slice",
  "files": [
    "rtl/rop_pkg.sv",
    "rtl/sram_1r1w_64x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/async_fifo.sv",
    "rtl/frag_in.sv",
    "rtl/depth_cache.sv",
    "rtl/depth_unit.sv",
    "rtl/tex_addr.sv",
    "rtl/tex_cache.sv",
    "rtl/tex_filter.sv",
    "rtl/color_cache.sv",
    "rtl/blend_unit.sv",
    "rtl/l2_port.sv",
    "rtl/fabric_if.sv",
    "rtl/xbus_pipe.sv",
    "rtl/depth_result_join.sv",
    "rtl/depth_stage_pipe.sv",
    "rtl/gray_counter.sv",
    "rtl/gray_sync.sv",
    "rtl/tex_lerp.sv",
    "rtl/tex_wrap.sv",
    "rtl/rop_slice.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rop_slice_tb",
    "files": [
      "tb/rop_tb_pkg.sv",
      "tb/rop_ref_pkg.sv",
      "tb/link_agent.sv",
      "tb/l2_model.sv",
      "tb/xbus_checker.sv",
      "tb/rop_slice_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=depth",
      "+test=blend",
      "+test=texture",
      "+test=hazards",
      "+test=predict",
      "+test=alias",
      "+test=config",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=backpressure",
      "+test=spare"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "A pixel pipeline architecture with selective z-test scheme for 3D graphics processors"
    ]
  }
}