{
  "top": "iocaste_mra",
  "files": [
    "rtl/mra_pkg.sv",
    "rtl/mra_sync.sv",
    "rtl/mra_clock_gate.sv",
    "rtl/mra_sram_counter.sv",
    "rtl/mra_sram_chunk.sv",
    "rtl/mra_sram_word.sv",
    "rtl/mra_desc_in.sv",
    "rtl/mra_group_table.sv",
    "rtl/mra_walker_issue.sv",
    "rtl/mra_walker_order.sv",
    "rtl/mra_walker.sv",
    "rtl/mra_lanes.sv",
    "rtl/mra_bank_queue.sv",
    "rtl/mra_bank_pipe.sv",
    "rtl/mra_bank.sv",
    "rtl/mra_cmpl_out.sv",
    "rtl/mra_membership.sv",
    "rtl/mra_ahb_fabric.sv",
    "rtl/mra_ahb_core.sv",
    "rtl/mra_ahb.sv",
    "rtl/iocaste_mra.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "sync": false
    }
  ],
  "bench": {
    "top": "iocaste_mra_tb",
    "files": [
      "tb/macros/fakeregfile_128x64.sv",
      "tb/macros/fakeram_256x128.sv",
      "tb/macros/fakeram7_256x32.sv",
      "tb/mra_tb_pkg.sv",
      "tb/iocaste_mra_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/cases_input.hex",
      "tests/cases/cases_completions.hex",
      "tests/cases/cases_reads.hex"
    ],
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=directed",
      "+test=queue_order",
      "+test=tables",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=reset_late_ack",
      "+test=reset_snapshot",
      "+test=cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mra_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
