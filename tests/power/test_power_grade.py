import sys
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent / "scripts"))

import power_ratios  # noqa: E402

IDLE_LOG = "FIGURE idle_start_ns 932\nPOWER window from 933.0 ns\nFIGURE idle_end_ns 20042\nBENCH PASS\n"


def test_macro_power_comes_from_the_limits_file(tmp_path):
    limits = tmp_path / "limits.toml"
    limits.write_text('kind = "block"\n\n[power]\nmacro_mw.fakeram_256x64 = 4.4\nmacro_mw.fakeram_256x128 = 7.7\n')
    assert power_ratios.read_macro_power(limits) == {"fakeram_256x64": 4.4, "fakeram_256x128": 7.7}


@pytest.mark.parametrize("text", [
    'kind = "block"\n',
    "[power]\nidle_max = 0.15\n",
    '[power]\nmacro_mw.fakeram_256x64 = "4.4"\n',
    "[power]\nmacro_mw.fakeram_256x64 = 0\n",
    "[power]\nmacro_mw.fakeram_256x64 = \n",
])
def test_limits_without_macro_power_are_refused(tmp_path, text):
    limits = tmp_path / "limits.toml"
    limits.write_text(text)
    with pytest.raises(ValueError):
        power_ratios.read_macro_power(limits)


def test_idle_window_lies_inside_the_bench_figures():
    assert power_ratios.idle_window(IDLE_LOG) == (933, 20042)


@pytest.mark.parametrize("log", [
    IDLE_LOG.replace("FIGURE idle_end_ns 20042\n", ""),
    "FIGURE idle_start_ns 20042\nFIGURE idle_end_ns 932\n",
    "FIGURE idle_start_ns 932\nFIGURE idle_end_ns 933\n",
    "FIGURE idle_start_ns 932\nFIGURE idle_end_ns 2.0e4\n",
])
def test_bad_idle_figures_give_no_window(log):
    with pytest.raises(ValueError):
        power_ratios.idle_window(log)


def test_period_in_effect_is_measured_on_the_core_clock(tmp_path):
    activity = tmp_path / "run.activity"
    activity.write_text("window 1000 911000\nring_clk -1 182 455000\ncore_clk -1 2000 455000\n")
    assert power_ratios.clock_period(activity) == pytest.approx(0.910)


@pytest.mark.parametrize("lines", ["ring_clk -1 182 455000\n", "core_clk -1 1 455000\n", "core_clk 0 2000 455000\n"])
def test_period_without_core_clock_toggles_is_refused(tmp_path, lines):
    activity = tmp_path / "run.activity"
    activity.write_text("window 1000 911000\n" + lines)
    with pytest.raises(ValueError):
        power_ratios.clock_period(activity)
