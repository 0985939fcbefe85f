include = "signoff/ppe_s128.limits.toml"
design = "build/ppe_s128/src/design.json"

# The spare flops are registers that the back end adds after global placement, so the netlist compared
# with the final layout is the one written with them, before the chains are stitched.
[files]
synth = "build/ppe_s128/4_spares.v"
def = "build/ppe_s128/6_final.def"
gds = "build/ppe_s128/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/spares_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/spares_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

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
# sit where the drop was worst over the pitch: VDD 1.4 um and VSS 12.5 um above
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
  ["M7", 3.536, 12.500], ["M7", 3.536, 52.500], ["M7", 3.536, 92.500], ["M7", 3.536, 132.500],
  ["M7", 3.536, 172.500], ["M7", 5.712, 12.500], ["M7", 5.712, 52.500], ["M7", 5.712, 92.500],
  ["M7", 5.712, 132.500], ["M7", 5.712, 172.500], ["M7", 7.888, 12.500], ["M7", 7.888, 52.500],
  ["M7", 7.888, 92.500], ["M7", 7.888, 132.500], ["M7", 7.888, 172.500], ["M7", 10.064, 12.500],
  ["M7", 10.064, 52.500], ["M7", 10.064, 92.500], ["M7", 10.064, 132.500], ["M7", 10.064, 172.500],
  ["M7", 12.176, 12.500], ["M7", 12.176, 52.500], ["M7", 12.176, 92.500], ["M7", 12.176, 132.500],
  ["M7", 12.176, 172.500], ["M7", 14.352, 12.500], ["M7", 14.352, 52.500], ["M7", 14.352, 92.500],
  ["M7", 14.352, 132.500], ["M7", 14.352, 172.500], ["M7", 16.528, 12.500], ["M7", 16.528, 52.500],
  ["M7", 16.528, 92.500], ["M7", 16.528, 132.500], ["M7", 16.528, 172.500], ["M7", 18.704, 12.500],
  ["M7", 18.704, 52.500], ["M7", 18.704, 92.500], ["M7", 18.704, 132.500], ["M7", 18.704, 172.500],
  ["M7", 20.816, 12.500], ["M7", 20.816, 52.500], ["M7", 20.816, 92.500], ["M7", 20.816, 132.500],
  ["M7", 20.816, 172.500], ["M7", 29.456, 12.500], ["M7", 29.456, 52.500], ["M7", 29.456, 92.500],
  ["M7", 29.456, 132.500], ["M7", 29.456, 172.500], ["M7", 38.096, 12.500], ["M7", 38.096, 52.500],
  ["M7", 38.096, 92.500], ["M7", 38.096, 132.500], ["M7", 38.096, 172.500], ["M7", 46.736, 12.500],
  ["M7", 46.736, 52.500], ["M7", 46.736, 92.500], ["M7", 46.736, 132.500], ["M7", 46.736, 172.500],
  ["M7", 55.376, 12.500], ["M7", 55.376, 52.500], ["M7", 55.376, 92.500], ["M7", 55.376, 132.500],
  ["M7", 55.376, 172.500], ["M7", 64.016, 12.500], ["M7", 64.016, 52.500], ["M7", 64.016, 92.500],
  ["M7", 64.016, 132.500], ["M7", 64.016, 172.500], ["M7", 72.656, 12.500], ["M7", 72.656, 52.500],
  ["M7", 72.656, 92.500], ["M7", 72.656, 132.500], ["M7", 72.656, 172.500], ["M7", 81.296, 12.500],
  ["M7", 81.296, 52.500], ["M7", 81.296, 92.500], ["M7", 81.296, 132.500], ["M7", 81.296, 172.500],
  ["M7", 89.936, 12.500], ["M7", 89.936, 52.500], ["M7", 89.936, 92.500], ["M7", 89.936, 132.500],
  ["M7", 89.936, 172.500], ["M7", 98.576, 12.500], ["M7", 98.576, 52.500], ["M7", 98.576, 92.500],
  ["M7", 98.576, 132.500], ["M7", 98.576, 172.500], ["M7", 100.752, 12.500], ["M7", 100.752, 52.500],
  ["M7", 100.752, 92.500], ["M7", 100.752, 132.500], ["M7", 100.752, 172.500], ["M7", 102.928, 12.500],
  ["M7", 102.928, 52.500], ["M7", 102.928, 92.500], ["M7", 102.928, 132.500], ["M7", 102.928, 172.500],
  ["M7", 105.104, 12.500], ["M7", 105.104, 52.500], ["M7", 105.104, 92.500], ["M7", 105.104, 132.500],
  ["M7", 105.104, 172.500], ["M7", 107.216, 12.500], ["M7", 107.216, 52.500], ["M7", 107.216, 92.500],
  ["M7", 107.216, 132.500], ["M7", 107.216, 172.500], ["M7", 109.392, 12.500], ["M7", 109.392, 52.500],
  ["M7", 109.392, 92.500], ["M7", 109.392, 132.500], ["M7", 109.392, 172.500], ["M7", 111.568, 12.500],
  ["M7", 111.568, 52.500], ["M7", 111.568, 92.500], ["M7", 111.568, 132.500], ["M7", 111.568, 172.500],
  ["M7", 113.744, 12.500], ["M7", 113.744, 52.500], ["M7", 113.744, 92.500], ["M7", 113.744, 132.500],
  ["M7", 113.744, 172.500], ["M7", 115.856, 12.500], ["M7", 115.856, 52.500], ["M7", 115.856, 92.500],
  ["M7", 115.856, 132.500], ["M7", 115.856, 172.500], ["M7", 118.032, 12.500], ["M7", 118.032, 52.500],
  ["M7", 118.032, 92.500], ["M7", 118.032, 132.500], ["M7", 118.032, 172.500], ["M7", 120.208, 12.500],
  ["M7", 120.208, 52.500], ["M7", 120.208, 92.500], ["M7", 120.208, 132.500], ["M7", 120.208, 172.500],
  ["M7", 122.384, 12.500], ["M7", 122.384, 52.500], ["M7", 122.384, 92.500], ["M7", 122.384, 132.500],
  ["M7", 122.384, 172.500], ["M7", 124.496, 12.500], ["M7", 124.496, 52.500], ["M7", 124.496, 92.500],
  ["M7", 124.496, 132.500], ["M7", 124.496, 172.500],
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
committed = "views/s128/ppe.lef"
built = "build/ppe_s128/views/ppe.lef"

[[rebuilt]]
committed = "views/s128/ppe_*.lib"
built = "build/ppe_s128/views/ppe_*.lib"

[[rebuilt]]
committed = "views/s128/ppe_*.sdc"
built = "build/ppe_s128/views/ppe_*.sdc"

[[rebuilt]]
committed = "views/s128/ppe_scan_order.txt"
built = "build/ppe_s128/reports/scan_order.txt"

[[rebuilt]]
committed = "views/s128/ppe_spares.txt"
built = "build/ppe_s128/reports/spare_list.txt"

# OWN GOALS
# The outline's goal stands in the locked limits.
[[goal]]
figure = "bench_revision"
min = 3
max = 3

# The derivative has release 2.1's function, so its readout keeps the cycles that release 1.1 saved.
[[goal]]
figure = "readout_cycles_saved"
value = "bench_readout_cycles_write - bench_readout_cycles_next"
min = 1
