{
  "top": "kve_part",
  "files": [
    "rtl/kve_pkg.sv",
    "rtl/kve_sync.sv",
    "rtl/kve_check_start.sv",
    "rtl/kve_clock_gate.sv",
    "rtl/kve_sram_rf128x64.sv",
    "rtl/kve_sram_sp128x64.sv",
    "rtl/kve_sram_sp256x64.sv",
    "rtl/kve_sram_sp256x128.sv",
    "rtl/kve_bist.sv",
    "rtl/kve_lane.sv",
    "rtl/kve_head.sv",
    "rtl/kve_heap.sv",
    "rtl/kve_evict.sv",
    "rtl/kve_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kve_tb",
    "files": [
      "rtl/kve_reset_sync.sv",
      "rtl/kve_sram_sp2048x39.sv",
      "rtl/kve_regs.sv",
      "rtl/kve_spine.sv",
      "rtl/kve_cmd.sv",
      "rtl/kve_alloc.sv",
      "rtl/kve_vic_out.sv",
      "rtl/kve.sv",
      "tb/kve_model.sv",
      "tb/kve_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=fill",
      "+test=free",
      "+test=budget",
      "+test=release",
      "+test=clears",
      "+test=reset",
      "+test=bist +mem_fault=fakeram_256x64",
      "+test=stalls",
      "+test=mixed",
      "+test=pipeline"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/kve_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kve_part/setup.tcl",
    "sdc": [
      "constraints/kve_part_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
