{
  "top": "senlis_ifmux",
  "files": [
    "rtl/senlis_arith_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/mul_array.sv",
    "rtl/nco.sv",
    "rtl/ul_ingress.sv",
    "rtl/ul_filter.sv",
    "rtl/ul_mixer.sv",
    "rtl/dl_front.sv",
    "rtl/dl_equalizer.sv",
    "rtl/dl_mixer.sv",
    "rtl/dl_filter.sv",
    "rtl/dl_egress.sv",
    "rtl/pilot_capture.sv",
    "rtl/lms_trainer.sv",
    "rtl/ring_node.sv",
    "rtl/ring_regs.sv",
    "rtl/config_sync.sv",
    "rtl/senlis_ifmux.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.02,
      "target_ns": 13.02
    },
    {
      "port": "ring_clk",
      "period_ns": 80.0,
      "target_ns": 80.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "senlis_ifmux_tb",
    "files": [
      "tb/senlis_ifmux_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset,reset_answer",
      "+test=ring_reset",
      "+test=apply_reset",
      "+test=pages",
      "+test=lms,train_apply",
      "+test=backpressure,due_order,overflow_drain,due_reenable,gap_drain",
      "+test=offgrid",
      "+test=saturation",
      "+test=ul_source",
      "+test=registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/senlis_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/senlis_ifmux.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dl_latency_cycles",
    "claimed": 213.5
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
