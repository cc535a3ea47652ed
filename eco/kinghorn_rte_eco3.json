{
  "top": "kinghorn_rte",
  "files": [
    "build/kinghorn_rte_eco3/src/rtl/rte_reset_sync.sv",
    "build/kinghorn_rte_eco3/src/rtl/rte_sync.sv",
    "build/kinghorn_rte_eco3/src/rtl/rte_clock_gate.sv",
    "build/kinghorn_rte_eco3/src/rtl/rte_sram_256x128.sv",
    "build/kinghorn_rte_eco3/src/rtl/rte_sram_256x64.sv",
    "build/kinghorn_rte_eco3/src/rtl/rte_sram_256x32.sv",
    "build/kinghorn_rte_eco3/src/rtl/rte_sram_64x28.sv",
    "build/kinghorn_rte_eco3/src/rtl/rte_ack_in.sv",
    "build/kinghorn_rte_eco3/src/rtl/rte_send_in.sv",
    "build/kinghorn_rte_eco3/src/rtl/rte_rtx_out.sv",
    "build/kinghorn_rte_eco3/src/rtl/rte_cpl_out.sv",
    "build/kinghorn_rte_eco3/src/rtl/rte_regs.sv",
    "build/kinghorn_rte_eco3/src/rtl/rte_host.sv",
    "build/kinghorn_rte_eco3/src/rtl/rte_bank.sv",
    "build/kinghorn_rte_eco3/src/rtl/rte_intake.sv",
    "build/kinghorn_rte_eco3/src/rtl/rte_read.sv",
    "build/kinghorn_rte_eco3/src/rtl/rte_estimator.sv",
    "build/kinghorn_rte_eco3/src/rtl/rte_merge.sv",
    "build/kinghorn_rte_eco3/src/rtl/rte_writeback.sv",
    "build/kinghorn_rte_eco3/src/rtl/rte_start_queue.sv",
    "build/kinghorn_rte_eco3/src/rtl/rte_wheel.sv",
    "build/kinghorn_rte_eco3/src/rtl/kinghorn_rte.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.12,
      "target_ns": 1.12
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kinghorn_rte_tb",
    "files": [
      "models/fakeram_256x128.v",
      "models/fakeram_256x64.v",
      "models/fakeram7_256x32.v",
      "models/fakeram7_64x28.v",
      "build/kinghorn_rte_eco3/src/tb/rte_ref_model.sv",
      "build/kinghorn_rte_eco3/src/tb/rte_ahb_master.sv",
      "build/kinghorn_rte_eco3/src/tb/kinghorn_rte_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=sack_credit",
      "+test=timers",
      "+test=same_conn",
      "+test=backpressure",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=wheel"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/kinghorn_rte_eco3/src/tb/rte_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/blocks/kinghorn_rte/setup.tcl",
    "sdc": [
      "constraints/kinghorn_rte.sdc"
    ]
  },
  "goal": {
    "figure": "line_rate_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
