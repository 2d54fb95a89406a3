{
  "top": "hqr_node",
  "files": ["rtl/hqr_pkg.sv", "rtl/hqr_clock_gate.sv", "rtl/hqr_compress.sv", "rtl/hqr_product_rows.sv",
            "rtl/hqr_cordic.sv", "rtl/hqr_sqrt.sv",
            "rtl/hqr_recip.sv", "rtl/hqr_norm.sv", "rtl/hqr_scale.sv", "rtl/hqr_lane.sv",
            "rtl/hqr_lanes.sv", "rtl/hqr_reflector.sv", "rtl/hqr_columns.sv", "rtl/hqr_seq.sv",
            "rtl/hqr_node.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "hqr_node_tb", "files": ["tb/hqr_node_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 10,
            "plusargs": {"workload": "+test=workload +case=workload",
                         "cases": "+test=cases",
                         "reset": "+test=reset +case=random",
                         "reset_random": "+test=reset_random +case=random +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
                         "spacing": "+test=spacing +case=second_chip +seed=3"}},
  "spec": "doc/plan.rst",
  "model": "model/hqr_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/hqr_node/config.mk", "sdc": ["constraints/hqr_node/func.sdc"]},
  "goal": {"figure": "bench_job_interval_cycles", "claimed": 416},
  "lineage": {"kind": "own", "documents": []}
}
