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
# chip's M8 straps, 40 um apart for each net, with our M7 supply straps. The rows
# sit where the drop was worst over the pitch: VDD 1.4 um and VSS 5.0 um above
# the south edge, plus multiples of 40 um.
sources.VDD = [
  ["M7", 4.624, 41.400], ["M7", 4.624, 81.400], ["M7", 4.624, 121.400], ["M7", 4.624, 161.400],
  ["M7", 6.800, 41.400], ["M7", 6.800, 81.400], ["M7", 6.800, 121.400], ["M7", 6.800, 161.400],
  ["M7", 8.976, 41.400], ["M7", 8.976, 81.400], ["M7", 8.976, 121.400], ["M7", 8.976, 161.400],
  ["M7", 11.152, 41.400], ["M7", 11.152, 81.400], ["M7", 11.152, 121.400], ["M7", 11.152, 161.400],
  ["M7", 13.264, 41.400], ["M7", 13.264, 81.400], ["M7", 13.264, 121.400], ["M7", 13.264, 161.400],
  ["M7", 15.440, 41.400], ["M7", 15.440, 81.400], ["M7", 15.440, 121.400], ["M7", 15.440, 161.400],
  ["M7", 17.616, 41.400], ["M7", 17.616, 81.400], ["M7", 17.616, 121.400], ["M7", 17.616, 161.400],
  ["M7", 19.792, 41.400], ["M7", 19.792, 81.400], ["M7", 19.792, 121.400], ["M7", 19.792, 161.400],
  ["M7", 21.904, 41.400], ["M7", 21.904, 81.400], ["M7", 21.904, 121.400], ["M7", 21.904, 161.400],
  ["M7", 30.544, 41.400], ["M7", 30.544, 81.400], ["M7", 30.544, 121.400], ["M7", 30.544, 161.400],
  ["M7", 39.184, 41.400], ["M7", 39.184, 81.400], ["M7", 39.184, 121.400], ["M7", 39.184, 161.400],
  ["M7", 47.824, 41.400], ["M7", 47.824, 81.400], ["M7", 47.824, 121.400], ["M7", 47.824, 161.400],
  ["M7", 56.464, 41.400], ["M7", 56.464, 81.400], ["M7", 56.464, 121.400], ["M7", 56.464, 161.400],
  ["M7", 65.104, 41.400], ["M7", 65.104, 81.400], ["M7", 65.104, 121.400], ["M7", 65.104, 161.400],
  ["M7", 73.744, 41.400], ["M7", 73.744, 81.400], ["M7", 73.744, 121.400], ["M7", 73.744, 161.400],
  ["M7", 82.384, 41.400], ["M7", 82.384, 81.400], ["M7", 82.384, 121.400], ["M7", 82.384, 161.400],
  ["M7", 91.024, 41.400], ["M7", 91.024, 81.400], ["M7", 91.024, 121.400], ["M7", 91.024, 161.400],
  ["M7", 99.664, 41.400], ["M7", 99.664, 81.400], ["M7", 99.664, 121.400], ["M7", 99.664, 161.400],
  ["M7", 101.840, 41.400], ["M7", 101.840, 81.400], ["M7", 101.840, 121.400], ["M7", 101.840, 161.400],
  ["M7", 104.016, 41.400], ["M7", 104.016, 81.400], ["M7", 104.016, 121.400], ["M7", 104.016, 161.400],
  ["M7", 106.192, 41.400], ["M7", 106.192, 81.400], ["M7", 106.192, 121.400], ["M7", 106.192, 161.400],
  ["M7", 108.304, 41.400], ["M7", 108.304, 81.400], ["M7", 108.304, 121.400], ["M7", 108.304, 161.400],
  ["M7", 110.480, 41.400], ["M7", 110.480, 81.400], ["M7", 110.480, 121.400], ["M7", 110.480, 161.400],
  ["M7", 112.656, 41.400], ["M7", 112.656, 81.400], ["M7", 112.656, 121.400], ["M7", 112.656, 161.400],
  ["M7", 114.832, 41.400], ["M7", 114.832, 81.400], ["M7", 114.832, 121.400], ["M7", 114.832, 161.400],
  ["M7", 116.944, 41.400], ["M7", 116.944, 81.400], ["M7", 116.944, 121.400], ["M7", 116.944, 161.400],
  ["M7", 119.120, 41.400], ["M7", 119.120, 81.400], ["M7", 119.120, 121.400], ["M7", 119.120, 161.400],
  ["M7", 121.296, 41.400], ["M7", 121.296, 81.400], ["M7", 121.296, 121.400], ["M7", 121.296, 161.400],
  ["M7", 123.472, 41.400], ["M7", 123.472, 81.400], ["M7", 123.472, 121.400], ["M7", 123.472, 161.400],
  ["M7", 125.584, 41.400], ["M7", 125.584, 81.400], ["M7", 125.584, 121.400], ["M7", 125.584, 161.400],
]
sources.VSS = [
  ["M7", 3.536, 5.000], ["M7", 3.536, 45.000], ["M7", 3.536, 85.000], ["M7", 3.536, 125.000],
  ["M7", 3.536, 165.000], ["M7", 5.712, 5.000], ["M7", 5.712, 45.000], ["M7", 5.712, 85.000],
  ["M7", 5.712, 125.000], ["M7", 5.712, 165.000], ["M7", 7.888, 5.000], ["M7", 7.888, 45.000],
  ["M7", 7.888, 85.000], ["M7", 7.888, 125.000], ["M7", 7.888, 165.000], ["M7", 10.064, 5.000],
  ["M7", 10.064, 45.000], ["M7", 10.064, 85.000], ["M7", 10.064, 125.000], ["M7", 10.064, 165.000],
  ["M7", 12.176, 5.000], ["M7", 12.176, 45.000], ["M7", 12.176, 85.000], ["M7", 12.176, 125.000],
  ["M7", 12.176, 165.000], ["M7", 14.352, 5.000], ["M7", 14.352, 45.000], ["M7", 14.352, 85.000],
  ["M7", 14.352, 125.000], ["M7", 14.352, 165.000], ["M7", 16.528, 5.000], ["M7", 16.528, 45.000],
  ["M7", 16.528, 85.000], ["M7", 16.528, 125.000], ["M7", 16.528, 165.000], ["M7", 18.704, 5.000],
  ["M7", 18.704, 45.000], ["M7", 18.704, 85.000], ["M7", 18.704, 125.000], ["M7", 18.704, 165.000],
  ["M7", 20.816, 5.000], ["M7", 20.816, 45.000], ["M7", 20.816, 85.000], ["M7", 20.816, 125.000],
  ["M7", 20.816, 165.000], ["M7", 29.456, 5.000], ["M7", 29.456, 45.000], ["M7", 29.456, 85.000],
  ["M7", 29.456, 125.000], ["M7", 29.456, 165.000], ["M7", 38.096, 5.000], ["M7", 38.096, 45.000],
  ["M7", 38.096, 85.000], ["M7", 38.096, 125.000], ["M7", 38.096, 165.000], ["M7", 46.736, 5.000],
  ["M7", 46.736, 45.000], ["M7", 46.736, 85.000], ["M7", 46.736, 125.000], ["M7", 46.736, 165.000],
  ["M7", 55.376, 5.000], ["M7", 55.376, 45.000], ["M7", 55.376, 85.000], ["M7", 55.376, 125.000],
  ["M7", 55.376, 165.000], ["M7", 64.016, 5.000], ["M7", 64.016, 45.000], ["M7", 64.016, 85.000],
  ["M7", 64.016, 125.000], ["M7", 64.016, 165.000], ["M7", 72.656, 5.000], ["M7", 72.656, 45.000],
  ["M7", 72.656, 85.000], ["M7", 72.656, 125.000], ["M7", 72.656, 165.000], ["M7", 81.296, 5.000],
  ["M7", 81.296, 45.000], ["M7", 81.296, 85.000], ["M7", 81.296, 125.000], ["M7", 81.296, 165.000],
  ["M7", 89.936, 5.000], ["M7", 89.936, 45.000], ["M7", 89.936, 85.000], ["M7", 89.936, 125.000],
  ["M7", 89.936, 165.000], ["M7", 98.576, 5.000], ["M7", 98.576, 45.000], ["M7", 98.576, 85.000],
  ["M7", 98.576, 125.000], ["M7", 98.576, 165.000], ["M7", 100.752, 5.000], ["M7", 100.752, 45.000],
  ["M7", 100.752, 85.000], ["M7", 100.752, 125.000], ["M7", 100.752, 165.000], ["M7", 102.928, 5.000],
  ["M7", 102.928, 45.000], ["M7", 102.928, 85.000], ["M7", 102.928, 125.000], ["M7", 102.928, 165.000],
  ["M7", 105.104, 5.000], ["M7", 105.104, 45.000], ["M7", 105.104, 85.000], ["M7", 105.104, 125.000],
  ["M7", 105.104, 165.000], ["M7", 107.216, 5.000], ["M7", 107.216, 45.000], ["M7", 107.216, 85.000],
  ["M7", 107.216, 125.000], ["M7", 107.216, 165.000], ["M7", 109.392, 5.000], ["M7", 109.392, 45.000],
  ["M7", 109.392, 85.000], ["M7", 109.392, 125.000], ["M7", 109.392, 165.000], ["M7", 111.568, 5.000],
  ["M7", 111.568, 45.000], ["M7", 111.568, 85.000], ["M7", 111.568, 125.000], ["M7", 111.568, 165.000],
  ["M7", 113.744, 5.000], ["M7", 113.744, 45.000], ["M7", 113.744, 85.000], ["M7", 113.744, 125.000],
  ["M7", 113.744, 165.000], ["M7", 115.856, 5.000], ["M7", 115.856, 45.000], ["M7", 115.856, 85.000],
  ["M7", 115.856, 125.000], ["M7", 115.856, 165.000], ["M7", 118.032, 5.000], ["M7", 118.032, 45.000],
  ["M7", 118.032, 85.000], ["M7", 118.032, 125.000], ["M7", 118.032, 165.000], ["M7", 120.208, 5.000],
  ["M7", 120.208, 45.000], ["M7", 120.208, 85.000], ["M7", 120.208, 125.000], ["M7", 120.208, 165.000],
  ["M7", 122.384, 5.000], ["M7", 122.384, 45.000], ["M7", 122.384, 85.000], ["M7", 122.384, 125.000],
  ["M7", 122.384, 165.000], ["M7", 124.496, 5.000], ["M7", 124.496, 45.000], ["M7", 124.496, 85.000],
  ["M7", 124.496, 125.000], ["M7", 124.496, 165.000],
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
