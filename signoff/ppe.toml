include = "signoff/ppe.limits.toml"
design = "design.json"

[files]
synth = "build/ppe/1_synth.v"
def = "build/ppe/6_final.def"
gds = "build/ppe/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"

[power]
mode = "func"
workload = "test=workload"

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "ring_rst_n", "pt_rst_n"]
reason = "asynchronous reset pins, each sampled by the two-stage synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.abort_acknowledge", "u_cdc.abort_request", "u_cdc.busy_flag", "u_cdc.readout_acknowledge", "u_cdc.readout_request", "u_cdc.reset_acknowledge", "u_cdc.reset_request", "u_cdc.run_end_acknowledge", "u_cdc.run_end_request", "u_cdc.start_acknowledge", "u_cdc.start_request", "u_cdc.status_acknowledge", "u_cdc.status_request"]
reason = "request and acknowledge levels of the four-phase handshakes between ring_clk and core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.num_steps", "u_ring_node.num_blocks", "u_ring_node.guard", "u_ring_node.phase_start", "u_ring_node.phase_step", "u_ring_node.step_gap"]
reason = "configuration held under the ring's lock and copied into the core only after the synchronized start request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.readout_address"]
reason = "ACC address held while the readout request is high and taken by the core after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.snapshot_step", "u_cdc.snapshot_block", "u_cdc.readout_word", "u_cdc.run_end_flag"]
reason = "status, readout word and end flag held by the core while its acknowledge or request is high, sampled by the ring after it has seen that level synchronized"
