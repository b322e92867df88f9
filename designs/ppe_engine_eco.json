{
  "top": "ppe_engine",
  "files": [
    "build/eco/rtl/ppe_pkg.sv",
    "build/eco/rtl/common/ppe_check_enable.sv",
    "build/eco/rtl/common/ppe_clock_gate.sv",
    "build/eco/rtl/common/ppe_prog_ram.sv",
    "build/eco/rtl/common/ppe_regfile_128x64.sv",
    "build/eco/rtl/engine/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "ppe_cluster_tb",
    "files": [
      "build/eco/rtl/common/ppe_regfile_64x64.sv",
      "build/eco/rtl/common/ppe_reset_sync.sv",
      "build/eco/rtl/common/ppe_sync.sv",
      "build/eco/rtl/table_access/*.sv",
      "build/eco/rtl/top/*.sv",
      "model/ppe_model_pkg.sv",
      "model/ppe_model.sv",
      "model/ppe_model_assembler.sv",
      "model/ppe_model_dispatcher.sv",
      "model/ppe_model_engine.sv",
      "model/ppe_model_host.sv",
      "model/ppe_model_table_access.sv",
      "tb/macros/fakeram_256x64.sv",
      "tb/macros/fakeregfile_128x64.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "tb/ppe_tb_pkg.sv",
      "tb/ppe_programs_pkg.sv",
      "tb/ppe_ahb_master.sv",
      "tb/ppe_header_sink.sv",
      "tb/ppe_header_source.sv",
      "tb/ppe_lookup_engines.sv",
      "tb/ppe_scoreboard.sv",
      "tb/ppe_tb_compare.sv",
      "tb/ppe_cluster_tb.sv"
    ],
    "inc": [],
    "defines": {
      "PPE_PICK_POLICY": 1
    },
    "data": [],
    "seconds": 45,
    "plusargs": [
      "+test=workload",
      "+test=reply_wake",
      "+test=backpressure",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=one_table",
      "+test=idle_one",
      "+test=program_load",
      "+test=collisions",
      "+test=isa"
    ],
    "instance": "dut.u_engine0"
  },
  "spec": "doc/plan.rst",
  "model": "model/ppe_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ppe_engine.tcl",
    "sdc": [
      "constraints/ppe_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
