{
  "top": "vlsu_bank",
  "files": [
    "rtl/vlsu_pkg.sv",
    "rtl/vlsu_clock_gate.sv",
    "rtl/vlsu_sram.sv",
    "rtl/vlsu_bank_request.sv",
    "rtl/vlsu_store_queue.sv",
    "rtl/vlsu_bank_drain.sv",
    "rtl/vlsu_bank_return.sv",
    "rtl/vlsu_bist.sv",
    "rtl/vlsu_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vlsu_tb",
    "files": [
      "rtl/vlsu_sync.sv",
      "rtl/vlsu_reset.sv",
      "rtl/vlsu_cmd_input.sv",
      "rtl/vlsu_addr_gen.sv",
      "rtl/vlsu_arbiter.sv",
      "rtl/vlsu_broadcast.sv",
      "rtl/vlsu_return.sv",
      "rtl/vlsu_completion.sv",
      "rtl/vlsu_apb.sv",
      "rtl/vlsu_bist_ctrl.sv",
      "rtl/vlsu.sv",
      "tb/vlsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_bank[0].u_bank",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=strided +seed=2",
      "+test=gather +seed=3",
      "+test=backpressure +seed=4",
      "+test=sq_full +seed=5 +sq_depth=24",
      "+test=errors +seed=6",
      "+test=bist +seed=7",
      "+test=bist_fail +seed=8 +fakeram_fail=g_bank[6] +fakeram_fail_also=g_macro[1] +fakeram_heal=2560 +fakeram_couple=g_macro[3]",
      "+test=reset_core +seed=9",
      "+test=reset_apb +seed=10",
      "+test=resets +seed=11 +verilator+rand+reset+2",
      "+test=directed +seed=12"
    ]
  },
  "spec": "doc/bank.rst",
  "model": "model/vlsu_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vlsu_bank/config.mk",
    "sdc": [
      "constraints/vlsu_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
