{
  "top": "eq_tile",
  "files": [
    "rtl/eq_pkg.sv",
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
    "rtl/eq_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.714, "target_ns": 0.714}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/plan.rst",
  "model": "model/eq_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/eq_tile/eq_tile.mk", "sdc": ["constraints/eq_tile_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": [
    "Real-time MIMO adaptive equalization with carrier phase recovery",
    "Long-haul coupled 4-core fiber transmission with real-time MIMO DSP"
  ]}
}
