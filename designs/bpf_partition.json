{
  "top": "bpf_partition",
  "files": [
    "rtl/bpf_partition.sv",
    "rtl/diffuser.sv",
    "rtl/packer.sv",
    "rtl/fm_interface.sv",
    "rtl/register_queue.sv",
    "rtl/prefetcher.sv",
    "rtl/code_memory.sv",
    "rtl/sram_512x64.sv",
    "rtl/plane_reader.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_stage.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 8.333, "target_ns": 8.333}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "bpf_top_tb",
    "files": [
      "rtl/bpf_top.sv",
      "rtl/video_in.sv",
      "rtl/reset_sequencer.sv",
      "rtl/fm_arbiter.sv",
      "rtl/dmd_port.sv",
      "rtl/register_ring.sv",
      "rtl/station.sv",
      "rtl/pipeline_register.sv",
      "rtl/synchronizer.sv",
      "rtl/reset_synchronizer.sv",
      "tb/models/sg13g2_slgcp_1.v",
      "tb/*.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_partition_0",
    "plusargs": ["+test=workload", "+test=display", "+test=ring", "+test=refused"]
  },
  "spec": "doc/specification.rst",
  "model": "model/bpf_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/bpf_partition/config.mk", "sdc": ["constraints/bpf_partition.sdc"]},
  "goal": {"figure": "cell_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
