{
  "top": "hqr_node",
  "files": ["rtl/hqr_pkg.sv", "rtl/hqr_clock_gate.sv", "rtl/hqr_norm.sv", "rtl/hqr_scale.sv", "rtl/hqr_lanes.sv",
            "rtl/hqr_reflector.sv", "rtl/hqr_columns.sv", "rtl/hqr_seq.sv", "rtl/hqr_node.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/plan.rst",
  "model": "model/hqr_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/hqr_node/config.mk", "sdc": ["constraints/hqr_node/func.sdc"]},
  "goal": {"figure": "bench_job_interval_cycles", "claimed": 416},
  "lineage": {"kind": "own", "documents": []}
}
