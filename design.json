{
  "top": "ddrc",
  "files": [
    "rtl/ddrc_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_decode.sv",
    "rtl/clock_reset.sv",
    "rtl/apb_registers.sv",
    "rtl/axi_port.sv",
    "rtl/port_crossbar.sv",
    "rtl/bank_machine.sv",
    "rtl/command_arbiter.sv",
    "rtl/refresh_scheduler.sv",
    "rtl/dfi_adapter.sv",
    "rtl/write_buffer.sv",
    "rtl/read_buffer.sv",
    "rtl/ddrc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "ck_root", "period_ns": 0.55556, "target_ns": 0.55556},
    {"port": "apb_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "apb_presetn", "active": "low"}
  ],
  "bench": {
    "top": "ddrc_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/ref_model.sv",
      "tb/axi_master.sv",
      "tb/apb_master.sv",
      "tb/lpddr4_device.sv",
      "tb/ddrc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset_ctl",
      "+test=reset_apb",
      "+test=finding1",
      "+test=finding2",
      "+test=finding3",
      "+test=finding9",
      "+test=finding10",
      "+test=finding11",
      "+test=starve"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/ref_model.sv",
  "macros": ["fakeram_256x128", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/ddrc_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
