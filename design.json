{
  "top": "receiver",
  "files": [
    "rtl/common/sync_cell.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/gated_register.sv",
    "rtl/common/sram_512x64.sv",
    "rtl/tracker/pseudo_angle.sv",
    "rtl/tracker/pilot_generator.sv",
    "rtl/tracker/carrier_nco.sv",
    "rtl/tracker/timing_nco.sv",
    "rtl/tracker/correlator.sv",
    "rtl/tracker/loop_filter.sv",
    "rtl/tracker/canceller.sv",
    "rtl/tracker/cell_context.sv",
    "rtl/tracker/chain_port.sv",
    "rtl/tracker/tracker.sv",
    "rtl/receiver/fft_ingest.sv",
    "rtl/receiver/buffer_bank.sv",
    "rtl/receiver/chain_issue.sv",
    "rtl/receiver/write_back.sv",
    "rtl/receiver/residual_buffer.sv",
    "rtl/receiver/reorder_rule.sv",
    "rtl/receiver/position_readout.sv",
    "rtl/receiver/sequencer.sv",
    "rtl/receiver/cell_search_pss_correlator.sv",
    "rtl/receiver/cell_search_ring.sv",
    "rtl/receiver/cell_search_sss_detector.sv",
    "rtl/receiver/cell_search_sss_sequence.sv",
    "rtl/receiver/cell_search_sss_transform.sv",
    "rtl/receiver/cell_search.sv",
    "rtl/receiver/link_assembler.sv",
    "rtl/receiver/link_fifo.sv",
    "rtl/receiver/link_parser.sv",
    "rtl/receiver/link_reset_handshake.sv",
    "rtl/receiver/link_rx_framer.sv",
    "rtl/receiver/link_tx_framer.sv",
    "rtl/receiver/packet_link.sv",
    "rtl/receiver/receiver.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sys",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "clk_nav",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_sys_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_nav_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "receiver_tb",
    "files": [
      "tb/receiver_tb_pkg.sv",
      "tb/receiver_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_sys",
      "+test=reset_nav",
      "+test=hysteresis",
      "+test=broken",
      "+test=backpressure",
      "+test=malformed",
      "+test=search",
      "+test=requests"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vectors.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "tracker"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/receiver.mk",
    "sdc": [
      "constraints/receiver.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
