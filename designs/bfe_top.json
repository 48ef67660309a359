{
  "top": "bfe_top",
  "files": [
    "rtl/bfe_sram_64x256.sv",
    "rtl/bfe_sram_256x32.sv",
    "rtl/bfe_sram_256x128.sv",
    "rtl/bfe_sram_64x28.sv",
    "rtl/bfe_regfile_128x64.sv",
    "rtl/bfe_clock_gate.sv",
    "rtl/bfe_record_queue.sv",
    "rtl/bfe_index_remap.sv",
    "rtl/bfe_retire_queue.sv",
    "rtl/bfe_miss_tracker.sv",
    "rtl/bfe_read_cache.sv",
    "rtl/bfe_bin_burst.sv",
    "rtl/bfe_bin_writer.sv",
    "rtl/bfe_assembler.sv",
    "rtl/bfe_slice_regs.sv",
    "rtl/bfe_slice.sv",
    "rtl/bfe_sync2.sv",
    "rtl/bfe_reset_sync.sv",
    "rtl/bfe_reset_ctrl.sv",
    "rtl/bfe_ahb_slave.sv",
    "rtl/bfe_reg_file.sv",
    "rtl/bfe_ahb_regs.sv",
    "rtl/bfe_skid_buffer.sv",
    "rtl/bfe_bus_stage.sv",
    "rtl/bfe_scheduler.sv",
    "rtl/bfe_read_splitter.sv",
    "rtl/bfe_axi_arbiter.sv",
    "rtl/bfe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "gpu_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "gpu_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bfe_tb",
    "files": [
      "tb/bfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=render",
      "+test=thrash",
      "+test=binning",
      "+test=ahb",
      "+test=reset_gpu",
      "+test=reset_fabric",
      "+test=reset_both +verilator+rand+reset+2",
      "+test=pass_end",
      "+test=workload +seed=2",
      "+test=render +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bfe_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeregfile_128x64",
    "bfe_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "flow/top/bfe_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_triangles_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
