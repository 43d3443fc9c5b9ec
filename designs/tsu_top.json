{
  "top": "tsu_top",
  "files": [
    "rtl/common/tsu_pkg.sv",
    "rtl/common/tsu_clock_gate.sv",
    "rtl/common/tsu_sync.sv",
    "rtl/fma/tsu_compressor_4to2.sv",
    "rtl/fma/tsu_compressor_5to2.sv",
    "rtl/fma/tsu_fma.sv",
    "rtl/fma/tsu_fma_add.sv",
    "rtl/fma/tsu_fma_addend.sv",
    "rtl/fma/tsu_fma_align_shift.sv",
    "rtl/fma/tsu_fma_booth_recoder.sv",
    "rtl/fma/tsu_fma_leading_one.sv",
    "rtl/fma/tsu_fma_lza.sv",
    "rtl/fma/tsu_fma_normalize.sv",
    "rtl/fma/tsu_fma_normalize_exponent.sv",
    "rtl/fma/tsu_fma_operands.sv",
    "rtl/fma/tsu_fma_partial_products.sv",
    "rtl/fma/tsu_fma_round.sv",
    "rtl/fma/tsu_fma_row_4to2.sv",
    "rtl/fma/tsu_fma_row_5to2.sv",
    "rtl/fma/tsu_fma_tree_lower.sv",
    "rtl/fma/tsu_fma_tree_upper.sv",
    "rtl/tile/tsu_tile.sv",
    "rtl/tile/tsu_tile_box.sv",
    "rtl/tile/tsu_tile_capture.sv",
    "rtl/tile/tsu_tile_port_mask.sv",
    "rtl/tile/tsu_tile_recip.sv",
    "rtl/tile/tsu_tile_reset.sv",
    "rtl/tile/tsu_tile_result.sv",
    "rtl/tile/tsu_tile_ring_node.sv",
    "rtl/tile/tsu_tile_seed.sv",
    "rtl/tile/tsu_tile_sequencer.sv",
    "rtl/top/tsu_broadcast.sv",
    "rtl/top/tsu_commit_control.sv",
    "rtl/top/tsu_crossbar.sv",
    "rtl/top/tsu_data_register.sv",
    "rtl/top/tsu_distributor.sv",
    "rtl/top/tsu_input_stage.sv",
    "rtl/top/tsu_port_stage.sv",
    "rtl/top/tsu_reorder.sv",
    "rtl/top/tsu_top.sv",
    "rtl/top/tsu_top_reset.sv",
    "rtl/top/tsu_top_ring_node.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "gclk",
      "period_ns": 0.694,
      "target_ns": 0.694
    },
    {
      "port": "rclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tsu_tb",
    "files": [
      "tb/tsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random_ready +seed=1",
      "+test=port_hold",
      "+test=burst",
      "+test=special",
      "+test=sliver",
      "+test=every_tile",
      "+test=ring",
      "+test=reset_gclk",
      "+test=reset_ring",
      "+test=reset_cross",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tsu_model.py",
  "macros": [
    "tsu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tsu_top.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
