{
  "top": "gsu_top",
  "files": [
    "rtl/gsu_axi_port.v",
    "rtl/gsu_cdc_bus.v",
    "rtl/gsu_clock_gate.v",
    "rtl/gsu_csr_walker.v",
    "rtl/gsu_dispatch.v",
    "rtl/gsu_edge_merge.v",
    "rtl/gsu_feat_merge.v",
    "rtl/gsu_hash.v",
    "rtl/gsu_landing_buf.v",
    "rtl/gsu_regs.v",
    "rtl/gsu_remap.v",
    "rtl/gsu_remap_node_fifo.v",
    "rtl/gsu_remap_wbuf.v",
    "rtl/gsu_reset_bypass.v",
    "rtl/gsu_reset_sync.v",
    "rtl/gsu_ring.v",
    "rtl/gsu_ring_stage.v",
    "rtl/gsu_rr_arbiter.v",
    "rtl/gsu_sampler.v",
    "rtl/gsu_sampler_context.v",
    "rtl/gsu_slice.v",
    "rtl/gsu_sram_128x64.v",
    "rtl/gsu_sram_256x128.v",
    "rtl/gsu_sync.v",
    "rtl/gsu_top.v",
    "rtl/gsu_xbar.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "gsu_tb",
    "files": [
      "tb/gsu_tb_pkg.sv",
      "tb/gsu_tb_mem.sv",
      "tb/gsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=two_hop",
      "+test=sustained",
      "+test=feature_burst",
      "+test=peak",
      "+test=reset_core",
      "+test=reset_pulse",
      "+test=reset_fabric",
      "+test=backpressure",
      "+test=errors",
      "+test=review",
      "+test=repairs"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/gsu_tb_pkg.sv",
  "macros": [
    "gsu_slice",
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/gsu_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_inserts_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Hardware/Software Co-Programmable Framework for Computational SSDs to Accelerate Deep Learning Service on Large-Scale Graphs"
    ]
  }
}