{
  "top": "kannur_csb",
  "files": [
    "rtl/csb_pkg.sv",
    "rtl/csb_hsiao_pkg.sv",
    "rtl/csb_sync.sv",
    "rtl/csb_reset_sync.sv",
    "rtl/csb_clock_gate.sv",
    "rtl/csb_rf_128x64.sv",
    "rtl/csb_rf_64x64.sv",
    "rtl/csb_reg_port.sv",
    "rtl/csb_regs.sv",
    "rtl/csb_ingress_packer.sv",
    "rtl/csb_elastic_store.sv",
    "rtl/csb_calendar.sv",
    "rtl/csb_phase_bank.sv",
    "rtl/csb_egress_funnel.sv",
    "rtl/csb_rate_loop.sv",
    "rtl/kannur_csb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "clk_reg", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "kannur_csb_tb",
    "files": ["model/csb_model_pkg.sv", "tb/kannur_csb_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=slots", "+test=restart", "+test=underrun", "+test=bigclient", "+test=steps", "+test=ecc", "+test=overflow", "+test=corereset", "+test=regreset", "+test=registers", "+test=windup"]
  },
  "spec": "doc/spec.rst",
  "model": "model/csb_model_pkg.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/kannur_csb.func.sdc"]},
  "goal": {"figure": "bench_egress_bytes_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
