{
  "top": "ofi_stitch",
  "files": [
    "rtl/common/ofi_icg.sv",
    "rtl/common/ofi_ram_128x64.sv",
    "rtl/common/ofi_ram_256x128.sv",
    "rtl/stitch/ofi_stitch.sv",
    "rtl/stitch/ofi_stitch_blend.sv",
    "rtl/stitch/ofi_stitch_input.sv",
    "rtl/stitch/ofi_stitch_mix.sv",
    "rtl/stitch/ofi_stitch_overlap.sv",
    "rtl/stitch/ofi_stitch_pack.sv",
    "rtl/stitch/ofi_stitch_rows.sv",
    "rtl/stitch/ofi_stitch_upsample.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.122,
      "target_ns": 1.122
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ofi_tb",
    "files": [
      "rtl/common/ofi_ram_256x32.sv",
      "rtl/common/ofi_ram_256x34.sv",
      "rtl/common/ofi_rst_sync.sv",
      "rtl/common/ofi_sync.sv",
      "rtl/slice/ofi_div_flow.sv",
      "rtl/slice/ofi_drain.sv",
      "rtl/slice/ofi_fit.sv",
      "rtl/slice/ofi_fit_queue.sv",
      "rtl/slice/ofi_fit_solve.sv",
      "rtl/slice/ofi_fit_sums.sv",
      "rtl/slice/ofi_lanes.sv",
      "rtl/slice/ofi_load.sv",
      "rtl/slice/ofi_merge.sv",
      "rtl/slice/ofi_merge_bound.sv",
      "rtl/slice/ofi_seed_intake.sv",
      "rtl/slice/ofi_slice.sv",
      "rtl/slice/ofi_sweep.sv",
      "rtl/top/ofi_apb_regs.sv",
      "rtl/top/ofi_cfg_cross.sv",
      "rtl/top/ofi_collect.sv",
      "rtl/top/ofi_core_stats.sv",
      "rtl/top/ofi_dispatch.sv",
      "rtl/top/ofi_event_cross.sv",
      "rtl/top/ofi_read_cross.sv",
      "rtl/top/ofi_skid.sv",
      "rtl/top/ofi_tile_fifo.sv",
      "rtl/top/ofi_top.sv",
      "tb/cells/ICGx2_ASAP7_75t_R.v",
      "tb/ofi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "instance": "dut.u_stitch",
    "plusargs": [
      "+test=workload",
      "+test=one_frame +seed=2",
      "+test=backpressure +seed=3",
      "+test=core_reset +seed=4",
      "+test=apb_reset +seed=5",
      "+test=mismatch +seed=6",
      "+test=registers +seed=7",
      "+test=min_reset +seed=1",
      "+test=min_reset +seed=2",
      "+test=min_reset +seed=3",
      "+test=min_reset +seed=4",
      "+test=min_reset +seed=5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ofi_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ofi_stitch/config.mk",
    "sdc": [
      "constraints/ofi_stitch.func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
