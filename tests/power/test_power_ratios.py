import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent / "scripts"))

import netlist as nl  # noqa: E402
import power_ratios  # noqa: E402


def test_cells_that_serve_only_the_passthru_are_counted_with_it():
    members = power_ratios.passthru_cells(nl.read_verilog(HERE / "passthru.v"), "u_passthru.")
    assert members == {"u_passthru.data_q[0]$_DFF_P_", "u_passthru.data_q[1]$_DFF_P_", "input_0", "input_1",
                       "output_0", "output_1_buffer"}


def test_activity_reaches_every_pin_of_its_net(tmp_path):
    activity = tmp_path / "run.activity"
    activity.write_text("window 1000 5000\nclk -1 8 2000\npt_in_data 0 3 1000\nq_0 -1 2 500\n")
    saif = tmp_path / "run.saif"
    start, stop = power_ratios.write_saif(activity, nl.read_verilog(HERE / "passthru.v"), saif)
    text = saif.read_text()
    assert (start, stop) == (1000, 5000)
    assert "(DURATION 4000)" in text
    assert "(pt_in_data\\[0\\] (T0 3000) (T1 1000) (TX 0) (TC 3))" in text
    assert text.count("(CLK (T0 2000) (T1 2000) (TX 0) (TC 8))") == 3
    assert " (INSTANCE output_0 (NET\n  (A (T0 3500) (T1 500) (TX 0) (TC 2))" in text
