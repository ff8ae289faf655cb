{
  "top": "rnc_bank",
  "files": [
    "rtl/rnc_pkg.sv",
    "rtl/rnc_clock_gate.sv",
    "rtl/rnc_sync.sv",
    "rtl/rnc_reset_sync.sv",
    "rtl/rnc_sram_tag.sv",
    "rtl/rnc_sram_data.sv",
    "rtl/rnc_bank_find_first.sv",
    "rtl/rnc_bank_fill.sv",
    "rtl/rnc_bank_miss_table.sv",
    "rtl/rnc_bank_own_fifo.sv",
    "rtl/rnc_bank_plru.sv",
    "rtl/rnc_bank_pool.sv",
    "rtl/rnc_bank_replay.sv",
    "rtl/rnc_bank_sweep.sv",
    "rtl/rnc_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rnc_tb",
    "files": [
      "rtl/rnc_async_fifo.sv",
      "rtl/rnc_config.sv",
      "rtl/rnc_fill_assembler.sv",
      "rtl/rnc_link_in.sv",
      "rtl/rnc_link_out.sv",
      "rtl/rnc_miss_arbiter.sv",
      "rtl/rnc_own_queue.sv",
      "rtl/rnc_port_in.sv",
      "rtl/rnc_req_arbiter.sv",
      "rtl/rnc_reset_ctrl.sv",
      "rtl/rnc_retry_queue.sv",
      "rtl/rnc_rsp_lane.sv",
      "rtl/rnc_rsp_queue.sv",
      "rtl/rnc_slot_tracker.sv",
      "rtl/rnc.sv",
      "tb/rnc_tb_pkg.sv",
      "tb/rnc_tb_walker.sv",
      "tb/rnc_tb_home.sv",
      "tb/rnc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hits",
      "+test=misses",
      "+test=retries",
      "+test=config",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+21",
      "+test=reset_link +verilator+rand+reset+2 +verilator+seed+22",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+23",
      "+test=stall"
    ],
    "instance": "dut.u_bank0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/rnc_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rnc_bank/config.mk",
    "sdc": [
      "constraints/func/rnc_bank.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
