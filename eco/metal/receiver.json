{
  "top": "receiver",
  "files": [
    "build/metal/tree/rtl/common/sync_cell.sv",
    "build/metal/tree/rtl/common/reset_sync.sv",
    "build/metal/tree/rtl/common/clock_gate.sv",
    "build/metal/tree/rtl/common/gated_register.sv",
    "build/metal/tree/rtl/common/sram_512x64.sv",
    "build/metal/tree/rtl/common/tie_cell.sv",
    "build/metal/tree/rtl/tracker/pseudo_angle.sv",
    "build/metal/tree/rtl/tracker/pilot_generator.sv",
    "build/metal/tree/rtl/tracker/carrier_nco.sv",
    "build/metal/tree/rtl/tracker/timing_nco.sv",
    "build/metal/tree/rtl/tracker/correlator.sv",
    "build/metal/tree/rtl/tracker/loop_filter.sv",
    "build/metal/tree/rtl/tracker/canceller.sv",
    "build/metal/tree/rtl/tracker/cell_context.sv",
    "build/metal/tree/rtl/tracker/chain_port.sv",
    "build/metal/tree/rtl/tracker/tracker.sv",
    "build/metal/tree/rtl/receiver/fft_ingest.sv",
    "build/metal/tree/rtl/receiver/buffer_bank.sv",
    "build/metal/tree/rtl/receiver/chain_issue.sv",
    "build/metal/tree/rtl/receiver/write_back.sv",
    "build/metal/tree/rtl/receiver/residual_buffer.sv",
    "build/metal/tree/rtl/receiver/reorder_rule.sv",
    "build/metal/tree/rtl/receiver/position_readout.sv",
    "build/metal/tree/rtl/receiver/sequencer.sv",
    "build/metal/tree/rtl/receiver/cell_search_pss_correlator.sv",
    "build/metal/tree/rtl/receiver/cell_search_ring.sv",
    "build/metal/tree/rtl/receiver/cell_search_sss_detector.sv",
    "build/metal/tree/rtl/receiver/cell_search_sss_sequence.sv",
    "build/metal/tree/rtl/receiver/cell_search_sss_transform.sv",
    "build/metal/tree/rtl/receiver/cell_search.sv",
    "build/metal/tree/rtl/receiver/link_assembler.sv",
    "build/metal/tree/rtl/receiver/link_fifo.sv",
    "build/metal/tree/rtl/receiver/link_parser.sv",
    "build/metal/tree/rtl/receiver/link_reset_handshake.sv",
    "build/metal/tree/rtl/receiver/link_rx_framer.sv",
    "build/metal/tree/rtl/receiver/link_tx_framer.sv",
    "build/metal/tree/rtl/receiver/packet_link.sv",
    "build/metal/tree/rtl/receiver/receiver.sv"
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
      "build/metal/tree/tb/receiver_tb_pkg.sv",
      "build/metal/tree/tb/receiver_tb.sv"
    ],
    "inc": [
      "build/metal/tree/tb"
    ],
    "data": [
      "build/metal/tree/tests/cases"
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
  "model": "build/metal/tree/model/vectors.py",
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
