{
  "top": "gsu_top",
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
    "rtl/channel/vault_gearbox.sv",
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
    "rtl/top/steer_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_vault0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_vault1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_vault2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_vault3_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gsu_tb",
    "files": [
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
  "spec": "doc/specification.rst",
  "model": "model/gsu_model.py",
  "macros": [
    "gsu_channel",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gsu_top.tcl",
    "sdc": [
      "constraints/gsu_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gather_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
