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

# Budgets measured on the routed block, as in the SDC: each group's worst
# outside part in runs partition 9 and top 9 plus the 0.7 ns skew budget.
[[timing.port]]
name = "pix_valid"
modes = ["func", "scan_shift"]
input_ns = [0.0, 2.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "pix_data*"
modes = ["func", "scan_shift"]
input_ns = [0.0, 2.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "pix_ready"
modes = ["func", "scan_shift"]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fmw_ready"
modes = ["func", "scan_shift"]
input_ns = [0.0, 2.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fmw_valid"
modes = ["func", "scan_shift"]
output_ns = [0.0, 5.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fmw_kind"
modes = ["func", "scan_shift"]
output_ns = [0.0, 5.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fmw_addr*"
modes = ["func", "scan_shift"]
output_ns = [0.0, 5.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fmw_data*"
modes = ["func", "scan_shift"]
output_ns = [0.0, 5.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fmr_req_ready"
modes = ["func", "scan_shift"]
input_ns = [0.0, 4.7]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fmr_data*"
modes = ["func", "scan_shift"]
input_ns = [0.0, 4.7]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fmr_req_valid"
modes = ["func", "scan_shift"]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fmr_req_kind"
modes = ["func", "scan_shift"]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fmr_req_addr*"
modes = ["func", "scan_shift"]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fetch_valid"
modes = ["func", "scan_shift"]
input_ns = [0.0, 2.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fetch_slot"
modes = ["func", "scan_shift"]
input_ns = [0.0, 2.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fetch_buffer"
modes = ["func", "scan_shift"]
input_ns = [0.0, 2.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fetch_color*"
modes = ["func", "scan_shift"]
input_ns = [0.0, 2.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fetch_block*"
modes = ["func", "scan_shift"]
input_ns = [0.0, 2.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fetch_done"
modes = ["func", "scan_shift"]
output_ns = [0.0, 2.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "load_*"
modes = ["func", "scan_shift"]
input_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "plane_*"
modes = ["func", "scan_shift"]
output_ns = [0.0, 5.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "frame_*"
modes = ["func", "scan_shift"]
input_ns = [0.0, 2.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "wr_idle"
modes = ["func", "scan_shift"]
output_ns = [0.0, 2.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func", "scan_shift"]
input_ns = [0.0, 2.4]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan ports get half the shift period outside, as in the SDC.
[[timing.port]]
name = "scan_in*"
modes = ["scan_shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["scan_shift"]
output_ns = [0.0, 20.0]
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

# Release 1.3's power target for each partition, on the workload at the
# signed-off period (specification, section Power)
[[goal]]
figure = "power_mw"
max = 13.5
