{
  "top": "hqr_top",
  "files": ["rtl/hqr_pkg.sv", "rtl/hqr_clock_gate.sv", "rtl/hqr_compress.sv", "rtl/hqr_product_rows.sv",
            "rtl/hqr_cordic.sv", "rtl/hqr_sqrt.sv",
            "rtl/hqr_recip.sv", "rtl/hqr_norm.sv", "rtl/hqr_scale.sv", "rtl/hqr_lane.sv",
            "rtl/hqr_lanes.sv", "rtl/hqr_reflector.sv", "rtl/hqr_columns.sv", "rtl/hqr_seq.sv",
            "rtl/hqr_node.sv", "rtl/hqr_sync.sv", "rtl/hqr_sram_256x64.sv", "rtl/hqr_reset_pipe.sv",
            "rtl/hqr_chain_in.sv", "rtl/hqr_chain_out.sv", "rtl/hqr_rows_in.sv", "rtl/hqr_feeder.sv",
            "rtl/hqr_refl_store.sv", "rtl/hqr_refl_port.sv", "rtl/hqr_regport.sv", "rtl/hqr_top.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
             {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": true}],
  "bench": {"top": "hqr_top_tb", "files": ["tb/hqr_top_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 20,
            "plusargs": {"workload": "+test=workload +case=workload +replace=1",
                         "second_chip": "+test=second_chip",
                         "chain_errors": "+test=chain_errors",
                         "rows_errors": "+test=rows_errors",
                         "refl_window": "+test=refl_window",
                         "registers": "+test=registers",
                         "regport_resets": "+test=regport_resets",
                         "regport_resets_random": "+test=regport_resets +sweep_step=12 +reg_period_ns=10.07 +reg_phase_ns=3.1 +verilator+rand+reset+2 +verilator+seed+3",
                         "core_reset": "+test=core_reset +core_start=60 +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
                         "traffic_resets": "+test=traffic_resets +seed=17 +verilator+rand+reset+2 +verilator+seed+17",
                         "numbering": "+test=numbering",
                         "rows_idle": "+test=workload +case=random +jobs=8 +rows_idle=40 +seed=7"}},
  "spec": "doc/plan.rst",
  "model": "model/hqr_model.py",
  "macros": ["fakeram_256x64", "hqr_node"],
  "platform": "asap7",
  "flow": {"config": "flow/hqr_top/config.mk", "sdc": ["constraints/hqr_top/func.sdc"]},
  "goal": {"figure": "bench_job_interval_cycles", "claimed": 416},
  "lineage": {"kind": "own", "documents": []}
}
