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
  ["M7", 4.624, 10.000], ["M7", 4.624, 50.000], ["M7", 4.624, 90.000], ["M7", 4.624, 130.000],
  ["M7", 4.624, 170.000], ["M7", 13.264, 10.000], ["M7", 13.264, 50.000], ["M7", 13.264, 90.000],
  ["M7", 13.264, 130.000], ["M7", 13.264, 170.000], ["M7", 21.904, 10.000], ["M7", 21.904, 50.000],
  ["M7", 21.904, 90.000], ["M7", 21.904, 130.000], ["M7", 21.904, 170.000], ["M7", 30.544, 10.000],
  ["M7", 30.544, 50.000], ["M7", 30.544, 90.000], ["M7", 30.544, 130.000], ["M7", 30.544, 170.000],
  ["M7", 39.184, 10.000], ["M7", 39.184, 50.000], ["M7", 39.184, 90.000], ["M7", 39.184, 130.000],
  ["M7", 39.184, 170.000], ["M7", 47.824, 10.000], ["M7", 47.824, 50.000], ["M7", 47.824, 90.000],
  ["M7", 47.824, 130.000], ["M7", 47.824, 170.000], ["M7", 56.464, 10.000], ["M7", 56.464, 50.000],
  ["M7", 56.464, 90.000], ["M7", 56.464, 130.000], ["M7", 56.464, 170.000], ["M7", 65.104, 10.000],
  ["M7", 65.104, 50.000], ["M7", 65.104, 90.000], ["M7", 65.104, 130.000], ["M7", 65.104, 170.000],
  ["M7", 73.744, 10.000], ["M7", 73.744, 50.000], ["M7", 73.744, 90.000], ["M7", 73.744, 130.000],
  ["M7", 73.744, 170.000], ["M7", 82.384, 10.000], ["M7", 82.384, 50.000], ["M7", 82.384, 90.000],
  ["M7", 82.384, 130.000], ["M7", 82.384, 170.000], ["M7", 91.024, 10.000], ["M7", 91.024, 50.000],
  ["M7", 91.024, 90.000], ["M7", 91.024, 130.000], ["M7", 91.024, 170.000], ["M7", 99.664, 10.000],
  ["M7", 99.664, 50.000], ["M7", 99.664, 90.000], ["M7", 99.664, 130.000], ["M7", 99.664, 170.000],
  ["M7", 108.304, 10.000], ["M7", 108.304, 50.000], ["M7", 108.304, 90.000], ["M7", 108.304, 130.000],
  ["M7", 108.304, 170.000], ["M7", 116.944, 10.000], ["M7", 116.944, 50.000], ["M7", 116.944, 90.000],
  ["M7", 116.944, 130.000], ["M7", 116.944, 170.000], ["M7", 125.584, 10.000], ["M7", 125.584, 50.000],
  ["M7", 125.584, 90.000], ["M7", 125.584, 130.000], ["M7", 125.584, 170.000],
]
sources.VSS = [
  ["M7", 3.536, 30.000], ["M7", 3.536, 70.000], ["M7", 3.536, 110.000], ["M7", 3.536, 150.000],
  ["M7", 3.536, 190.000], ["M7", 12.176, 30.000], ["M7", 12.176, 70.000], ["M7", 12.176, 110.000],
  ["M7", 12.176, 150.000], ["M7", 12.176, 190.000], ["M7", 20.816, 30.000], ["M7", 20.816, 70.000],
  ["M7", 20.816, 110.000], ["M7", 20.816, 150.000], ["M7", 20.816, 190.000], ["M7", 29.456, 30.000],
  ["M7", 29.456, 70.000], ["M7", 29.456, 110.000], ["M7", 29.456, 150.000], ["M7", 29.456, 190.000],
  ["M7", 38.096, 30.000], ["M7", 38.096, 70.000], ["M7", 38.096, 110.000], ["M7", 38.096, 150.000],
  ["M7", 38.096, 190.000], ["M7", 46.736, 30.000], ["M7", 46.736, 70.000], ["M7", 46.736, 110.000],
  ["M7", 46.736, 150.000], ["M7", 46.736, 190.000], ["M7", 55.376, 30.000], ["M7", 55.376, 70.000],
  ["M7", 55.376, 110.000], ["M7", 55.376, 150.000], ["M7", 55.376, 190.000], ["M7", 64.016, 30.000],
  ["M7", 64.016, 70.000], ["M7", 64.016, 110.000], ["M7", 64.016, 150.000], ["M7", 64.016, 190.000],
  ["M7", 72.656, 30.000], ["M7", 72.656, 70.000], ["M7", 72.656, 110.000], ["M7", 72.656, 150.000],
  ["M7", 72.656, 190.000], ["M7", 81.296, 30.000], ["M7", 81.296, 70.000], ["M7", 81.296, 110.000],
  ["M7", 81.296, 150.000], ["M7", 81.296, 190.000], ["M7", 89.936, 30.000], ["M7", 89.936, 70.000],
  ["M7", 89.936, 110.000], ["M7", 89.936, 150.000], ["M7", 89.936, 190.000], ["M7", 98.576, 30.000],
  ["M7", 98.576, 70.000], ["M7", 98.576, 110.000], ["M7", 98.576, 150.000], ["M7", 98.576, 190.000],
  ["M7", 107.216, 30.000], ["M7", 107.216, 70.000], ["M7", 107.216, 110.000], ["M7", 107.216, 150.000],
  ["M7", 107.216, 190.000], ["M7", 115.856, 30.000], ["M7", 115.856, 70.000], ["M7", 115.856, 110.000],
  ["M7", 115.856, 150.000], ["M7", 115.856, 190.000], ["M7", 124.496, 30.000], ["M7", 124.496, 70.000],
  ["M7", 124.496, 110.000], ["M7", 124.496, 150.000], ["M7", 124.496, 190.000],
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
from = ["core_rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each sampled by the two-stage synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.abort_acknowledge", "u_cdc.abort_request", "u_cdc.busy_flag", "u_cdc.readout_acknowledge", "u_cdc.readout_request", "u_cdc.reset_acknowledge", "u_cdc.reset_request", "u_cdc.run_end_acknowledge", "u_cdc.run_end_request", "u_cdc.start_acknowledge", "u_cdc.start_request", "u_cdc.status_acknowledge", "u_cdc.status_request", "u_ring_rst_sync.stage2_q"]
reason = "request and acknowledge levels of the four-phase handshakes between ring_clk and core_clk, and the ring's synchronized reset, which releases a core reset while the ring is in reset"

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

[[rebuilt]]
committed = "views/ppe.lef"
built = "build/ppe/views/ppe.lef"

[[rebuilt]]
committed = "views/ppe_*.lib"
built = "build/ppe/views/ppe_*.lib"

[[rebuilt]]
committed = "views/ppe_*.sdc"
built = "build/ppe/views/ppe_*.sdc"

[[rebuilt]]
committed = "views/ppe_scan_order.txt"
built = "build/ppe/reports/scan_order.txt"
