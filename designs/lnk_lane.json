{
  "top": "lnk_lane",
  "files": [
    "rtl/lnk_lane.v",
    "rtl/lnk_lane_rx_front.v",
    "rtl/lnk_lane_prbs_check.v",
    "rtl/lnk_lane_deskew.v",
    "rtl/lnk_lane_event_counter.v",
    "rtl/lnk_lane_tx_fifo.v",
    "rtl/lnk_lane_tx_back.v",
    "rtl/lnk_lane_ring_node.v",
    "rtl/lnk_ring_stage.v",
    "rtl/lnk_sync.v",
    "rtl/lnk_reset_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "tx_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": null,
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lnk_lane.mk",
    "sdc": [
      "constraints/lnk_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
