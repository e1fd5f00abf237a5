{
  "top": "tdc_q128",
  "files": [
    "rtl/tdc_pkg.sv",
    "rtl/tdc_sync.sv",
    "rtl/tdc_reset_sync.sv",
    "rtl/tdc_clock_gate.sv",
    "rtl/tdc_async_fifo.sv",
    "rtl/tdc_output_fifo.sv",
    "rtl/tdc_desc_ram.sv",
    "rtl/tdc_ctx_ram.sv",
    "rtl/tdc_cfg_ingress.sv",
    "rtl/tdc_cfg_target.sv",
    "rtl/tdc_fetch_arbiter.sv",
    "rtl/tdc_queue_state.sv",
    "rtl/tdc_read_request.sv",
    "rtl/tdc_completion.sv",
    "rtl/tdc_sched_port.sv",
    "rtl/tdc_head_writeback.sv",
    "rtl/tdc.sv"
  ],
  "inc": [],
  "defines": {
    "TDC_NUM_QUEUES": 128,
    "TDC_TOP": "tdc_q128",
    "TDC_Q128": 1
  },
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.12,
      "target_ns": 1.12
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
    "top": "tdc_tb",
    "files": [
      "tb/tdc_tb_pkg.sv",
      "tb/tdc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=fill",
      "+test=bank_hammer",
      "+test=txd_flood",
      "+test=bad_beats",
      "+test=status_reset",
      "+test=core_reset",
      "+test=reconfigure",
      "+test=out_of_range",
      "+test=reset_min",
      "+test=wrap +skip_ring_65536",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tdc_model.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "rtl/models/fakeram_256x128.v",
      "instances": [
        "u_bank0",
        "u_bank1",
        "u_bank2",
        "u_bank3",
        "u_bank4",
        "u_bank5",
        "u_bank6",
        "u_bank7"
      ]
    },
    {
      "name": "fakeram7_128x64",
      "model": "rtl/models/fakeram7_128x64.v",
      "instances": [
        "u_ctx0",
        "u_ctx1"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tdc_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
