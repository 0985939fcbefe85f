#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as nl  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
LIBRARY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
IDLE_MAX = 0.15
QUARTER_MAX = 0.38
CORNER = "TT"

# The specification's power of each macro, in mW, which stands for the macros in the block's total.
MACRO_MW = {"fakeram_256x64": 4.0, "fakeregfile_128x64": 4.0, "fakeram7_128x64": 4.0, "fakeram_256x128": 7.0}

# Each run records one window of the bench's test. The idle window lies inside the bench's own
# idle period, which is checked against the figures that the bench prints.
RUNS = {
    "workload": ["+test=workload", "+run=1"],
    "idle": ["+test=idle", "+from_ns=2000", "+to_ns=21000"],
    "quarter": ["+test=quarter", "+run=2"],
}
FIGURES = {"workload": "load", "idle": "idle", "quarter": "quarter"}
BUILD_OPTIONS = ["--cc", "--exe", "--build", "--timing", "--x-assign", "0", "--x-initial", "0",
                 "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                 "--top-module", "ppe_power_tb", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]


def run(command, log, **options):
    with open(log, "w") as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT, **options).returncode


def digest(paths, words=""):
    sha = hashlib.sha256(words.encode())
    for path in paths:
        sha.update(Path(path).read_bytes())
    return sha.hexdigest()


def cell_libraries(corner):
    files = []
    for vt in ("LVT", "SLVT"):
        files += [LIBRARY / f"asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
                  LIBRARY / f"asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
                  LIBRARY / f"asap7sc7p5t_AO_{vt}_{corner}_nldm_211120.lib.gz",
                  LIBRARY / f"asap7sc7p5t_OA_{vt}_{corner}_nldm_211120.lib.gz",
                  LIBRARY / f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"]
    return [str(path) for path in files]


# PASS-THROUGH
# The pass-through is every cell under its instance name and every cell whose loads all belong to
# it, such as the port buffers and the output inverters that same polarity adds.
def passthru_cells(netlist, prefix):
    directions = nl.read_pin_directions()
    _, loads = nl.drivers_and_loads(netlist, directions)
    members = {name for name in netlist.instances if name.startswith(prefix)}
    outputs = {}
    for name, (master, pins) in netlist.instances.items():
        outputs[name] = [net for pin, net in pins.items() if directions.get(master, {}).get(pin) == "output"]
    changed = True
    while changed:
        changed = False
        for name, nets in outputs.items():
            if name in members or not nets:
                continue
            sinks = []
            for net in nets:
                sinks += [load for load, _ in loads.get(net, [])]
                sinks += [f"port {port}" for port in netlist.port_nets.get(net, [])]
            if sinks and all(sink in members or sink.startswith("port pt_out") for sink in sinks):
                members.add(name)
                changed = True
    return members


# MACROS
def count_macros(netlist, table=MACRO_MW):
    counts = {}
    unknown = set()
    for master, _ in netlist.instances.values():
        if master in table:
            counts[master] = counts.get(master, 0) + 1
        elif "_ASAP7_75t_" not in master and not nl.PHYSICAL.match(master):
            unknown.add(master)
    return counts, sorted(unknown)


def read_macro_power(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    table = limits.get("power", {}).get("macro_mw")
    if not isinstance(table, dict) or not table:
        raise ValueError(f"no [power] macro_mw.NAME entries in {path}")
    for master, value in table.items():
        if isinstance(value, bool) or not isinstance(value, (int, float)) or value <= 0:
            raise ValueError(f"macro_mw.{master} in {path} is not a power in mW")
    return {master: float(value) for master, value in table.items()}


# BENCH FIGURES
def bench_window(log, figure):
    bounds = [re.search(rf"^FIGURE {figure}_{end}_ns (\d+)", log, re.M) for end in ("start", "end")]
    return [int(match.group(1)) for match in bounds] if all(bounds) else None


# The figures are whole nanoseconds cut from the bench's time, so the window opens a nanosecond after
# the printed start to stay inside the idle period.
def idle_window(log):
    window = bench_window(log, "idle")
    if window is None:
        raise ValueError("no FIGURE idle_start_ns and idle_end_ns in the idle run")
    start, end = window
    if end <= start + 1:
        raise ValueError(f"idle period {start} to {end} ns is empty")
    return start + 1, end


# The bench's clock toggles on a 1 ps time step, so the period in effect can differ from the one asked.
def clock_period(activity, clock="core_clk"):
    lines = Path(activity).read_text().splitlines()
    start, stop = map(int, lines[0].split()[1:])
    for line in lines[1:]:
        name, bit, toggles, _ = line.split()
        if name == clock and bit == "-1":
            if int(toggles) < 2:
                raise ValueError(f"{clock} toggles {toggles} times in {activity}")
            return 2 * (stop - start) / int(toggles) / 1e3
    raise ValueError(f"no {clock} in {activity}")


# ACTIVITY
# The simulation counts toggles and high time for every bit of every net. Each count goes to all pins
# on its net, in a SAIF file of the netlist's hierarchy.
def saif_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def write_saif(activity, netlist, path):
    lines = Path(activity).read_text().splitlines()
    start, stop = map(int, lines[0].split()[1:])
    duration = stop - start
    counts = {}
    for line in lines[1:]:
        name, bit, toggles, high = line.split()
        counts[name if bit == "-1" else f"{name}[{bit}]"] = (int(toggles), int(high))

    pins = {}
    for instance, (_, connections) in netlist.instances.items():
        for pin, net in connections.items():
            if net in counts:
                pins.setdefault(instance, []).append((pin, counts[net]))

    def entry(name, toggles, high):
        return f"({saif_name(name)} (T0 {duration - high}) (T1 {high}) (TX 0) (TC {toggles}))"

    output = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )", "(TIMESCALE 1ps)",
              f"(DURATION {duration})", "(INSTANCE dut", " (NET"]
    output += ["  " + entry(port, *counts[port]) for port in netlist.ports if port in counts]
    output.append(" )")
    for instance, entries in pins.items():
        output.append(f" (INSTANCE {instance} (NET")
        output += ["  " + entry(pin, *count) for pin, count in entries]
        output.append(" ))")
    output += [")", ")", ""]
    Path(path).write_text("\n".join(output))
    return start, stop


def main():
    build = os.environ.get("BUILD", "build/ppe")
    parser = argparse.ArgumentParser(description="Standard-cell power without the pass-through in three bench runs.")
    parser.add_argument("--def", dest="layout", default=f"{build}/4_place.def", help="placed or routed DEF")
    parser.add_argument("--spef", default="", help="extracted parasitics; wires are estimated without")
    parser.add_argument("--sdc", default=os.environ.get("SDC", "constraints/func.sdc"))
    parser.add_argument("--bench", default="tb/ppe_tb.sv")
    parser.add_argument("--work", default=f"{build}/power")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--idle-max", type=float, default=IDLE_MAX)
    parser.add_argument("--quarter-max", type=float, default=QUARTER_MAX)
    parser.add_argument("--passthru", default="u_passthru.")
    parser.add_argument("--plant", help="sed script applied to the simulated copy of the netlist")
    parser.add_argument("--json", default=f"{build}/reports/power.json", help="figures for other tools")
    parser.add_argument("--period-ns", type=float, help="core clock period of the bench runs, 1.0 ns without")
    parser.add_argument("--idle-from-figures", action="store_true",
                        help="idle window from the bench's idle figures instead of 2000 to 21000 ns")
    parser.add_argument("--limits", help="limits file whose [power] macro_mw replaces the specification's macro power")
    options = parser.parse_args()

    if options.plant and options.work == f"{build}/power":
        options.work += "-" + Path(options.plant).stem
    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    layout = Path(options.layout).resolve()
    begin = time.time()
    if not layout.exists():
        print(f"FAIL power: {layout} not found")
        return 1
    macro_table = MACRO_MW
    macro_source = "the specification's figures"
    if options.limits:
        try:
            macro_table = read_macro_power(options.limits)
        except (OSError, ValueError) as error:
            print(f"FAIL power: macro power not read, {error}")
            return 1
        macro_source = f"the figures of {options.limits}"
    runs = {name: list(arguments) for name, arguments in RUNS.items()}
    if options.period_ns:
        for arguments in runs.values():
            arguments.append(f"+period_ns={options.period_ns:g}")

    # NETLIST AND CELL MODELS
    netlist_file = work / "netlist.v"
    stamp = work / "netlist.sha"
    key = digest([layout, ROOT / "scripts/placed_verilog.tcl"])
    if not netlist_file.exists() or not stamp.exists() or stamp.read_text() != key:
        environment = {**os.environ, "POWER_DEF": str(layout), "POWER_NETLIST": str(netlist_file)}
        if run(["openroad", "-exit", "-no_splash", "scripts/placed_verilog.tcl"], work / "netlist.log",
               env=environment) != 0:
            print(f"FAIL power: netlist not written, see {work}/netlist.log")
            return 1
        stamp.write_text(key)
    simulated_netlist = netlist_file
    if options.plant:
        simulated_netlist = work / "netlist.planted.v"
        with open(simulated_netlist, "w") as output:
            subprocess.run(["sed", "-f", options.plant, str(netlist_file)], stdout=output, check=True, cwd=ROOT)
        print(f"power: {options.plant} planted in the simulated netlist")
    cells = work / "cells.v"
    if run([sys.executable, "scripts/liberty_cells.py", *cell_libraries(CORNER), "--only", str(netlist_file),
            "-o", str(cells)], work / "cells.log") != 0:
        print(f"FAIL power: cell models, see {work}/cells.log")
        return 1

    # SIMULATION BUILD
    # The build takes minutes, so the binary is kept until one of its sources changes.
    sources = [ROOT / "tests/power/ppe_power.vlt", cells, *sorted(ROOT.glob("tb/macros/*.v")), simulated_netlist,
               ROOT / options.bench, ROOT / "tests/power/ppe_power_tb.sv", ROOT / "tests/power/ppe_power_main.cpp"]
    binary = work / "obj" / "sim"
    stamp = work / "obj.sha"
    key = digest(sources, " ".join(BUILD_OPTIONS))
    if not binary.exists() or not stamp.exists() or stamp.read_text() != key:
        print(f"power: building the netlist simulation in {work}/obj", flush=True)
        started = time.time()
        command = ["verilator", *BUILD_OPTIONS, "-j", str(options.jobs), "-Mdir", str(work / "obj"), "-o", "sim",
                   *map(str, sources)]
        if run(command, work / "build.log") != 0:
            print(f"FAIL power: simulation build, see {work}/build.log")
            return 1
        stamp.write_text(key)
        print(f"power: simulation built in {time.time() - started:.0f} s", flush=True)

    # ACTIVITY
    def simulate(name, arguments=None, log_name=None, activity=None):
        log = work / f"{log_name or name}.sim.log"
        activity = activity or work / f"{name}.activity"
        if activity != os.devnull:
            activity.unlink(missing_ok=True)
        run([str(binary), *(arguments or runs[name]), f"+activity={activity}"], log)
        return log.read_text()

    # A first idle run without a window gives the bench's idle figures for the second.
    probe = None

    def simulate_idle(name):
        nonlocal probe
        arguments = [argument for argument in runs[name] if not argument.startswith(("+from_ns=", "+to_ns="))]
        probe = simulate(name, arguments, "idle-figures", os.devnull)
        start, end = idle_window(probe)
        runs[name] = [*arguments, f"+from_ns={start}", f"+to_ns={end}"]
        print(f"power idle: window {start} to {end} ns from the bench's idle figures", flush=True)
        return simulate(name)

    with ThreadPoolExecutor(max_workers=len(RUNS)) as pool:
        jobs = {name: pool.submit(simulate_idle if name == "idle" and options.idle_from_figures else simulate, name)
                for name in RUNS}
    try:
        logs = {name: job.result() for name, job in jobs.items()}
    except ValueError as error:
        print(f"FAIL power idle: {error}, see {work}/idle-figures.sim.log")
        return 1
    simulated = time.time()
    netlist = nl.read_def(layout)
    failed = False
    windows = {}
    for name, log in logs.items():
        if "BENCH PASS" not in log:
            print(f"FAIL power {name}: the bench did not pass, see {work}/{name}.sim.log")
            failed = True
        if not (work / f"{name}.activity").exists():
            print(f"FAIL power {name}: no activity recorded, see {work}/{name}.sim.log")
            return 1
        start, stop = write_saif(work / f"{name}.activity", netlist, work / f"{name}.saif")
        windows[name] = (start, stop)
        asked = [float(argument.split("=")[1]) for argument in runs[name]
                 if argument.startswith(("+from_ns=", "+to_ns="))]
        if asked and [start, stop] != [round(1e3 * value) for value in asked]:
            print(f"FAIL power {name}: window {start / 1e3:.1f} to {stop / 1e3:.1f} ns recorded, "
                  f"{asked[0]:g} to {asked[1]:g} ns asked")
            failed = True
        if name == "idle" and probe is not None and bench_window(probe, "idle") != bench_window(log, "idle"):
            print(f"FAIL power idle: the idle figures of the two idle runs differ, see {work}/idle-figures.sim.log")
            failed = True
        bounds = [re.search(rf"^FIGURE idle_{end}_ns (\d+)", log, re.M) for end in ("start", "end")]
        if name == "idle" and (not all(bounds) or start < int(bounds[0].group(1)) * 1000
                               or stop > int(bounds[1].group(1)) * 1000):
            print(f"FAIL power {name}: window {start / 1e6:.1f} to {stop / 1e6:.1f} us is not inside the idle period")
            failed = True

    if options.period_ns:
        try:
            periods = {name: clock_period(work / f"{name}.activity") for name in RUNS}
        except ValueError as error:
            print(f"FAIL power: core clock period not measured, {error}")
            return 1
        effect = periods["workload"]
        print(f"power: core clock asked at {options.period_ns:g} ns, {effect:.3f} ns in effect in the bench")
        for name, period in periods.items():
            if abs(period - options.period_ns) > 0.0015:
                print(f"FAIL power {name}: core clock at {period:.4f} ns, {options.period_ns:g} ns asked")
                failed = True

    # POWER
    def analyse(name):
        environment = {**os.environ, "POWER_DEF": str(layout), "POWER_SPEF": options.spef, "SDC": options.sdc,
                       "POWER_SAIF": str(work / f"{name}.saif"), "POWER_SCOPE": "dut",
                       "POWER_CELLS": str(work / f"{name}.cells")}
        return run(["openroad", "-exit", "-no_splash", "-threads", str(max(1, options.jobs // len(RUNS))),
                    "scripts/power.tcl"], work / f"{name}.power.log", env=environment)

    with ThreadPoolExecutor(max_workers=len(RUNS)) as pool:
        statuses = dict(zip(RUNS, pool.map(analyse, RUNS)))
    for name, status in statuses.items():
        if status != 0:
            print(f"FAIL power {name}: analysis, see {work}/{name}.power.log")
            return 1

    passthru = passthru_cells(netlist, options.passthru)
    named = sum(name.startswith(options.passthru) for name in passthru)
    macro_counts, unknown = count_macros(netlist, macro_table)
    if unknown:
        print(f"FAIL power: no power figure for the macros {', '.join(unknown)}")
        failed = True
    macro_mw = sum(macro_table[master] * count for master, count in macro_counts.items())
    parasitics = str(Path(options.spef).resolve()) if options.spef else "estimated from placement"

    totals = {}
    figures = {}
    for name in RUNS:
        engine = through = macros = 0.0
        for line in (work / f"{name}.cells").read_text().splitlines():
            words = line.split()
            cell, total = nl.unescape(words[0]), float(words[-1])
            master = netlist.instances.get(cell, ("",))[0]
            if nl.PHYSICAL.match(master):
                continue
            if "_ASAP7_75t_" not in master:
                macros += total
            elif cell in passthru:
                through += total
            else:
                engine += total
        totals[name] = engine
        start, stop = windows[name]
        annotation = re.search(r"^saif\s+(\d+)", (work / f"{name}.power.log").read_text(), re.M)
        figures_window = bench_window(logs[name], FIGURES[name])
        block = 1e3 * (engine + through) + macro_mw
        figures[name] = {
            "window_ns": [start / 1e3, stop / 1e3],
            "bench_window_ns": figures_window,
            "standard_cells_mw": round(1e3 * engine, 4),
            "passthru_mw": round(1e3 * through, 4),
            "macros_analysed_mw": round(1e3 * macros, 4),
            "macros_mw": macro_mw,
            "block_mw": round(block, 4),
            "annotated_pins": int(annotation.group(1)) if annotation else None,
        }
        bench_text = (f"bench {FIGURES[name]}_start_ns {figures_window[0]} to {FIGURES[name]}_end_ns "
                      f"{figures_window[1]}" if figures_window
                      else f"no FIGURE {FIGURES[name]}_start_ns and _end_ns in the bench log")
        print(f"power {name}: {1e3 * engine:.3f} mW, window {start / 1e6:.1f} to {stop / 1e6:.1f} us, {bench_text} "
              f"(pass-through {1e3 * through:.3f} mW, macros {1e3 * macros:.3f} mW in the analysis, "
              f"{annotation.group(1) if annotation else 'no'} pins annotated)")
        print(f"power {name} block: {block:.3f} mW = standard cells {1e3 * engine:.3f} + pass-through "
              f"{1e3 * through:.3f} + macros {macro_mw:.1f} at {macro_source}")
    print(f"  pass-through: {len(passthru)} cells, {named} under {options.passthru}* and "
          f"{len(passthru) - named} that serve it alone")
    print("  macros: " + ", ".join(f"{count} x {master} at {macro_table[master]:g} mW"
                                   for master, count in sorted(macro_counts.items())) + f", {macro_mw:g} mW")

    # RATIOS
    ratios = {}
    for name, limit in (("idle", options.idle_max), ("quarter", options.quarter_max)):
        ratio = totals[name] / totals["workload"]
        ratios[f"{name}_over_workload"] = {"ratio": round(ratio, 5), "max": limit}
        verdict = "PASS" if ratio <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} power {name}/workload: {100 * ratio:.1f}%, at most {100 * limit:.0f}% allowed")
    print(f"power: {CORNER} corner, {'extracted wires from ' + options.spef if options.spef else 'estimated wires'}, "
          f"constraints {options.sdc}, simulation {simulated - begin:.0f} s, total {time.time() - begin:.0f} s")

    # RECORD
    record = {
        "corner": CORNER,
        "parasitics": parasitics,
        "layout": str(layout),
        "constraints": options.sdc,
        "macro_mw_each": macro_table,
        "macro_count": macro_counts,
        "passthru_cells": len(passthru),
        "runs": figures,
        "ratios": ratios,
        "verdict": "FAIL" if failed else "PASS",
    }
    if options.limits:
        record["macro_mw_from"] = options.limits
    if options.period_ns:
        record["period_ns"] = {"asked": options.period_ns, "in_effect": round(effect, 4)}
    if options.idle_from_figures:
        record["idle_window"] = "bench figures"
    Path(options.json).parent.mkdir(parents=True, exist_ok=True)
    Path(options.json).write_text(json.dumps(record, indent=2) + "\n")
    print(f"power: figures in {options.json}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
