{
  "top": "tracker",
  "files": [
    "build/eco/tree/rtl/common/sync_cell.sv",
    "build/eco/tree/rtl/common/reset_sync.sv",
    "build/eco/tree/rtl/common/clock_gate.sv",
    "build/eco/tree/rtl/common/gated_register.sv",
    "build/eco/tree/rtl/common/sram_512x64.sv",
    "build/eco/tree/rtl/tracker/pseudo_angle.sv",
    "build/eco/tree/rtl/tracker/pilot_generator.sv",
    "build/eco/tree/rtl/tracker/carrier_nco.sv",
    "build/eco/tree/rtl/tracker/timing_nco.sv",
    "build/eco/tree/rtl/tracker/correlator.sv",
    "build/eco/tree/rtl/tracker/loop_filter.sv",
    "build/eco/tree/rtl/tracker/canceller.sv",
    "build/eco/tree/rtl/tracker/cell_context.sv",
    "build/eco/tree/rtl/tracker/chain_port.sv",
    "build/eco/tree/rtl/tracker/tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sys",
      "period_ns": 8.138,
      "target_ns": 8.138
    }
  ],
  "reset": {
    "port": "rst_sys_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "receiver_tb",
    "files": [
      "build/eco/tree/rtl/common/tie_cell.sv",
      "build/eco/tree/rtl/receiver/fft_ingest.sv",
      "build/eco/tree/rtl/receiver/buffer_bank.sv",
      "build/eco/tree/rtl/receiver/chain_issue.sv",
      "build/eco/tree/rtl/receiver/write_back.sv",
      "build/eco/tree/rtl/receiver/residual_buffer.sv",
      "build/eco/tree/rtl/receiver/reorder_rule.sv",
      "build/eco/tree/rtl/receiver/position_readout.sv",
      "build/eco/tree/rtl/receiver/sequencer.sv",
      "build/eco/tree/rtl/receiver/cell_search_pss_correlator.sv",
      "build/eco/tree/rtl/receiver/cell_search_ring.sv",
      "build/eco/tree/rtl/receiver/cell_search_sss_detector.sv",
      "build/eco/tree/rtl/receiver/cell_search_sss_sequence.sv",
      "build/eco/tree/rtl/receiver/cell_search_sss_transform.sv",
      "build/eco/tree/rtl/receiver/cell_search.sv",
      "build/eco/tree/rtl/receiver/link_assembler.sv",
      "build/eco/tree/rtl/receiver/link_fifo.sv",
      "build/eco/tree/rtl/receiver/link_parser.sv",
      "build/eco/tree/rtl/receiver/link_reset_handshake.sv",
      "build/eco/tree/rtl/receiver/link_rx_framer.sv",
      "build/eco/tree/rtl/receiver/link_tx_framer.sv",
      "build/eco/tree/rtl/receiver/packet_link.sv",
      "build/eco/tree/rtl/receiver/receiver.sv",
      "build/eco/tree/tb/receiver_tb_pkg.sv",
      "build/eco/tree/tb/receiver_tb.sv"
    ],
    "inc": [
      "build/eco/tree/tb"
    ],
    "data": [
      "build/eco/tree/tests/cases"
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
    ],
    "instance": "dut.u_tracker_0"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/tree/model/vectors.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tracker.sdc"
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
