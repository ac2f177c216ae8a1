{
  "top": "lce",
  "files": [
    "rtl/lce_pkg.sv",
    "rtl/lce.sv",
    "rtl/lce_clock_gate.sv",
    "rtl/lce_compressor.sv",
    "rtl/lce_csr.sv",
    "rtl/lce_decompressor.sv",
    "rtl/lce_east_if.sv",
    "rtl/lce_east_write.sv",
    "rtl/lce_mbist.sv",
    "rtl/lce_merge.sv",
    "rtl/lce_merge_line.sv",
    "rtl/lce_merge_table.sv",
    "rtl/lce_meta.sv",
    "rtl/lce_meta_fill.sv",
    "rtl/lce_meta_flags.sv",
    "rtl/lce_meta_order.sv",
    "rtl/lce_meta_park.sv",
    "rtl/lce_meta_prefetch.sv",
    "rtl/lce_meta_sub.sv",
    "rtl/lce_ort.sv",
    "rtl/lce_reset_sync.sv",
    "rtl/lce_sram_sp.sv",
    "rtl/lce_sram_tp.sv",
    "rtl/lce_sync.sv",
    "rtl/lce_tap.sv",
    "rtl/lce_west_if.sv",
    "rtl/lce_west_read.sv",
    "rtl/lce_west_return.sv",
    "rtl/lce_west_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ctl_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lce_tb",
    "files": [
      "tb/lce_tb_ref_pkg.sv",
      "tb/lce_tb_score_pkg.sv",
      "tb/lce_tb_slice.sv",
      "tb/lce_tb_fabric.sv",
      "tb/lce_tb_axil.sv",
      "tb/lce_tb_tap.sv",
      "tb/lce_tb_stalls.sv",
      "tb/lce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=mixed",
      "+test=joins",
      "+test=ordering",
      "+test=metadata",
      "+test=resets",
      "+test=bist",
      "+test=registers",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=stress +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/lce_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lce_common.sdc",
      "constraints/lce_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
