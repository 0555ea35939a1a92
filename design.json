{
  "top": "abha_sdm",
  "files": [
    "rtl/sdm_sync.sv",
    "rtl/sdm_icg.sv",
    "rtl/sdm_sram_512x32.sv",
    "rtl/sdm_sram_256x32.sv",
    "rtl/sdm_clknand.sv",
    "rtl/sdm_clknand3.sv",
    "rtl/sdm_clkmux.sv",
    "rtl/sdm_clkswitch.sv",
    "rtl/sdm_reset_sync.sv",
    "rtl/sdm_clk.sv",
    "rtl/sdm_scan_gate.sv",
    "rtl/sdm_window_rom.sv",
    "rtl/sdm_ingest.sv",
    "rtl/sdm_store.sv",
    "rtl/sdm_bfly.sv",
    "rtl/sdm_fft.sv",
    "rtl/sdm_corr_lane.sv",
    "rtl/sdm_corr_peak.sv",
    "rtl/sdm_corr.sv",
    "rtl/sdm_comb.sv",
    "rtl/sdm_afifo.sv",
    "rtl/sdm_host.sv",
    "rtl/sdm_ring_node.sv",
    "rtl/sdm_ring.sv",
    "rtl/sdm_regs.sv",
    "rtl/abha_sdm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_kfast",
      "period_ns": 10.526,
      "target_ns": 10.526
    },
    {
      "port": "clk_kslow",
      "period_ns": 16.667,
      "target_ns": 16.667
    },
    {
      "port": "clk_host",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_ring",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "abha_sdm_tb",
    "files": [
      "tb/sdm_tb_if.sv",
      "tb/sdm_tb_pkg.sv",
      "tb/sdm_bench_pkg.sv",
      "tb/abha_sdm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=fast",
      "+test=slow",
      "+test=workload",
      "+test=core_reset,ring_core_reset",
      "+test=host_reset",
      "+test=ring_reset,loss",
      "+test=min_resets",
      "+test=stall",
      "+test=tables",
      "+test=abort",
      "+test=segment12",
      "+test=rect_edge"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/abha_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/abha_sdm_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
