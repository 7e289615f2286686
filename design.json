{
  "top": "mbx_top",
  "files": [
    "rtl/mbx_sync.sv",
    "rtl/mbx_reset_sync.sv",
    "rtl/mbx_clock_gate.sv",
    "rtl/mbx_sram_256x64.sv",
    "rtl/mbx_sram_128x64.sv",
    "rtl/mbx_sram_256x32.sv",
    "rtl/mbx_fifo.sv",
    "rtl/mbx_link_tx.sv",
    "rtl/mbx_link_rx.sv",
    "rtl/mbx_core_port.sv",
    "rtl/mbx_tags.sv",
    "rtl/mbx_data_banks.sv",
    "rtl/mbx_watch.sv",
    "rtl/mbx_line_pipe.sv",
    "rtl/mbx_home.sv",
    "rtl/mbx_slice.sv",
    "rtl/mbx_xbar_arbiter.sv",
    "rtl/mbx_req_xbar.sv",
    "rtl/mbx_upd_xbar.sv",
    "rtl/mbx_cmd_sequencer.sv",
    "rtl/mbx_cfg_decoder.sv",
    "rtl/mbx_cmd_bus.sv",
    "rtl/mbx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
    "top": "mbx_tb",
    "files": [
      "tb/mbx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/mbx_basic.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=order",
      "+test=watch",
      "+test=capacity",
      "+test=loads",
      "+test=cfg_reset",
      "+test=core_reset",
      "+test=random",
      "+test=vectors",
      "+test=resubscribe"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mbx_model.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": [
        "sim/fakeram_256x64.v"
      ]
    },
    {
      "name": "fakeram7_128x64",
      "model": [
        "sim/fakeram7_128x64.v"
      ]
    },
    {
      "name": "fakeram7_256x32",
      "model": [
        "sim/fakeram7_256x32.v"
      ]
    },
    {
      "name": "mbx_slice",
      "model": []
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mbx_top/config.mk",
    "sdc": [
      "constraints/mbx_top.func.sdc",
      "constraints/mbx_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "stores_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
