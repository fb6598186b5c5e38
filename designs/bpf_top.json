{
  "top": "bpf_top",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "bpf_top_tb",
    "files": ["tb/models/sg13g2_slgcp_1.v", "tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=workload", "+test=display", "+test=ring", "+test=refused"]
  },
  "spec": "doc/specification.rst",
  "model": "model/bpf_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "bpf_partition"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/bpf_top/config.mk", "sdc": ["constraints/bpf_top.sdc"]},
  "goal": {"figure": "cell_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
