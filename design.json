{
  "top": "pea",
  "files": [
    "rtl/pea_pkg.sv",
    "rtl/pea_clock_gate.sv",
    "rtl/pea_sync.sv",
    "rtl/pea_reset_sync.sv",
    "rtl/pea_bank.sv",
    "rtl/pea_program_store.sv",
    "rtl/pea_result_store.sv",
    "rtl/pea_pe.sv",
    "rtl/pea_row.sv",
    "rtl/pea_sequencer.sv",
    "rtl/pea_loader.sv",
    "rtl/pea_reducer.sv",
    "rtl/pea_control.sv",
    "rtl/pea_ahb.sv",
    "rtl/pea.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "pea_tb",
    "files": ["tb/pea_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=backpressure",
      "+test=core_reset",
      "+test=host_reset",
      "+test=framing",
      "+test=handover",
      "+test=ahb_errors",
      "+test=ops"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pea_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["flow/sdc/pea_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
