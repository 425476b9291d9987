{
  "top": "mfc_partition",
  "files": [
    "rtl/mfc_pkg.sv",
    "rtl/mfc_sync.sv",
    "rtl/mfc_reset_sync.sv",
    "rtl/mfc_clock_gate.sv",
    "rtl/mfc_sram_256x64.sv",
    "rtl/mfc_sram_128x64.sv",
    "rtl/mfc_hash.sv",
    "rtl/mfc_meta_filter.sv",
    "rtl/mfc_filter_ram.sv",
    "rtl/mfc_bucket_ram.sv",
    "rtl/mfc_subtable.sv",
    "rtl/mfc_partition_cfg.sv",
    "rtl/mfc_partition_merge.sv",
    "rtl/mfc_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mfc_tb",
    "files": [
      "rtl/mfc_regfile_128x64.sv",
      "rtl/mfc_lookup_port.sv",
      "rtl/mfc_broadcast.sv",
      "rtl/mfc_install_seq.sv",
      "rtl/mfc_merge.sv",
      "rtl/mfc_result_port.sv",
      "rtl/mfc_hit_bits.sv",
      "rtl/mfc_apb_slave.sv",
      "rtl/mfc_regs.sv",
      "rtl/mfc_top.sv",
      "macros/fakeram_256x64.v",
      "macros/fakeram7_128x64.v",
      "macros/fakeregfile_128x64.v",
      "model/mfc_model.sv",
      "tb/mfc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_partition0",
    "plusargs": [
      "+test=workload",
      "+test=capacity",
      "+test=ordering",
      "+test=control",
      "+test=credits",
      "+test=apb_hits",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=filters"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mfc_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/partition/settings.tcl",
    "sdc": [
      "constraints/mfc_partition.func.sdc"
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
