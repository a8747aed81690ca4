{
  "top": "sart",
  "files": [
    "rtl/sart_pkg.sv",
    "rtl/sart_clock_gate.sv",
    "rtl/sart_sync.sv",
    "rtl/sart_reset_sync.sv",
    "rtl/sart_reset_copy.sv",
    "rtl/sart_sram_pair.sv",
    "rtl/sart_ray_bank.sv",
    "rtl/sart_image_store.sv",
    "rtl/sart_recip_store.sv",
    "rtl/sart_carry_save_product.sv",
    "rtl/sart_lane.sv",
    "rtl/sart_tile_geometry.sv",
    "rtl/sart_tile_control.sv",
    "rtl/sart_tile_residual.sv",
    "rtl/sart_voxel_pipe.sv",
    "rtl/sart_tile.sv",
    "rtl/sart_ingest.sv",
    "rtl/sart_decoder.sv",
    "rtl/sart_sequencer.sv",
    "rtl/sart_spine_sum.sv",
    "rtl/sart_residual.sv",
    "rtl/sart_image_out.sv",
    "rtl/sart_apb.sv",
    "rtl/sart_control_sync.sv",
    "rtl/sart.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sart_tb",
    "files": [
      "tb/sart_model.sv",
      "tb/sart_stimulus.sv",
      "tb/sart_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=apb +seed=3",
      "+test=clk_reset +seed=4",
      "+test=apb_reset +seed=5",
      "+test=reset_sweep +seed=6",
      "+test=extremes +seed=7",
      "+test=framing +seed=8",
      "+test=full_scale +seed=9",
      "+test=short_geometry +seed=10",
      "+test=status_reset +seed=11",
      "+test=config_reset +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/sart_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "sart_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sart/config.mk",
    "sdc": [
      "constraints/sart.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_subset_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
