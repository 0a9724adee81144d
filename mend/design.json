{
  "top": "cmp_unit",
  "files": [
    "build/mend/src/rtl/macros/fakeram7_256x256.v",
    "build/mend/src/rtl/macros/fakeram7_256x34.v",
    "build/mend/src/rtl/macros/fakeregfile_128x64.v",
    "build/mend/src/rtl/cmp_clock_mux.sv",
    "build/mend/src/rtl/cmp_clock_gate.sv",
    "build/mend/src/rtl/cmp_sram_row.sv",
    "build/mend/src/rtl/cmp_sram_tag.sv",
    "build/mend/src/rtl/cmp_sram_staging.sv",
    "build/mend/src/rtl/cmp_cache.sv",
    "build/mend/src/rtl/cmp_walker.sv",
    "build/mend/src/rtl/cmp_packer.sv",
    "build/mend/src/rtl/cmp_unpacker.sv",
    "build/mend/src/rtl/cmp_lane.sv",
    "build/mend/src/rtl/cmp_dispatch.sv",
    "build/mend/src/rtl/cmp_command.sv",
    "build/mend/src/rtl/cmp_source.sv",
    "build/mend/src/rtl/cmp_target.sv",
    "build/mend/src/rtl/cmp_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "scan_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cmp_unit_tb",
    "files": [
      "build/mend/src/tb/cmp_tb_pkg.sv",
      "build/mend/src/tb/cmp_unit_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=round +size=9 +seed=1",
      "+test=round +size=13 +seed=2",
      "+test=l2 +seed=3",
      "+test=stall +seed=4",
      "+test=interrupt +seed=5",
      "+test=limits +seed=6",
      "+test=reset +seed=7",
      "+test=review +seed=8",
      "+test=vectors",
      "+test=lines +seed=9",
      "+test=pulse +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cmp_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x34",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
