{
  "top": "inter",
  "files": [
    "rtl/inter_pkg.sv",
    "rtl/inter_apb.sv",
    "rtl/inter_axi_master.sv",
    "rtl/inter_bipred.sv",
    "rtl/inter_bipred_path.sv",
    "rtl/inter_cache_chroma_reader.sv",
    "rtl/inter_cache_chroma_xbar.sv",
    "rtl/inter_cache_fill.sv",
    "rtl/inter_cache_luma_reader.sv",
    "rtl/inter_cache_miss.sv",
    "rtl/inter_cache_tags.sv",
    "rtl/inter_chroma_filter.sv",
    "rtl/inter_chroma_tap.sv",
    "rtl/inter_col_prefetch.sv",
    "rtl/inter_config.sv",
    "rtl/inter_csa_tree.sv",
    "rtl/inter_fifo.sv",
    "rtl/inter_luma_filter.sv",
    "rtl/inter_luma_tap.sv",
    "rtl/inter_luma_xbar.sv",
    "rtl/inter_mv_derive.sv",
    "rtl/inter_mv_factor.sv",
    "rtl/inter_mv_scale.sv",
    "rtl/inter_out_packer.sv",
    "rtl/inter_pu_input.sv",
    "rtl/inter_ref_cache.sv",
    "rtl/inter_reset_sync.sv",
    "rtl/inter_scheduler.sv",
    "rtl/inter_sram.sv",
    "rtl/inter_sync.sv",
    "rtl/inter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "inter_tb",
    "files": [
      "tb/axi_mem_model.sv",
      "tb/apb_master.sv",
      "tb/inter_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=modes",
      "+test=edges",
      "+test=commit",
      "+test=apb_reset",
      "+test=core_reset",
      "+test=wide",
      "+test=fill_pass",
      "+test=dual_sym",
      "+test=large",
      "+test=direct",
      "+test=stalls"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/inter_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bi_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
