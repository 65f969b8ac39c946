{
  "top": "elmali_tcm",
  "files": [
    "rtl/tcm_pkg.sv",
    "rtl/elmali_tcm.sv",
    "rtl/tcm_bank_table.sv",
    "rtl/tcm_capture.sv",
    "rtl/tcm_checker.sv",
    "rtl/tcm_clock_gate.sv",
    "rtl/tcm_clock_mux.sv",
    "rtl/tcm_counters.sv",
    "rtl/tcm_decode.sv",
    "rtl/tcm_port_buffer.sv",
    "rtl/tcm_port_gate.sv",
    "rtl/tcm_rank_state.sv",
    "rtl/tcm_record_fifo.sv",
    "rtl/tcm_reg_core.sv",
    "rtl/tcm_reg_port.sv",
    "rtl/tcm_report.sv",
    "rtl/tcm_reset_sync.sv",
    "rtl/tcm_rule_table.sv",
    "rtl/tcm_sram_128x64.sv",
    "rtl/tcm_sram_64x64.sv",
    "rtl/tcm_state_merge.sv",
    "rtl/tcm_sync.sv",
    "rtl/tcm_trigger.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "elmali_tcm_tb",
    "files": [
      "tb/elmali_tcm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rules",
      "+test=refresh",
      "+test=ages",
      "+test=records",
      "+test=resets",
      "+test=registers",
      "+test=rank",
      "+test=pairs",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tcm_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/elmali_tcm_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}