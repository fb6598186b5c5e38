include = "signoff/bpf_top.limits.toml"
design = "designs/bpf_top.json"
# Triple every tool's time-out, because the kit's extra DRC rules ran past
# 180 minutes as one flat deck on the 10.3 mm2 top
patience = 3

[files]
synth = "build/bpf_top/1_synth.v"
odb = "build/bpf_top/6_final.odb"
gds = "build/bpf_top/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = [
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]

[[macro]]
name = "bpf_partition"
lef = "build/bpf_partition/bpf_partition.lef"
gds = "build/bpf_partition/6_final.gds"
lib = { slow = "build/bpf_partition/bpf_partition_slow.lib", typical = "build/bpf_partition/bpf_partition_typ.lib", fast = "build/bpf_partition/bpf_partition_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/bpf_top.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/bpf_top.sdc"]

# Scan ports, and the functional ports while shifting, keep the budgets of
# the functional mode
[[timing.port]]
name = "scan_*"
modes = ["func", "scan_shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "vid_*"
modes = ["scan_shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fm_*"
modes = ["scan_shift"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "dmd_*"
modes = ["scan_shift"]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["scan_shift"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["scan_shift"]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the scan ports with outputs tied low"

# Resets
# Entries name the func mode alone. The scan_shift mode holds scan_en at 1 and
# only shifts the chains, so the crossing search leaves it out.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous pins, each sampled by a reset_synchronizer of its own clock"

# Register ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_register_ring.request"]
modes = ["func"]
reason = "four-phase request from ring_clk into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_ring.acknowledge", "u_register_ring.clk_ready"]
modes = ["func"]
reason = "four-phase acknowledge and the clk-domain-ready flag from clk into ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_register_ring.request_header", "u_register_ring.request_address", "u_register_ring.request_data"]
modes = ["func"]
reason = "held from the request until the acknowledge returns; the clk side reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_ring.read_data_hold"]
modes = ["func"]
reason = "loaded only at the clk-side access and read by the ring side after the synchronized acknowledge"

# Registers that synthesis merges
[[retimed]]
registers = ["u_dmd_port.queued_row*", "u_register_ring.request_address*"]
reason = "synthesis merges the low row bits into the queued block and registers the ring's address decode"

# Release 1.3's power target for the block, each partition counted at its own
# run's figure, on the workload at the signed-off period (specification,
# section Power)
[[goal]]
figure = "power_mw"
max = 75.0
