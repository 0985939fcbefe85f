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
from_ns = "load_start_ns"
to_ns = "load_end_ns"
# Written by scripts/feed_points.py from the final layout: the crossings of the
# chip's M8 straps, assumed 40 um apart for each net, with our M7 supply straps.
sources.VDD = [
  ["M7", 4.624, 20.000], ["M7", 4.624, 60.000], ["M7", 4.624, 100.000], ["M7", 4.624, 140.000],
  ["M7", 4.624, 180.000], ["M7", 13.264, 20.000], ["M7", 13.264, 60.000], ["M7", 13.264, 100.000],
  ["M7", 13.264, 140.000], ["M7", 13.264, 180.000], ["M7", 21.904, 20.000], ["M7", 21.904, 60.000],
  ["M7", 21.904, 100.000], ["M7", 21.904, 140.000], ["M7", 21.904, 180.000], ["M7", 30.544, 20.000],
  ["M7", 30.544, 60.000], ["M7", 30.544, 100.000], ["M7", 30.544, 140.000], ["M7", 30.544, 180.000],
  ["M7", 39.184, 20.000], ["M7", 39.184, 60.000], ["M7", 39.184, 100.000], ["M7", 39.184, 140.000],
  ["M7", 39.184, 180.000], ["M7", 47.824, 20.000], ["M7", 47.824, 60.000], ["M7", 47.824, 100.000],
  ["M7", 47.824, 140.000], ["M7", 47.824, 180.000], ["M7", 56.464, 20.000], ["M7", 56.464, 60.000],
  ["M7", 56.464, 100.000], ["M7", 56.464, 140.000], ["M7", 56.464, 180.000], ["M7", 65.104, 20.000],
  ["M7", 65.104, 60.000], ["M7", 65.104, 100.000], ["M7", 65.104, 140.000], ["M7", 65.104, 180.000],
  ["M7", 73.744, 20.000], ["M7", 73.744, 60.000], ["M7", 73.744, 100.000], ["M7", 73.744, 140.000],
  ["M7", 73.744, 180.000], ["M7", 82.384, 20.000], ["M7", 82.384, 60.000], ["M7", 82.384, 100.000],
  ["M7", 82.384, 140.000], ["M7", 82.384, 180.000], ["M7", 91.024, 20.000], ["M7", 91.024, 60.000],
  ["M7", 91.024, 100.000], ["M7", 91.024, 140.000], ["M7", 91.024, 180.000], ["M7", 99.664, 20.000],
  ["M7", 99.664, 60.000], ["M7", 99.664, 100.000], ["M7", 99.664, 140.000], ["M7", 99.664, 180.000],
  ["M7", 108.304, 20.000], ["M7", 108.304, 60.000], ["M7", 108.304, 100.000], ["M7", 108.304, 140.000],
  ["M7", 108.304, 180.000], ["M7", 116.944, 20.000], ["M7", 116.944, 60.000], ["M7", 116.944, 100.000],
  ["M7", 116.944, 140.000], ["M7", 116.944, 180.000], ["M7", 125.584, 20.000], ["M7", 125.584, 60.000],
  ["M7", 125.584, 100.000], ["M7", 125.584, 140.000], ["M7", 125.584, 180.000],
]
sources.VSS = [
  ["M7", 3.536, 40.000], ["M7", 3.536, 80.000], ["M7", 3.536, 120.000], ["M7", 3.536, 160.000],
  ["M7", 12.176, 40.000], ["M7", 12.176, 80.000], ["M7", 12.176, 120.000], ["M7", 12.176, 160.000],
  ["M7", 20.816, 40.000], ["M7", 20.816, 80.000], ["M7", 20.816, 120.000], ["M7", 20.816, 160.000],
  ["M7", 29.456, 40.000], ["M7", 29.456, 80.000], ["M7", 29.456, 120.000], ["M7", 29.456, 160.000],
  ["M7", 38.096, 40.000], ["M7", 38.096, 80.000], ["M7", 38.096, 120.000], ["M7", 38.096, 160.000],
  ["M7", 46.736, 40.000], ["M7", 46.736, 80.000], ["M7", 46.736, 120.000], ["M7", 46.736, 160.000],
  ["M7", 55.376, 40.000], ["M7", 55.376, 80.000], ["M7", 55.376, 120.000], ["M7", 55.376, 160.000],
  ["M7", 64.016, 40.000], ["M7", 64.016, 80.000], ["M7", 64.016, 120.000], ["M7", 64.016, 160.000],
  ["M7", 72.656, 40.000], ["M7", 72.656, 80.000], ["M7", 72.656, 120.000], ["M7", 72.656, 160.000],
  ["M7", 81.296, 40.000], ["M7", 81.296, 80.000], ["M7", 81.296, 120.000], ["M7", 81.296, 160.000],
  ["M7", 89.936, 40.000], ["M7", 89.936, 80.000], ["M7", 89.936, 120.000], ["M7", 89.936, 160.000],
  ["M7", 98.576, 40.000], ["M7", 98.576, 80.000], ["M7", 98.576, 120.000], ["M7", 98.576, 160.000],
  ["M7", 107.216, 40.000], ["M7", 107.216, 80.000], ["M7", 107.216, 120.000], ["M7", 107.216, 160.000],
  ["M7", 115.856, 40.000], ["M7", 115.856, 80.000], ["M7", 115.856, 120.000], ["M7", 115.856, 160.000],
  ["M7", 124.496, 40.000], ["M7", 124.496, 80.000], ["M7", 124.496, 120.000], ["M7", 124.496, 160.000],
]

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
