{
  "top": "mce_top",
  "files": [
    "rtl/mce_pkg.sv",
    "rtl/mce_sync.sv",
    "rtl/mce_reset_sync.sv",
    "rtl/mce_clock_gate.sv",
    "rtl/mce_sram_64x256.sv",
    "rtl/mce_sram_256x34.sv",
    "rtl/mce_sram_32x46.sv",
    "rtl/mce_sram_256x32.sv",
    "rtl/mce_station.sv",
    "rtl/mce_translate.sv",
    "rtl/mce_line_buffer.sv",
    "rtl/mce_dn_write.sv",
    "rtl/mce_tracker.sv",
    "rtl/mce_slice_cfg.sv",
    "rtl/mce_slice.sv",
    "rtl/mce_up_write_in.sv",
    "rtl/mce_window.sv",
    "rtl/mce_bcast_out.sv",
    "rtl/mce_read_hold.sv",
    "rtl/mce_cpl_out.sv",
    "rtl/mce_apb_bridge.sv",
    "rtl/mce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mce_tb",
    "files": [
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeram7_256x34.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeram_32x46.sv",
      "model/mce_ref.sv",
      "tb/mce_scoreboard.sv",
      "tb/mce_host.sv",
      "tb/mce_target.sv",
      "tb/mce_apb_master.sv",
      "tb/mce_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=read_hold",
      "+test=late",
      "+test=apb",
      "+test=errors",
      "+test=backpressure",
      "+test=murphi",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/mce_ref.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x34",
    "fakeram_32x46",
    "fakeram7_256x32",
    "mce_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mce_top/config.mk",
    "sdc": [
      "constraints/mce_top/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}