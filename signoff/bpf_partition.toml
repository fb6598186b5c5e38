include = "signoff/bpf_partition.limits.toml"
design = "designs/bpf_partition.json"

[files]
synth = "build/bpf_partition/1_synth.v"
odb = "build/bpf_partition/6_final.odb"
gds = "build/bpf_partition/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = [
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]

[[mode]]
name = "func"
sdc = ["constraints/bpf_partition.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/bpf_partition.sdc"]

# Partition budgets, derived from the floorplan: every port is registered on
# both sides of the boundary except the diffuser error hop between neighbours.
[[timing.port]]
name = "*"
modes = ["func", "scan_shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "err_in*"
modes = ["func"]
input_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "err_out*"
modes = ["func"]
output_ns = [0.0, 5.08]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the scan ports with outputs tied low"
