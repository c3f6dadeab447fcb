{
  "top": "ptu",
  "files": [
    "rtl/ptu_pkg.sv",
    "rtl/ptu.sv",
    "rtl/ptu_addr_gen.sv",
    "rtl/ptu_axi_slave.sv",
    "rtl/ptu_bank.sv",
    "rtl/ptu_clamp.sv",
    "rtl/ptu_clock_gate.sv",
    "rtl/ptu_ctrl.sv",
    "rtl/ptu_dram_port.sv",
    "rtl/ptu_epoch.sv",
    "rtl/ptu_lane.sv",
    "rtl/ptu_mshr.sv",
    "rtl/ptu_rc_aligner.sv",
    "rtl/ptu_rc_ctrl.sv",
    "rtl/ptu_rc_engine.sv",
    "rtl/ptu_regfile.sv",
    "rtl/ptu_req_xbar.sv",
    "rtl/ptu_reset_sync.sv",
    "rtl/ptu_resp_xbar.sv",
    "rtl/ptu_sram.sv",
    "rtl/ptu_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_axi",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ptu_tb",
    "files": [
      "tb/ptu_tb_pkg.sv",
      "tb/ptu_tb_lane.sv",
      "tb/ptu_tb_dram.sv",
      "tb/ptu_tb_compressor.sv",
      "tb/ptu_tb_axi.sv",
      "tb/ptu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/layouts.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hits",
      "+test=misses",
      "+test=writes",
      "+test=recompaction",
      "+test=isolate",
      "+test=software",
      "+test=resets",
      "+test=lost_refusals",
      "+test=lost_banks",
      "+test=page_locks",
      "+test=reset_races"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/ptu_tb_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ptu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_translations_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
