{
  "top": "lnk_top",
  "files": [
    "rtl/lnk_clock_gate.v",
    "rtl/lnk_crc32_step.v",
    "rtl/lnk_crc8.v",
    "rtl/lnk_ctrl_snapshot.v",
    "rtl/lnk_lane.v",
    "rtl/lnk_lane_deskew.v",
    "rtl/lnk_lane_event_counter.v",
    "rtl/lnk_lane_prbs_check.v",
    "rtl/lnk_lane_ring_node.v",
    "rtl/lnk_lane_rx_front.v",
    "rtl/lnk_lane_tx_back.v",
    "rtl/lnk_lane_tx_fifo.v",
    "rtl/lnk_link_ctrl.v",
    "rtl/lnk_reset_sync.v",
    "rtl/lnk_ring_stage.v",
    "rtl/lnk_ring_top.v",
    "rtl/lnk_rx_decode.v",
    "rtl/lnk_rx_flags.v",
    "rtl/lnk_rx_out_queue.v",
    "rtl/lnk_rx_parser.v",
    "rtl/lnk_rx_path.v",
    "rtl/lnk_rx_reader.v",
    "rtl/lnk_rx_restripe.v",
    "rtl/lnk_rx_special.v",
    "rtl/lnk_rx_writer.v",
    "rtl/lnk_sram_256x128.v",
    "rtl/lnk_sync.v",
    "rtl/lnk_top.v",
    "rtl/lnk_tx_crc32.v",
    "rtl/lnk_tx_credit.v",
    "rtl/lnk_tx_framer.v",
    "rtl/lnk_tx_input.v",
    "rtl/lnk_tx_merge.v",
    "rtl/lnk_tx_path.v",
    "rtl/lnk_tx_restripe.v",
    "rtl/lnk_tx_retry.v",
    "rtl/lnk_tx_writer.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk0",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "rx_clk1",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "rx_clk2",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "rx_clk3",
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
      "port": "rx_rst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst3_n",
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
  "bench": {
    "top": "lnk_tb",
    "files": [
      "tb/lnk_tb_pkg.sv",
      "tb/lnk_partner.sv",
      "tb/lnk_tb_axis_source.sv",
      "tb/lnk_tb_axis_sink.sv",
      "tb/lnk_tb_ring_master.sv",
      "tb/lnk_tb_lane.sv",
      "tb/lnk_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=width_change",
      "+test=line_errors",
      "+test=retry",
      "+test=credits",
      "+test=wake",
      "+test=training",
      "+test=resets",
      "+test=ring",
      "+test=skew",
      "+test=random +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "lnk_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lnk_top.mk",
    "sdc": [
      "constraints/lnk_top.func.sdc"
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
