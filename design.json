{
  "top": "ppe",
  "files": [
    "rtl/ppe_pkg.sv",
    "rtl/ppe_sine_rom.sv",
    "rtl/ppe_twiddle_rom.sv",
    "rtl/ppe_prefix_adder.sv",
    "rtl/ppe_phase_gen.sv",
    "rtl/ppe_sine_table.sv",
    "rtl/ppe_rotator.sv",
    "rtl/ppe_twiddle.sv",
    "rtl/ppe_butterfly.sv",
    "rtl/ppe_correlator.sv",
    "rtl/ppe_clock_gate.sv",
    "rtl/ppe_sync.sv",
    "rtl/ppe_reset_sync.sv",
    "rtl/ppe_sram_cap.sv",
    "rtl/ppe_sram_spec.sv",
    "rtl/ppe_sram_acc.sv",
    "rtl/ppe_regfile_128x64.sv",
    "rtl/ppe_passthru.sv",
    "rtl/ppe_ring_node.sv",
    "rtl/ppe_cdc.sv",
    "rtl/ppe_capture.sv",
    "rtl/ppe_loader.sv",
    "rtl/ppe_fft_lane.sv",
    "rtl/ppe_accumulator.sv",
    "rtl/ppe_sequencer.sv",
    "rtl/ppe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ppe_tb",
    "files": ["tb/ppe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=quarter",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=pt_reset",
      "+test=abort",
      "+test=limits",
      "+test=fullscale",
      "+test=races",
      "+test=pt_first",
      "+test=abort_cap"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ppe_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeram7_128x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "step_cycles_over_bound", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
