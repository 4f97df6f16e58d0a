{
  "top": "ofi_top",
  "files": [
    "build/eco/src/rtl/common/ofi_icg.sv",
    "build/eco/src/rtl/common/ofi_ram_128x64.sv",
    "build/eco/src/rtl/common/ofi_ram_256x128.sv",
    "build/eco/src/rtl/common/ofi_ram_256x32.sv",
    "build/eco/src/rtl/common/ofi_ram_256x34.sv",
    "build/eco/src/rtl/common/ofi_rst_sync.sv",
    "build/eco/src/rtl/common/ofi_sync.sv",
    "build/eco/src/rtl/slice/ofi_div_flow.sv",
    "build/eco/src/rtl/slice/ofi_drain.sv",
    "build/eco/src/rtl/slice/ofi_fit.sv",
    "build/eco/src/rtl/slice/ofi_fit_queue.sv",
    "build/eco/src/rtl/slice/ofi_fit_solve.sv",
    "build/eco/src/rtl/slice/ofi_fit_sums.sv",
    "build/eco/src/rtl/slice/ofi_lanes.sv",
    "build/eco/src/rtl/slice/ofi_load.sv",
    "build/eco/src/rtl/slice/ofi_merge.sv",
    "build/eco/src/rtl/slice/ofi_merge_bound.sv",
    "build/eco/src/rtl/slice/ofi_seed_intake.sv",
    "build/eco/src/rtl/slice/ofi_slice.sv",
    "build/eco/src/rtl/slice/ofi_sweep.sv",
    "build/eco/src/rtl/stitch/ofi_stitch.sv",
    "build/eco/src/rtl/stitch/ofi_stitch_blend.sv",
    "build/eco/src/rtl/stitch/ofi_stitch_input.sv",
    "build/eco/src/rtl/stitch/ofi_stitch_mix.sv",
    "build/eco/src/rtl/stitch/ofi_stitch_overlap.sv",
    "build/eco/src/rtl/stitch/ofi_stitch_pack.sv",
    "build/eco/src/rtl/stitch/ofi_stitch_rows.sv",
    "build/eco/src/rtl/stitch/ofi_stitch_upsample.sv",
    "build/eco/src/rtl/top/ofi_apb_regs.sv",
    "build/eco/src/rtl/top/ofi_cfg_cross.sv",
    "build/eco/src/rtl/top/ofi_collect.sv",
    "build/eco/src/rtl/top/ofi_core_stats.sv",
    "build/eco/src/rtl/top/ofi_dispatch.sv",
    "build/eco/src/rtl/top/ofi_event_cross.sv",
    "build/eco/src/rtl/top/ofi_read_cross.sv",
    "build/eco/src/rtl/top/ofi_skid.sv",
    "build/eco/src/rtl/top/ofi_tile_fifo.sv",
    "build/eco/src/rtl/top/ofi_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.122,
      "target_ns": 1.122
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ofi_tb",
    "files": [
      "build/eco/src/tb/cells/ICGx2_ASAP7_75t_R.v",
      "build/eco/src/tb/ofi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=one_frame +seed=2 +cases=build/eco/src/tests/cases",
      "+test=backpressure +seed=3 +cases=build/eco/src/tests/cases",
      "+test=core_reset +seed=4 +cases=build/eco/src/tests/cases",
      "+test=apb_reset +seed=5 +cases=build/eco/src/tests/cases",
      "+test=mismatch +seed=6 +cases=build/eco/src/tests/cases",
      "+test=registers +seed=7 +cases=build/eco/src/tests/cases",
      "+test=irq_status +seed=8 +cases=build/eco/src/tests/cases",
      "+test=min_reset +seed=1 +cases=build/eco/src/tests/cases",
      "+test=min_reset +seed=2 +cases=build/eco/src/tests/cases",
      "+test=min_reset +seed=3 +cases=build/eco/src/tests/cases",
      "+test=min_reset +seed=4 +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/ofi_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_256x34",
    "fakeram7_128x64",
    "ofi_slice",
    "ofi_stitch"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ofi_top/config.mk",
    "sdc": [
      "constraints/ofi_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
