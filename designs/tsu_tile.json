{
  "top": "tsu_tile",
  "files": [
    "rtl/common/tsu_pkg.sv",
    "rtl/common/tsu_clock_gate.sv",
    "rtl/common/tsu_sync.sv",
    "rtl/tile/tsu_tile.sv",
    "rtl/tile/tsu_tile_box.sv",
    "rtl/tile/tsu_tile_capture.sv",
    "rtl/tile/tsu_tile_port_mask.sv",
    "rtl/tile/tsu_tile_recip.sv",
    "rtl/tile/tsu_tile_reset.sv",
    "rtl/tile/tsu_tile_result.sv",
    "rtl/tile/tsu_tile_ring_node.sv",
    "rtl/tile/tsu_tile_sequencer.sv"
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
  "bench": null,
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tsu_tile.sdc"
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