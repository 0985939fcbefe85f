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


def test_macros_are_counted_by_master_and_an_unknown_one_is_named():
    netlist = nl.Netlist()
    for name, master in [("u_cap_mem.u_macro", "fakeram_256x64"), ("u_spec_mem.u_macro", "fakeram_256x128"),
                         ("u_work0_mem.u_macro", "fakeregfile_128x64"), ("u_work1_mem.u_macro", "fakeregfile_128x64"),
                         ("tap_1", "TAPCELL_ASAP7_75t_R"), ("u_buffer", "BUFx2_ASAP7_75t_L")]:
        netlist.instances[name] = (master, {})
    counts, unknown = power_ratios.count_macros(netlist)
    assert counts == {"fakeram_256x64": 1, "fakeram_256x128": 1, "fakeregfile_128x64": 2}
    assert unknown == []
    assert sum(power_ratios.MACRO_MW[master] * count for master, count in counts.items()) == 19.0
    netlist.instances["u_rom.u_macro"] = ("fakerom_64x32", {})
    assert power_ratios.count_macros(netlist)[1] == ["fakerom_64x32"]
