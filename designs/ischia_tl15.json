{
  "top": "ischia_tl15",
  "files": [
    "rtl/ischia_pkg.sv",
    "rtl/ischia_sync.sv",
    "rtl/ischia_clock_gate.sv",
    "rtl/tag_ram.sv",
    "rtl/data_ram.sv",
    "rtl/ring_stop.sv",
    "rtl/slice_request_queue.sv",
    "rtl/slice_way_state.sv",
    "rtl/slice_tag_pipeline.sv",
    "rtl/slice_mshr.sv",
    "rtl/slice_l2_interface.sv",
    "rtl/slice_data_array.sv",
    "rtl/slice_response_injector.sv",
    "rtl/slice_config_regs.sv",
    "rtl/slice_core.sv",
    "rtl/slice_mbist.sv",
    "rtl/slice_wrapper.sv",
    "rtl/ischia_slice.sv",
    "rtl/client_stop.sv",
    "rtl/l2_stop.sv",
    "rtl/cfg_node.sv",
    "rtl/cfg_bridge_cfg.sv",
    "rtl/cfg_bridge_core.sv",
    "rtl/reset_pipeline.sv",
    "rtl/tap_controller.sv",
    "rtl/wrapper_port_sync.sv",
    "rtl/xtest_controller.sv",
    "rtl/test_controller.sv",
    "rtl/ischia_tl15.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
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
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ischia_tb",
    "files": [
      "model/ischia_ref_pkg.sv",
      "tb/*.sv"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=merge",
      "+test=mshr",
      "+test=refill",
      "+test=one_slice",
      "+test=ways",
      "+test=starve",
      "+test=reset",
      "+test=registers",
      "+test=mbist",
      "+test=extest"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ischia_ref_pkg.sv",
  "macros": [
    {
      "name": "ischia_slice"
    },
    {
      "name": "fakeram_256x128",
      "model": "tb/macros/fakeram_256x128.sv"
    },
    {
      "name": "fakeram7_64x28",
      "model": "tb/macros/fakeram7_64x28.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/ischia_tl15.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "At-speed interconnect test controller for SoCs with multiple system clocks"
    ]
  }
}
