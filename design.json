{
  "top": "eq_top",
  "files": [
    "rtl/eq_pkg.sv",
    "rtl/top_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/tile_exchange.sv",
    "rtl/tile_window.sv",
    "rtl/tile_fir.sv",
    "rtl/tile_phase_table.sv",
    "rtl/tile_rotate.sv",
    "rtl/tile_control.sv",
    "rtl/tile_prbs.sv",
    "rtl/tile_decide.sv",
    "rtl/tile_phase_loop.sv",
    "rtl/tile_back_rotate.sv",
    "rtl/tile_gradient.sv",
    "rtl/tile_tap_bank.sv",
    "rtl/eq_tile.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_64x64.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/top_reset_tree.sv",
    "rtl/top_axi_slave.sv",
    "rtl/top_regfile.sv",
    "rtl/top_shadow.sv",
    "rtl/top_access.sv",
    "rtl/top_counters.sv",
    "rtl/top_store_seq.sv",
    "rtl/top_deskew.sv",
    "rtl/top_sample_dist.sv",
    "rtl/top_column_ctrl.sv",
    "rtl/top_symbol_out.sv",
    "rtl/eq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "aclk",
      "period_ns": 1.428,
      "target_ns": 1.428
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eq_top_tb",
    "files": [
      "tb/eq_axi_master.sv",
      "tb/eq_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=case +case=qpsk_train_dd",
      "+test=case +case=qam16_train_dd",
      "+test=case +case=ring_exchange",
      "+test=case +case=deskew_edges",
      "+test=case +case=deskew_override",
      "+test=case +case=saturation",
      "+test=workload +case=workload",
      "+test=reset_clk +case=qpsk_train_dd",
      "+test=reset_axi +case=qam16_train_dd",
      "+test=snapshot +case=qam16_train_dd",
      "+test=regs"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/eq_model.py",
  "macros": [
    "eq_tile",
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eq_top/eq_top.mk",
    "sdc": [
      "constraints/eq_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Real-time MIMO adaptive equalization with carrier phase recovery",
      "Long-haul coupled 4-core fiber transmission with real-time MIMO DSP"
    ]
  }
}
