include = "signoff/ppe.limits.toml"
design = "build/ppe_eco1/src/design.json"

[files]
synth = "build/ppe_eco1/1_synth.v"
def = "build/ppe_eco1/6_final.def"
gds = "build/ppe_eco1/6_final.gds"

# The ECO starts from the routed 1.0 layout and keeps its ports, pins, outline, clock tree and
# the place of every cell that it keeps.
[frozen]
start = "build/ppe/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = """release 1.1 is a functional ECO on the routed 1.0 layout; the cells under except are
1.0 logic whose every load moved to the ECO's new logic, so the ECO removed them"""
# Written by scripts/eco_frozen.py from the ECO plan: the cells that the ECO removed.
except = [
  "_065972_", "_065973_", "_065974_", "_099068_", "_099069_", "_099070_",
  "_099092_", "_099095_", "_099096_", "_099097_", "_099101_", "_099102_",
  "_099106_", "_099107_", "_099108_", "_099182_", "_099183_", "_099185_",
  "_099186_", "_099187_", "_099188_", "_099189_", "_099190_", "_099191_",
  "_099192_", "_099193_", "_099195_", "_099196_", "_099197_", "_099198_",
  "_099199_", "_099200_", "_099201_", "_099202_", "_099203_", "_099204_",
  "_099205_", "_099206_", "_099207_", "_099208_", "_099209_", "_099210_",
  "_099211_", "_099212_", "_099213_", "_099214_", "_099217_", "_099218_",
  "_099219_", "_099220_", "_099221_", "_099222_", "_099223_", "_099224_",
  "_099225_", "_099226_", "_099227_", "_099228_", "_099229_", "_099230_",
  "_099231_", "_099232_", "_099233_", "_099234_", "_099235_", "_099236_",
  "_099237_", "_099238_", "_099239_", "_099240_", "_099241_", "_099242_",
  "_099243_", "_099244_", "_099245_", "_099246_", "_099247_", "_099248_",
  "_099249_", "_099250_", "_099251_", "_099252_", "_099253_", "_099254_",
  "_099255_", "_099256_", "_099257_", "_099258_", "_099259_", "_099260_",
  "_099261_", "_099262_", "_099263_", "_099264_", "_099265_", "_099266_",
  "_099267_", "_099268_", "_099269_", "_099270_", "_099271_", "_099272_",
  "_099273_", "_099274_", "_099275_", "_099276_", "_099277_", "_099278_",
  "_099279_", "_099280_", "_099281_", "_099282_", "_099283_", "_099284_",
  "_099285_", "_099286_", "_099287_", "_099288_", "_099289_", "_099290_",
  "_099291_", "_099292_", "_099293_", "_099294_", "_099295_", "_099296_",
  "_099297_", "_099298_", "_099299_", "_099300_", "_099301_", "_099302_",
  "_099303_", "_099304_", "_099305_", "_099306_", "_099307_", "_099308_",
  "_099309_", "_099310_", "_099311_", "_099312_", "_099313_", "_099314_",
  "_099315_", "_099316_", "_099317_", "_099318_", "_099319_", "_099320_",
  "_099321_", "_099322_", "_099323_", "_106691_", "rebuffer2029", "rebuffer2057",
  "rebuffer2058",
]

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
# sit where the drop was worst over the pitch: VDD 1.4 um and VSS 32.5 um above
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
  ["M7", 3.536, 32.500], ["M7", 3.536, 72.500], ["M7", 3.536, 112.500], ["M7", 3.536, 152.500],
  ["M7", 5.712, 32.500], ["M7", 5.712, 72.500], ["M7", 5.712, 112.500], ["M7", 5.712, 152.500],
  ["M7", 7.888, 32.500], ["M7", 7.888, 72.500], ["M7", 7.888, 112.500], ["M7", 7.888, 152.500],
  ["M7", 10.064, 32.500], ["M7", 10.064, 72.500], ["M7", 10.064, 112.500], ["M7", 10.064, 152.500],
  ["M7", 12.176, 32.500], ["M7", 12.176, 72.500], ["M7", 12.176, 112.500], ["M7", 12.176, 152.500],
  ["M7", 14.352, 32.500], ["M7", 14.352, 72.500], ["M7", 14.352, 112.500], ["M7", 14.352, 152.500],
  ["M7", 16.528, 32.500], ["M7", 16.528, 72.500], ["M7", 16.528, 112.500], ["M7", 16.528, 152.500],
  ["M7", 18.704, 32.500], ["M7", 18.704, 72.500], ["M7", 18.704, 112.500], ["M7", 18.704, 152.500],
  ["M7", 20.816, 32.500], ["M7", 20.816, 72.500], ["M7", 20.816, 112.500], ["M7", 20.816, 152.500],
  ["M7", 29.456, 32.500], ["M7", 29.456, 72.500], ["M7", 29.456, 112.500], ["M7", 29.456, 152.500],
  ["M7", 38.096, 32.500], ["M7", 38.096, 72.500], ["M7", 38.096, 112.500], ["M7", 38.096, 152.500],
  ["M7", 46.736, 32.500], ["M7", 46.736, 72.500], ["M7", 46.736, 112.500], ["M7", 46.736, 152.500],
  ["M7", 55.376, 32.500], ["M7", 55.376, 72.500], ["M7", 55.376, 112.500], ["M7", 55.376, 152.500],
  ["M7", 64.016, 32.500], ["M7", 64.016, 72.500], ["M7", 64.016, 112.500], ["M7", 64.016, 152.500],
  ["M7", 72.656, 32.500], ["M7", 72.656, 72.500], ["M7", 72.656, 112.500], ["M7", 72.656, 152.500],
  ["M7", 81.296, 32.500], ["M7", 81.296, 72.500], ["M7", 81.296, 112.500], ["M7", 81.296, 152.500],
  ["M7", 89.936, 32.500], ["M7", 89.936, 72.500], ["M7", 89.936, 112.500], ["M7", 89.936, 152.500],
  ["M7", 98.576, 32.500], ["M7", 98.576, 72.500], ["M7", 98.576, 112.500], ["M7", 98.576, 152.500],
  ["M7", 100.752, 32.500], ["M7", 100.752, 72.500], ["M7", 100.752, 112.500], ["M7", 100.752, 152.500],
  ["M7", 102.928, 32.500], ["M7", 102.928, 72.500], ["M7", 102.928, 112.500], ["M7", 102.928, 152.500],
  ["M7", 105.104, 32.500], ["M7", 105.104, 72.500], ["M7", 105.104, 112.500], ["M7", 105.104, 152.500],
  ["M7", 107.216, 32.500], ["M7", 107.216, 72.500], ["M7", 107.216, 112.500], ["M7", 107.216, 152.500],
  ["M7", 109.392, 32.500], ["M7", 109.392, 72.500], ["M7", 109.392, 112.500], ["M7", 109.392, 152.500],
  ["M7", 111.568, 32.500], ["M7", 111.568, 72.500], ["M7", 111.568, 112.500], ["M7", 111.568, 152.500],
  ["M7", 113.744, 32.500], ["M7", 113.744, 72.500], ["M7", 113.744, 112.500], ["M7", 113.744, 152.500],
  ["M7", 115.856, 32.500], ["M7", 115.856, 72.500], ["M7", 115.856, 112.500], ["M7", 115.856, 152.500],
  ["M7", 118.032, 32.500], ["M7", 118.032, 72.500], ["M7", 118.032, 112.500], ["M7", 118.032, 152.500],
  ["M7", 120.208, 32.500], ["M7", 120.208, 72.500], ["M7", 120.208, 112.500], ["M7", 120.208, 152.500],
  ["M7", 122.384, 32.500], ["M7", 122.384, 72.500], ["M7", 122.384, 112.500], ["M7", 122.384, 152.500],
  ["M7", 124.496, 32.500], ["M7", 124.496, 72.500], ["M7", 124.496, 112.500], ["M7", 124.496, 152.500],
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
committed = "views/1.1/ppe.lef"
built = "build/ppe_eco1/views/ppe.lef"

[[rebuilt]]
committed = "views/1.1/ppe_*.lib"
built = "build/ppe_eco1/views/ppe_*.lib"

[[rebuilt]]
committed = "views/1.1/ppe_*.sdc"
built = "build/ppe_eco1/views/ppe_*.sdc"

[[rebuilt]]
committed = "views/1.1/ppe_scan_order.txt"
built = "build/ppe_eco1/reports/scan_order.txt"

# GOALS OF THE ECO
# The comparison of the two netlists planned 188 new cells on about 505 nets before the first
# ECO run; the bounds are twice that.
[[goal]]
figure = "cells_added"
max = 376

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1010

[[goal]]
figure = "readout_cycles_saved"
value = "bench_readout_cycles_write - bench_readout_cycles_next"
min = 1
