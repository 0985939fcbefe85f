import json
import subprocess
import sys
from pathlib import Path

import pytest

ECO2 = Path(__file__).resolve().parents[2] / "eco" / "eco2"

START = """VERSION 5.8 ;
DESIGN ppe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u_gate NAND2x1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - spare_r00c00_inv0 INVx2_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 5000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 1080 ) ( 10000 1080 ) + USE POWER ;
END SPECIALNETS
NETS 3 ;
    - clk ( PIN clk ) ( u_flop CLK ) + USE CLOCK
      + ROUTED M5 ( 0 5000 ) ( 1000 * ) ;
    - gate_out ( u_gate Y ) ( u_flop D ) + USE SIGNAL
      + ROUTED M2 ( 3000 1200 ) ( 1000 * ) ;
    - low ( spare_r00c00_tie L ) ( spare_r00c00_inv0 A ) + USE SIGNAL
      + ROUTED M2 ( 5000 1200 ) ( 5500 * ) ;
END NETS
END DESIGN
"""

# The revision moves the flop's D to the spare inverter, whose input leaves the tie.
PATCHED = START.replace("NETS 3 ;", "NETS 4 ;").replace(
    """    - gate_out ( u_gate Y ) ( u_flop D ) + USE SIGNAL
      + ROUTED M2 ( 3000 1200 ) ( 1000 * ) ;
    - low ( spare_r00c00_tie L ) ( spare_r00c00_inv0 A ) + USE SIGNAL
      + ROUTED M2 ( 5000 1200 ) ( 5500 * ) ;""",
    """    - gate_out ( u_gate Y ) ( spare_r00c00_inv0 A ) + USE SIGNAL ;
    - low ( spare_r00c00_tie L ) + USE SIGNAL ;
    - eco2_out ( spare_r00c00_inv0 Y ) ( u_flop D ) + USE SIGNAL ;""")

SCRATCH = PATCHED.replace(
    "    - gate_out ( u_gate Y ) ( spare_r00c00_inv0 A ) + USE SIGNAL ;",
    "    - gate_out ( u_gate Y ) ( spare_r00c00_inv0 A ) + USE SIGNAL\n      + ROUTED M3 ( 3000 1200 ) ( 5000 * ) ;").replace(
    "    - eco2_out ( spare_r00c00_inv0 Y ) ( u_flop D ) + USE SIGNAL ;",
    "    - eco2_out ( spare_r00c00_inv0 Y ) ( u_flop D ) + USE SIGNAL\n      + ROUTED M4 ( 5000 1300 ) ( 1000 * ) ;").replace(
    "    - clk ( PIN clk ) ( u_flop CLK ) + USE CLOCK\n      + ROUTED M5 ( 0 5000 ) ( 1000 * ) ;",
    "    - clk ( PIN clk ) ( u_flop CLK ) + USE CLOCK ;")

PLAN_NETS = ["eco2_out", "gate_out", "low"]


def write(tmp_path, name, text):
    path = tmp_path / name
    path.write_text(text)
    return path


def run(script, *args):
    return subprocess.run([sys.executable, str(ECO2 / script), *map(str, args)], capture_output=True, text=True)


@pytest.fixture
def plan(tmp_path):
    return write(tmp_path, "plan.json", json.dumps({"nets": PLAN_NETS}))


def spliced(tmp_path, plan, scratch=SCRATCH):
    out = tmp_path / "routed.def"
    result = run("splice.py", write(tmp_path, "patched.def", PATCHED), write(tmp_path, "scratch.def", scratch),
                 "--plan", plan, "--out", out)
    return result, out


# SPLICE
def test_splice_takes_the_plan_nets_wiring(tmp_path, plan):
    result, out = spliced(tmp_path, plan)
    assert result.returncode == 0, result.stdout + result.stderr
    text = out.read_text()
    assert "( 3000 1200 ) ( 5000 * )" in text and "( 5000 1300 ) ( 1000 * )" in text
    assert "+ ROUTED M5 ( 0 5000 ) ( 1000 * )" in text
    assert text.replace("\n      + ROUTED M3 ( 3000 1200 ) ( 5000 * ) ;", " ;").replace(
        "\n      + ROUTED M4 ( 5000 1300 ) ( 1000 * ) ;", " ;") == PATCHED


@pytest.mark.parametrize("scratch, message", [
    (SCRATCH.replace("    - clk ( PIN clk ) ( u_flop CLK ) + USE CLOCK ;",
                     "    - clk ( PIN clk ) ( u_flop CLK ) + USE CLOCK\n      + ROUTED M2 ( 0 5000 ) ( 1000 * ) ;"),
     "routed nets outside the plan"),
    (SCRATCH.replace("( spare_r00c00_inv0 Y ) ( u_flop D )", "( spare_r00c00_inv0 Y ) ( u_gate A )"), "other pins"),
    (SCRATCH.replace("\n      + ROUTED M4 ( 5000 1300 ) ( 1000 * ) ;", " ;"), "was not routed"),
    (SCRATCH.replace("END NETS", ""), "no NETS section"),
])
def test_splice_refuses_a_bad_scratch_session(tmp_path, plan, scratch, message):
    result, _ = spliced(tmp_path, plan, scratch)
    assert result.returncode != 0
    assert message in result.stdout + result.stderr


# LAYOUT CHECK
def test_check_passes_the_plan_nets_alone(tmp_path, plan):
    _, out = spliced(tmp_path, plan)
    result = run("check_layout.py", write(tmp_path, "start.def", START), out, "--plan", plan)
    assert result.returncode == 0, result.stdout
    assert "nets changed: 3 of 4 (1 new, 2 with other pins), plan 3, outside the plan 0" in result.stdout
    assert result.stdout.splitlines()[-1].startswith("PASS layout")


@pytest.mark.parametrize("old, new, message", [
    ("+ ROUTED M5 ( 0 5000 ) ( 1000 * )", "+ ROUTED M5 ( 0 5000 ) ( 1200 * )", "1 nets outside the plan changed"),
    ("u_gate NAND2x1_ASAP7_75t_L + PLACED ( 3000 1080 )", "u_gate NAND2x1_ASAP7_75t_L + PLACED ( 3054 1080 )",
     "entries of COMPONENTS differ"),
    ("u_gate NAND2x1_ASAP7_75t_L", "u_gate NAND2x2_ASAP7_75t_L", "entries of COMPONENTS differ"),
    ("+ LAYER M5 ( -12 -12 ) ( 12 12 )", "+ LAYER M5 ( -12 -12 ) ( 12 24 )", "entries of PINS differ"),
    ("SHAPE FOLLOWPIN ( 0 1080 ) ( 10000 1080 )", "SHAPE FOLLOWPIN ( 0 1080 ) ( 9000 1080 )", "entries of SPECIALNETS differ"),
    ("+ ROUTED M4 ( 5000 1300 ) ( 1000 * )", "+ ROUTED M5 ( 5000 1300 ) ( 1000 * )", "wires above M4"),
    ("ROW ROW_0 asap7sc7p5t 0 0 FS DO 100", "ROW ROW_0 asap7sc7p5t 0 0 FS DO 99", "rows or tracks differ"),
])
def test_check_fails_on_a_change_outside_the_plan(tmp_path, plan, old, new, message):
    _, out = spliced(tmp_path, plan)
    text = out.read_text()
    assert old in text
    result = run("check_layout.py", write(tmp_path, "start.def", START), write(tmp_path, "final.def", text.replace(old, new)),
                 "--plan", plan)
    assert result.returncode == 1, result.stdout
    assert message in result.stdout
    assert result.stdout.splitlines()[-1].startswith("FAIL layout")


def test_check_fails_on_an_unreadable_layout(tmp_path, plan):
    result = run("check_layout.py", write(tmp_path, "start.def", START), write(tmp_path, "final.def", "DESIGN ppe ;\n"),
                 "--plan", plan)
    assert result.returncode != 0
    assert "FAIL layout: no COMPONENTS section" in result.stdout + result.stderr
