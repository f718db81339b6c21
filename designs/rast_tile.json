{
  "top": "rast_tile",
  "files": [
    "rtl/tile/rast_chain_port.sv",
    "rtl/common/rast_clock_gate.sv",
    "rtl/tile/rast_drain.sv",
    "rtl/tile/rast_prefix.sv",
    "rtl/tile/rast_quad_eval.sv",
    "rtl/tile/rast_setup.sv",
    "rtl/tile/rast_linear_eval.sv",
    "rtl/tile/rast_stepper.sv",
    "rtl/tile/rast_front.sv",
    "rtl/tile/rast_merge.sv",
    "rtl/tile/rast_record_fifo.sv",
    "rtl/tile/rast_reset_tree.sv",
    "rtl/tile/rast_tile_ctrl.sv",
    "rtl/tile/rast_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "rast_tb",
    "files": [
      "rtl/common/rast_sync.sv",
      "rtl/top/rast_async_fifo.sv",
      "rtl/common/rast_bank_sram.sv",
      "rtl/top/rast_bin_loader.sv",
      "rtl/top/rast_out_buffer.sv",
      "rtl/top/rast_broadcaster.sv",
      "rtl/top/rast_join.sv",
      "rtl/top/rast_lane_slice.sv",
      "rtl/top/rast_collector.sv",
      "rtl/top/rast_core_reset_tree.sv",
      "rtl/top/rast_fab_rx.sv",
      "rtl/top/rast_reset_ctrl.sv",
      "rtl/common/rast_regfile.sv",
      "rtl/top/rast_tile_mem.sv",
      "rtl/top/rast_core.sv",
      "tb/rast_sim_pkg.sv",
      "tb/rast_model_pkg.sv",
      "tb/rast_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_tile0",
    "plusargs": ["+test=workload", "+test=workload +tone=reverse", "+test=geometry", "+test=wide", "+test=steps", "+test=overlap", "+test=oversize", "+test=stalls", "+test=config", "+test=core_reset", "+test=fab_reset", "+test=tone"]
  },
  "spec": "doc/plan.rst",
  "model": "tb/rast_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/layout.mk", "sdc": ["constraints/rast_tile.func.sdc"]},
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": ["doc/plan.rst", "doc/interface.rst"]}
}
