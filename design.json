{
  "top": "lombok_trs",
  "files": [
    "rtl/trs_clock_gate.sv",
    "rtl/trs_sync.sv",
    "rtl/trs_reset_sync.sv",
    "rtl/trs_sram_ctx.sv",
    "rtl/trs_sram_stage.sv",
    "rtl/trs_sram_tag.sv",
    "rtl/trs_seg_in.sv",
    "rtl/trs_ctx_store.sv",
    "rtl/trs_ctx_pipe.sv",
    "rtl/trs_scanner.sv",
    "rtl/trs_steer.sv",
    "rtl/trs_packer.sv",
    "rtl/trs_stage_pool.sv",
    "rtl/trs_cpl_fifo.sv",
    "rtl/trs_reorder.sv",
    "rtl/trs_desc_out.sv",
    "rtl/lombok_trs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "crypto_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "crypto_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lombok_trs_tb",
    "files": [
      "model/trs_ref_pkg.sv",
      "tb/lombok_trs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=long +then=same",
      "+test=mixed +segment=1460 +record=64 +seeds=1,2,3,4",
      "+test=mixed +segment=1460 +record=1460 +seeds=1,2,3,4",
      "+test=mixed +segment=256 +record=64 +seeds=3,9,15,17",
      "+test=forward +then=abort",
      "+test=headers +carries +pairs",
      "+test=rearm +then=malformed",
      "+test=pressure",
      "+test=reset_core +seed=1",
      "+test=reset_crypto +seed=2",
      "+test=reset_both +then=reset_mixed +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/trs_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth/config.mk",
    "sdc": [
      "constraints/lombok_trs.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
