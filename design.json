{
  "top": "arosa_chip",
  "files": [
    "rtl/arosa_pkg.sv",
    "rtl/arosa_adder_tree.sv",
    "rtl/arosa_async_fifo.sv",
    "rtl/arosa_canceller.sv",
    "rtl/arosa_capture.sv",
    "rtl/arosa_chip.sv",
    "rtl/arosa_clock_gate.sv",
    "rtl/arosa_clock_mux.sv",
    "rtl/arosa_clocking.sv",
    "rtl/arosa_core.sv",
    "rtl/arosa_host_link.sv",
    "rtl/arosa_lane.sv",
    "rtl/arosa_mbist.sv",
    "rtl/arosa_packet_builder.sv",
    "rtl/arosa_packet_parser.sv",
    "rtl/arosa_reset_sync.sv",
    "rtl/arosa_ring.sv",
    "rtl/arosa_sequencer.sv",
    "rtl/arosa_soft_mapper.sv",
    "rtl/arosa_sram_llr.sv",
    "rtl/arosa_sram_sample.sv",
    "rtl/arosa_sram_tap.sv",
    "rtl/arosa_sweep.sv",
    "rtl/arosa_sync.sv",
    "rtl/arosa_test_mux.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "smp_clk",
      "period_ns": 81.38,
      "target_ns": 81.38
    },
    {
      "port": "host_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "arosa_tb",
    "files": [
      "tb/arosa_model_pkg.sv",
      "tb/arosa_sample_bfm.sv",
      "tb/arosa_host_bfm.sv",
      "tb/arosa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 60,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=chip_reset",
      "+test=reset_sweep",
      "+test=capture_reset",
      "+test=datapath_reset",
      "+test=bist +stuck_walk=3",
      "+test=packets",
      "+test=drops",
      "+test=smp_stall",
      "+test=resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/arosa_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/arosa_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
