{
  "top": "home_agent",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/ring_feedthrough.sv",
    "rtl/data_buffers.sv",
    "rtl/fab_ingress.sv",
    "rtl/tracker.sv",
    "rtl/dir_resolver.sv",
    "rtl/snoop_unit.sv",
    "rtl/mem_cmd.sv",
    "rtl/completion.sv",
    "rtl/cfg_regs.sv",
    "rtl/home_agent.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "uclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "urst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "home_agent_tb",
    "files": [
      "rtl/macro/fakeregfile_128x64.sv",
      "rtl/macro/ICGx1_ASAP7_75t_L.sv",
      "tb/ha_bench_pkg.sv",
      "tb/ha_env_pkg.sv",
      "tb/ha_link_hold.sv",
      "tb/ha_mem_model.sv",
      "tb/ha_ring_check.sv",
      "tb/ha_tests_pkg.sv",
      "tb/home_agent_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed",
      "+test=chains",
      "+test=ostate",
      "+test=ureset",
      "+test=rreset",
      "+test=full",
      "+test=ring",
      "+test=random +seed=1",
      "+test=random +seed=2 +sender=registered",
      "+test=workload",
      "+test=readsonly",
      "+test=wbotoi"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/home_agent_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/home_agent.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lines_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
