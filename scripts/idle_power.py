#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"

SHARE_LIMIT_PCT = 15.0
ANNOTATION_MIN_PCT = 95.0

SRAM_NAME = "sky130_sram_1kbyte_1rw1r_32x256_8"
CORNER = "tt_025C_1v80"
VCD_SCOPE = "idle_power_harness/bench/dut"

# bench run, FIGURE at the window's start, FIGURE at its end
RUNS = [
    ("workload", "load_start_ns", "load_end_ns"),
    ("idle", "idle_start_ns", "idle_end_ns"),
]


class CheckError(Exception):
    pass


def say(message):
    print(f"idle_power: {message}", flush=True)


def run_step(name, command, log, timeout, env=None):
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, cwd=ROOT, env=env, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{name} timed out after {timeout} s (log {log})")
        except OSError as error:
            raise CheckError(f"{name} could not start: {error}")
    seconds = time.monotonic() - start
    if result.returncode != 0:
        raise CheckError(f"{name} exited with status {result.returncode} (log {log})")
    say(f"{name} took {seconds:.0f} s")
    return seconds


def require_file(path, what):
    if not Path(path).is_file():
        raise CheckError(f"missing {what}: {path}")


# NETLIST AND MODELS
def write_netlist(odb, netlist, log, edit=None):
    env = dict(os.environ, FINAL_ODB=str(odb), NETLIST=str(netlist), NETLIST_EDIT=str(edit or ""))
    run_step(f"netlist {netlist.name}", ["openroad", "-no_init", "-no_splash", "-exit",
                                         str(SCRIPTS / "idle_power_netlist.tcl")], log, 600, env)
    require_file(netlist, "netlist")


def write_cell_models(cell_lib, models, log):
    # read_liberty names the internal nets of a cell with a leading underscore. They are kept out of the VCD,
    # which has to trace underscore names because most instances of the netlist have such names.
    raw = models.with_name("cells_raw.v")
    script = f"read_liberty -ignore_miss_func {cell_lib}; rename -hide w:* x:* %d; opt_clean; " \
             f"write_verilog -noattr {raw}"
    run_step("cell models", ["yosys", "-q", "-p", script], log, 600)
    lines = []
    hidden = False
    for line in raw.read_text().splitlines(keepends=True):
        if line.startswith("module "):
            lines += [line, "/* verilator tracing_on */\n"]
            hidden = False
            continue
        if not hidden and re.match(r"\s*(wire|reg)\s+(\[[^\]]*\]\s*)?_", line):
            lines.append("/* verilator tracing_off */\n")
            hidden = True
        lines.append(line)
    models.write_text("".join(lines))


# SIMULATION
def build_simulation(folder, netlist, models, sram_model, bench_files, threads, timeout):
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--trace-vcd", "--trace-underscore", "-j", str(threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "--top-module", "idle_power_harness", "-Mdir", str(folder / "obj"), "-o", "simulation",
               str(SCRIPTS / "idle_power_trace.vlt")]
    command += [str(ROOT / name) for name in bench_files]
    command += [str(SCRIPTS / "idle_power_harness.sv"), str(netlist), str(models),
                str(SCRIPTS / "idle_power_cells.v"), str(sram_model)]
    run_step(f"simulation build for {netlist.name}", command, folder / "build.log", timeout)
    binary = folder / "obj" / "simulation"
    require_file(binary, "simulation binary")
    return binary


def read_log(log):
    text = Path(log).read_text(errors="replace")
    lines = text.splitlines()
    for line in lines:
        if line.startswith("BENCH FAIL") or "%Error" in line or line.startswith("HARNESS ERROR"):
            raise CheckError(f"simulation reported '{line.strip()}' (log {log})")
    return lines


def simulate(binary, test, start_figure, end_figure, period_ns, folder, timeout):
    plusargs = [f"+test={test}", f"+period_ns={period_ns}"]

    # The first pass runs the whole test and finds its window, the second dumps exactly that window.
    full_log = folder / f"{test}_full.log"
    run_step(f"{test} run", [str(binary)] + plusargs, full_log, timeout)
    lines = read_log(full_log)
    if "BENCH PASS" not in lines:
        raise CheckError(f"{test} run did not pass (log {full_log})")
    period_seen = [line for line in lines if line.startswith("bench: test ")]
    if not period_seen or f"core {period_ns:.4f} ns" not in period_seen[0]:
        raise CheckError(f"{test} run did not take the core period of {period_ns} ns (log {full_log})")
    figures = {}
    for line in lines:
        match = re.match(r"FIGURE (\S+) (\S+)$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    if start_figure not in figures or end_figure not in figures:
        raise CheckError(f"{test} run printed no {start_figure} and {end_figure} (log {full_log})")
    window = (figures[start_figure], figures[end_figure])
    if window[1] <= window[0]:
        raise CheckError(f"{test} window {window} is empty")

    vcd = folder / f"{test}.vcd"
    if vcd.exists():
        vcd.unlink()
    window_log = folder / f"{test}_window.log"
    run_step(f"{test} window dump", [str(binary)] + plusargs + [
        f"+dump_file={vcd}", f"+dump_from_ns={window[0]}", f"+dump_to_ns={window[1]}"], window_log, timeout)
    lines = read_log(window_log)
    closing = [line for line in lines if line.startswith("HARNESS WINDOW ")]
    if not closing:
        raise CheckError(f"{test} window dump did not reach the window's end (log {window_log})")
    require_file(vcd, "VCD")
    span = vcd_span(vcd)
    if abs(span[0] - window[0]) > 0.01 or abs(span[1] - window[1]) > 0.01:
        raise CheckError(f"{test} VCD spans {span[0]} to {span[1]} ns instead of {window[0]} to {window[1]} ns")
    return window, vcd


def vcd_span(vcd):
    units_ns = {b"fs": 1e-6, b"ps": 1e-3, b"ns": 1.0}
    scale = None
    first = None
    with open(vcd, "rb") as dump:
        for line in dump:
            match = re.search(rb"\$timescale\s+(\d+)\s*(fs|ps|ns)", line)
            if match:
                scale = int(match.group(1)) * units_ns[match.group(2)]
            if line.startswith(b"#"):
                first = int(line[1:])
                break
        dump.seek(max(0, vcd.stat().st_size - 4096))
        stamps = re.findall(rb"^#(\d+)", dump.read(), re.MULTILINE)
    if scale is None or first is None or not stamps:
        raise CheckError(f"no timescale or timestamps in {vcd}")
    return first * scale, int(stamps[-1]) * scale


# POWER
def report_power(vcd, folder, args, timeout):
    folder.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, CELL_LIB=str(args.cell_lib), SRAM_LIB=str(args.sram_lib), FINAL_ODB=str(args.odb),
               SDC=str(args.sdc), SPEF=str(args.spef or ""), PLATFORM_RC=str(args.platform_rc),
               VCD=str(vcd), VCD_SCOPE=VCD_SCOPE, REPORT_DIR=str(folder), SRAM_NAME=SRAM_NAME)
    log = folder / "openroad.log"
    run_step(f"power for {vcd.name}", ["openroad", "-no_init", "-no_splash", "-exit", "-threads",
                                       str(args.threads), str(SCRIPTS / "idle_power_report.tcl")], log, timeout, env)
    for line in Path(log).read_text(errors="replace").splitlines():
        if line.startswith("[ERROR") or line.startswith("Error"):
            raise CheckError(f"power run reported '{line.strip()}' (log {log})")

    # The JSON reports escape brackets in instance names with a bare backslash.
    def load(name):
        return json.loads((folder / name).read_text().replace("\\", "\\\\"))

    total_mw = load("power.json")["Total"]["total"] * 1e3
    sram_instances = load("sram.json")
    if not sram_instances:
        raise CheckError(f"no {SRAM_NAME} instance in the power report")
    sram_mw = sum(instance["total"] for instance in sram_instances) * 1e3

    counts = {}
    unannotated = set()
    for line in (folder / "annotation.txt").read_text().splitlines():
        match = re.match(r"(\w+)\s+(\d+)$", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
        elif line.startswith(" "):
            unannotated.add(line.strip())
    if "unannotated" not in counts:
        raise CheckError(f"no activity annotation counts in {folder / 'annotation.txt'}")
    pins = counts.get("vcd", 0) + counts["unannotated"]
    if pins == 0:
        raise CheckError(f"no pins counted in {folder / 'annotation.txt'}")
    clock_pins = [line.strip() for line in (folder / "clock_pins.txt").read_text().splitlines() if line.strip()]
    if not clock_pins:
        raise CheckError(f"no clock pins listed in {folder / 'clock_pins.txt'}")
    clock_annotated = sum(1 for pin in clock_pins if pin not in unannotated)
    return {
        "total_mw": total_mw,
        "sram_mw": sram_mw,
        "cells_mw": total_mw - sram_mw,
        "pins_pct": 100.0 * counts.get("vcd", 0) / pins,
        "clock_pins_pct": 100.0 * clock_annotated / len(clock_pins),
    }


# TABLE
def shown(path):
    path = Path(path)
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def write_table(path, args, results, share_pct):
    parasitics = f"SPEF {shown(args.spef)}" if args.spef else "estimated from placement"
    rows = [
        f"database    {shown(args.odb)}",
        f"parasitics  {parasitics}",
        f"corner      {CORNER}, activity from the gate-level testbench runs",
        "",
        f"{'run':10s}{'window ns':>22s}{'total mW':>11s}{'SRAM mW':>10s}{'cells mW':>10s}"
        f"{'pins %':>9s}{'clock pins %':>14s}",
    ]
    for test, _, _ in RUNS:
        result = results[test]
        window = f"{result['window'][0]:.1f}-{result['window'][1]:.1f}"
        rows.append(f"{test:10s}{window:>22s}{result['total_mw']:11.3f}{result['sram_mw']:10.3f}"
                    f"{result['cells_mw']:10.3f}{result['pins_pct']:9.2f}{result['clock_pins_pct']:14.2f}")
    rows += [
        "",
        f"idle standard-cell power share of full load: {share_pct:.2f} % (limit {SHARE_LIMIT_PCT:.0f} %)",
        f"SRAM power is an estimate from the macro's only Liberty view ({CORNER}).",
    ]
    if not args.spef:
        rows.append("Wire loads are estimated from placement, so the figures are placement estimates.")
    if args.idle_edit:
        rows.append(f"The idle run used the netlist as changed by {shown(args.idle_edit)}.")
    text = "\n".join(rows) + "\n"
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text(text)
    print(text, end="", flush=True)


def parse_arguments():
    pdk = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "sky130A" / "libs.ref"
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--spef", default="", help="empty: estimate wires from placement")
    parser.add_argument("--table", type=Path, required=True)
    parser.add_argument("--work", type=Path, default=Path("build/idle_power/check"))
    parser.add_argument("--idle-edit", type=Path, help="netlist edit applied to the idle run only")
    parser.add_argument("--design", default="design.json", help="design description naming the bench")
    parser.add_argument("--sdc", type=Path, default=Path("constraints/func.sdc"))
    parser.add_argument("--cell-lib", type=Path,
                        default=pdk / "sky130_fd_sc_hd" / "lib" / f"sky130_fd_sc_hd__{CORNER}.lib")
    parser.add_argument("--sram-lib", type=Path,
                        default=pdk / "sky130_sram_macros" / "lib" / f"{SRAM_NAME}_TT_1p8V_25C.lib")
    parser.add_argument("--sram-model", type=Path,
                        default=pdk / "sky130_sram_macros" / "verilog" / f"{SRAM_NAME}.v")
    parser.add_argument("--platform-rc", type=Path, default=flow_home / "platforms" / "sky130hd" / "setRC.tcl")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--build-timeout", type=int, default=3600)
    parser.add_argument("--run-timeout", type=int, default=900)
    parser.add_argument("--power-timeout", type=int, default=1800)
    return parser.parse_args()


def check(args):
    for name in ("odb", "table", "work", "idle_edit", "sdc", "cell_lib", "sram_lib", "sram_model", "platform_rc"):
        if getattr(args, name) is not None:
            setattr(args, name, getattr(args, name).absolute())
    if args.spef:
        args.spef = Path(args.spef).absolute()
    for tool in ("openroad", "yosys", "verilator"):
        if shutil.which(tool) is None:
            raise CheckError(f"missing tool: {tool}")
    design = json.loads((ROOT / args.design).read_text())
    bench_files = design["bench"]["files"]
    period_ns = design["clocks"][0]["period_ns"]
    require_file(args.odb, "database")
    if args.spef:
        require_file(args.spef, "SPEF")
    else:
        require_file(args.platform_rc, "layer RC settings")
    for path, what in [(args.sdc, "SDC"), (args.cell_lib, "cell Liberty"), (args.sram_lib, "SRAM Liberty"),
                       (args.sram_model, "SRAM model")] + [(ROOT / name, "bench file") for name in bench_files]:
        require_file(path, what)
    if args.idle_edit:
        require_file(args.idle_edit, "netlist edit")

    args.table.unlink(missing_ok=True)
    work = args.work
    work.mkdir(parents=True, exist_ok=True)
    netlists = {"workload": work / "netlist.v", "idle": work / "netlist.v"}
    write_netlist(args.odb, netlists["workload"], work / "netlist.log")
    if args.idle_edit:
        netlists["idle"] = work / "idle_netlist.v"
        write_netlist(args.odb, netlists["idle"], work / "idle_netlist.log", args.idle_edit)
    models = work / "cells.v"
    write_cell_models(args.cell_lib, models, work / "cells.log")

    binaries = {}
    for netlist in sorted(set(netlists.values())):
        binaries[netlist] = build_simulation(work / f"sim_{netlist.stem}", netlist, models, args.sram_model,
                                             bench_files, args.threads, args.build_timeout)

    results = {}
    for test, start_figure, end_figure in RUNS:
        window, vcd = simulate(binaries[netlists[test]], test, start_figure, end_figure, period_ns, work,
                               args.run_timeout)
        results[test] = report_power(vcd, work / f"power_{test}", args, args.power_timeout)
        results[test]["window"] = window

    if results["workload"]["cells_mw"] <= 0.0:
        raise CheckError("workload standard-cell power is not positive")
    share_pct = 100.0 * results["idle"]["cells_mw"] / results["workload"]["cells_mw"]
    write_table(args.table, args, results, share_pct)

    misses = []
    if share_pct > SHARE_LIMIT_PCT:
        misses.append(f"idle share {share_pct:.2f} % is above the {SHARE_LIMIT_PCT:.0f} % limit")
    for test, _, _ in RUNS:
        for key, what in (("pins_pct", "pins"), ("clock_pins_pct", "clock pins")):
            if results[test][key] < ANNOTATION_MIN_PCT:
                misses.append(f"{test} run annotates {results[test][key]:.2f} % of {what}, "
                              f"below {ANNOTATION_MIN_PCT:.0f} %")
    return misses


def main():
    args = parse_arguments()
    try:
        misses = check(args)
    except CheckError as error:
        misses = [str(error)]
    except Exception as error:
        misses = [f"{type(error).__name__}: {error}"]
    if misses:
        print("IDLE POWER FAIL: " + ", ".join(misses), flush=True)
        return 1
    print("IDLE POWER PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
