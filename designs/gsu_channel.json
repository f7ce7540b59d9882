{
  "top": "gsu_channel",
  "files": [
    "rtl/gsu_pkg.sv",
    "rtl/lib/gsu_clock_gate.sv",
    "rtl/lib/gsu_clock_mux.sv",
    "rtl/lib/gsu_prefix_adder.sv",
    "rtl/lib/gsu_regfile_128x64.sv",
    "rtl/lib/gsu_sram_256x128.sv",
    "rtl/lib/gsu_sram_64x256.sv",
    "rtl/lib/gsu_sync.sv",
    "rtl/channel/bank_table.sv",
    "rtl/channel/gsu_channel.sv",
    "rtl/channel/issue_pick.sv",
    "rtl/channel/request_queue.sv",
    "rtl/channel/return_buffer.sv",
    "rtl/channel/vault_clock.sv",
    "rtl/channel/vault_gearbox.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_vault",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "vault_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gsu_tb",
    "files": [
      "rtl/top/address_gen.sv",
      "rtl/top/clock_reset.sv",
      "rtl/top/config_regs.sv",
      "rtl/top/descriptor_engine.sv",
      "rtl/top/descriptor_queue.sv",
      "rtl/top/dsw_pipe.sv",
      "rtl/top/gsu_top.sv",
      "rtl/top/index_buffer.sv",
      "rtl/top/link_egress.sv",
      "rtl/top/link_ingress.sv",
      "rtl/top/pack_xbar.sv",
      "rtl/top/staging.sv",
      "rtl/top/steer_xbar.sv",
      "tb/gsu_tb_vault.sv",
      "tb/gsu_tb_link.sv",
      "tb/gsu_tb_dsw.sv",
      "tb/gsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_channel0",
    "plusargs": [
      "+test=workload",
      "+test=strided",
      "+test=indexed",
      "+test=config",
      "+test=interleave64",
      "+test=busy",
      "+test=hotbank",
      "+test=reset_core",
      "+test=reset_link",
      "+test=reset_vault",
      "+test=reset_all",
      "+test=ordering"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/channel.rst",
  "model": "model/gsu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gsu_channel.tcl",
    "sdc": [
      "constraints/gsu_channel_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
