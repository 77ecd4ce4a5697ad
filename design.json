{
  "top": "fxs_top",
  "files": [
    "rtl/lib/fxs_reset_sync.sv",
    "rtl/lib/fxs_clock_gate.sv",
    "rtl/lib/fxs_sync.sv",
    "rtl/lib/fxs_sram_128x64.sv",
    "rtl/phy/fxs_phy_pkg.sv",
    "rtl/phy/fxs_phy_ingress.sv",
    "rtl/phy/fxs_phy_writer.sv",
    "rtl/phy/fxs_phy_write_queue.sv",
    "rtl/phy/fxs_phy_header_store.sv",
    "rtl/phy/fxs_phy_fill.sv",
    "rtl/phy/fxs_phy_reader.sv",
    "rtl/phy/fxs_phy_overhead.sv",
    "rtl/phy/fxs_phy_credit.sv",
    "rtl/phy/fxs_phy_regs.sv",
    "rtl/phy/fxs_phy_mbist.sv",
    "rtl/phy/fxs_phy.sv",
    "rtl/top/fxs_top_lane.sv",
    "rtl/top/fxs_top_column.sv",
    "rtl/top/fxs_top_sequencer.sv",
    "rtl/top/fxs_top_group_timer.sv",
    "rtl/top/fxs_top_reg_port.sv",
    "rtl/top/fxs_top_registers.sv",
    "rtl/top/fxs_top_bist.sv",
    "rtl/top/fxs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fxs_tb",
    "files": [
      "tb/fxs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+verilator+rand+reset+2 +verilator+seed+21 +test=workload",
      "+verilator+rand+reset+2 +verilator+seed+22 +test=idle",
      "+verilator+rand+reset+2 +verilator+seed+23 +test=switch",
      "+verilator+rand+reset+2 +verilator+seed+24 +test=align",
      "+verilator+rand+reset+2 +verilator+seed+11 +test=reset_core",
      "+verilator+rand+reset+2 +verilator+seed+12 +test=reset_reg",
      "+verilator+rand+reset+2 +verilator+seed+13 +test=reset_both",
      "+verilator+rand+reset+2 +verilator+seed+25 +test=disable",
      "+verilator+rand+reset+2 +verilator+seed+26 +test=period",
      "+verilator+rand+reset+2 +verilator+seed+27 +test=regs",
      "+verilator+rand+reset+2 +verilator+seed+28 +test=bist",
      "+verilator+rand+reset+2 +verilator+seed+29 +test=queue"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fxs_phy_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fxs_phy"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fxs_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_phy_blocks_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
