{
  "top": "rast_tile",
  "files": [
    "build/eco/reverse_tone/source/rtl/tile/rast_chain_port.sv",
    "build/eco/reverse_tone/source/rtl/common/rast_clock_gate.sv",
    "build/eco/reverse_tone/source/rtl/tile/rast_drain.sv",
    "build/eco/reverse_tone/source/rtl/tile/rast_prefix.sv",
    "build/eco/reverse_tone/source/rtl/tile/rast_quad_eval.sv",
    "build/eco/reverse_tone/source/rtl/tile/rast_setup.sv",
    "build/eco/reverse_tone/source/rtl/tile/rast_linear_eval.sv",
    "build/eco/reverse_tone/source/rtl/tile/rast_stepper.sv",
    "build/eco/reverse_tone/source/rtl/tile/rast_front.sv",
    "build/eco/reverse_tone/source/rtl/tile/rast_merge.sv",
    "build/eco/reverse_tone/source/rtl/tile/rast_record_fifo.sv",
    "build/eco/reverse_tone/source/rtl/tile/rast_reset_tree.sv",
    "build/eco/reverse_tone/source/rtl/tile/rast_tile_ctrl.sv",
    "build/eco/reverse_tone/source/rtl/tile/rast_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "rast_tb",
    "files": [
      "build/eco/reverse_tone/source/rtl/common/rast_sync.sv",
      "build/eco/reverse_tone/source/rtl/top/rast_async_fifo.sv",
      "build/eco/reverse_tone/source/rtl/common/rast_bank_sram.sv",
      "build/eco/reverse_tone/source/rtl/top/rast_bin_loader.sv",
      "build/eco/reverse_tone/source/rtl/top/rast_out_buffer.sv",
      "build/eco/reverse_tone/source/rtl/top/rast_broadcaster.sv",
      "build/eco/reverse_tone/source/rtl/top/rast_join.sv",
      "build/eco/reverse_tone/source/rtl/top/rast_lane_slice.sv",
      "build/eco/reverse_tone/source/rtl/top/rast_collector.sv",
      "build/eco/reverse_tone/source/rtl/top/rast_core_reset_tree.sv",
      "build/eco/reverse_tone/source/rtl/top/rast_fab_rx.sv",
      "build/eco/reverse_tone/source/rtl/top/rast_reset_ctrl.sv",
      "build/eco/reverse_tone/source/rtl/common/rast_regfile.sv",
      "build/eco/reverse_tone/source/rtl/top/rast_tile_mem.sv",
      "build/eco/reverse_tone/source/rtl/top/rast_core.sv",
      "build/eco/reverse_tone/source/tb/rast_sim_pkg.sv",
      "build/eco/reverse_tone/source/tb/rast_model_pkg.sv",
      "build/eco/reverse_tone/source/tb/rast_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_tile0",
    "plusargs": ["+test=workload +tone=reverse", "+test=geometry", "+test=wide", "+test=steps", "+test=overlap", "+test=oversize", "+test=stalls", "+test=config", "+test=core_reset", "+test=fab_reset", "+test=accuracy", "+test=tone"]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/reverse_tone/source/tb/rast_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/layout.mk", "sdc": ["constraints/rast_tile.func.sdc"]},
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": ["doc/plan.rst", "doc/interface.rst"]}
}
