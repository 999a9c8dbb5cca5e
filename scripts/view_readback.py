#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = ["ss_100C_1v60", "ff_n40C_1v95"]

# TOLERANCE
# An input's setup or hold time in the model may differ from flat timing by
# at most 20 ps, since the model is written from the same timing graph and
# only rounding should part them. An output may differ by 0.1 ns, the step in
# which the port budgets are given: write_timing_model gives each output one
# table over seven loads for both the early and the late path, so the early
# clock-to-output reads late and the load between two points is interpolated.
TOLERANCE_NS = {"input": 0.020, "output": 0.100}

# Resets are bounded by set_max_delay, which the model turns into setup arcs
# against each clock, so their slack is not comparable and they are listed.
EXCLUDED = {"core_rst_n", "rx_rst_n", "ring_rst_n"}


def interface(port):
    for prefix, name in (("rx_", "receive"), ("tx_req", "transmit request"), ("tx_", "transmit beat"), ("ring_", "register ring")):
        if port.startswith(prefix):
            return name
    return "test and scan"


def lef_pins(path):
    text = path.read_text()
    macro = re.search(r"^MACRO wadebridge_bert\n(.*?)^END wadebridge_bert", text, re.M | re.S)
    if not macro:
        raise ValueError(f"no MACRO wadebridge_bert in {path}")
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", macro.group(1), re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        pins[name] = direction.group(1).lower() if direction else "none"
    return pins


def model_pins(path):
    text = path.read_text()
    if not re.search(r'^  cell \("wadebridge_bert"\) \{', text, re.M):
        raise ValueError(f"no cell wadebridge_bert in {path}")
    pins = {}
    for name, body in re.findall(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}\n', text, re.M | re.S):
        direction = re.search(r"direction : (\w+);", body)
        pins[name] = direction.group(1) if direction else "none"
    return pins


def chip_top(pins, path):
    buses = {}
    for name, direction in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, [direction, []])
        if bit is not None:
            entry[1].append(bit)
    lines = [f"module chip_top ({', '.join(sorted(buses))});"]
    for base, (direction, bits) in sorted(buses.items()):
        width = f" [{max(bits)}:{min(bits)}]" if bits else ""
        lines.append(f"  {direction}{width} {base};")
    connections = ", ".join(f".{base}({base})" for base in sorted(buses))
    lines += [f"  wadebridge_bert u_wadebridge_bert ({connections});", "endmodule", ""]
    path.write_text("\n".join(lines))


def run(role, corner, args, work, models):
    environment = dict(os.environ, ROLE=role, CORNER=corner, READBACK_DIR=str(work),
                       FINAL_ODB=args.odb, SRAM_VIEW=args.sram_view, SPEF=str(Path(args.views) / f"wadebridge_bert_{corner}.spef"),
                       SRAM_LEF=args.sram_lef, SRAM_KIT_LIB=args.sram_kit_lib,
                       BLOCK_LEF=str(Path(args.views) / "wadebridge_bert.lef"), MODEL=str(models / f"wadebridge_bert_{corner}.lib"),
                       CONSTRAINTS=str(Path(args.views) / "wadebridge_bert_func.sdc"))
    log = work / f"{role}_{corner}.log"
    with log.open("w") as output:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", "scripts/view_readback.tcl"],
                                env=environment, stdout=output, stderr=subprocess.STDOUT).returncode
    return role, corner, status, log


def read_slacks(path):
    slacks = {}
    # A port can have paths in several path groups, and the worst counts.
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 4:
            raise ValueError(f"unread line in {path}: {line}")
        key = tuple(fields[:3])
        slacks[key] = min(float(fields[3]), slacks.get(key, float("inf")))
    return slacks


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--models", help="folder of the Liberty models, the views folder by default")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sram-view", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--sram-kit-lib", required=True)
    parser.add_argument("--flat", help="folder of an earlier run's flat timing of the same database, to reuse")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    views = Path(args.views)
    models = Path(args.models or args.views)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    report = Path(args.report)
    report.unlink(missing_ok=True)
    failures = []
    lines = ["Read-back of the hand-off views", "===============================", ""]

    # INPUTS
    needed = [views / "wadebridge_bert.lef", views / "wadebridge_bert_func.sdc", Path(args.odb), Path(args.sram_view),
              Path(args.sram_lef), Path(args.sram_kit_lib)]
    needed += [views / f"wadebridge_bert_{corner}.spef" for corner in CORNERS]
    needed += [models / f"wadebridge_bert_{corner}.lib" for corner in CORNERS]
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        failures.append("missing inputs")
        lines += ["Missing inputs:", ""] + [f"- {path}" for path in missing] + [""]
        return finish(report, lines, failures)

    # PINS
    try:
        abstract = lef_pins(views / "wadebridge_bert.lef")
        models_pins = {corner: model_pins(models / f"wadebridge_bert_{corner}.lib") for corner in CORNERS}
    except ValueError as error:
        failures.append("unread view")
        lines += [str(error), ""]
        return finish(report, lines, failures)
    for corner, model in models_pins.items():
        differ = sorted(set(abstract.items()) ^ set(model.items()))
        if differ:
            failures.append(f"{corner} model and abstract differ in {len(differ)} pins")
            lines += [f"Pins that differ between the abstract and the {corner} model:", ""]
            lines += [f"- {name} ({direction})" for name, direction in differ[:20]] + [""]
    if failures:
        return finish(report, lines, failures)
    chip_top(abstract, work / "chip_top.v")

    # SESSIONS
    roles = ("model",) if args.flat else ("model", "flat")
    jobs = [(role, corner) for corner in CORNERS for role in roles]
    for role, corner in jobs:
        (work / f"{role}_{corner}.txt").unlink(missing_ok=True)
    for corner in CORNERS:
        (work / f"derated_{corner}.txt").unlink(missing_ok=True)
    if args.flat:
        for corner in CORNERS:
            for stem in ("flat", "derated"):
                earlier = Path(args.flat) / f"{stem}_{corner}.txt"
                if not earlier.is_file():
                    failures.append(f"no {stem} timing at {corner} in {args.flat}")
                else:
                    (work / f"{stem}_{corner}.txt").write_text(earlier.read_text())
        if failures:
            return finish(report, lines, failures)
    with ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(lambda job: run(*job, args, work, models), jobs))
    for role, corner, status, log in results:
        outputs = [work / f"{stem}_{corner}.txt" for stem in (("model",) if role == "model" else ("flat", "derated"))]
        loaded = role != "model" or "READBACK LOADED" in log.read_text()
        if status != 0 or not loaded or not all(output.is_file() for output in outputs):
            failures.append(f"{role} session at {corner} failed")
            tail = log.read_text().splitlines()[-5:]
            lines += [f"The {role} session at {corner} failed ({log}):", "", "::", ""] + [f"  {line}" for line in tail] + [""]
    if failures:
        return finish(report, lines, failures)

    # COMPARISON
    lines += [f"The block's abstract LEF and its Liberty models at {' and '.join(CORNERS)} load beside the kit's cell views and the",
              "SRAM's views, under a top level that holds one block.",
              "Each port is timed with a zero delay against each of its clocks, on the model and flat on the final database with",
              "the SPEF of the same corner, and the slacks are compared.",
              "Input setup and hold show as the max and min slack of an input, clock-to-output as those of an output.",
              "The flat timing leaves out the SDC's derates, as write_timing_model does.",
              f"The tolerance is {TOLERANCE_NS['input'] * 1000:.0f} ps at an input and {TOLERANCE_NS['output'] * 1000:.0f} ps at an output.",
              f"The resets ({', '.join(sorted(EXCLUDED))}) are bounded by set_max_delay and are not compared.", ""]
    summary = []
    worst_rows = []
    derate_rows = []
    for corner in CORNERS:
        flat = read_slacks(work / f"flat_{corner}.txt")
        derated = read_slacks(work / f"derated_{corner}.txt")
        model = read_slacks(work / f"model_{corner}.txt")
        keys = sorted(key for key in set(flat) | set(model) if key[0] not in EXCLUDED)
        only_flat = [key for key in keys if key not in model]
        only_model = [key for key in keys if key not in flat]
        both = [key for key in keys if key in flat and key in model]
        differences = sorted(((model[key] - flat[key], key) for key in both), key=lambda item: -abs(item[0]))
        beyond = [item for item in differences if abs(item[0]) > TOLERANCE_NS[abstract[item[1][0]]]]
        for check in ("max", "min"):
            checked = [item for item in differences if item[1][2] == check]
            worst = checked[0] if checked else (0.0, ("-", "-", check))
            summary.append([corner, check, len(checked), len([item for item in beyond if item[1][2] == check]),
                            f"{worst[0]:+.3f}", f"{worst[1][0]} / {worst[1][1]}"])
        listed = set()
        for difference, key in differences:
            if (key[0], key[2]) in listed or len(listed) == 10:
                continue
            listed.add((key[0], key[2]))
            worst_rows.append([corner, key[0], key[1], key[2], f"{flat[key]:.3f}", f"{model[key]:.3f}", f"{difference:+.3f}"])
        if beyond:
            failures.append(f"{len(beyond)} port times at {corner} beyond tolerance")
        if only_flat or only_model:
            failures.append(f"{len(only_flat) + len(only_model)} port timings at {corner} on one side only")
            lines += [f"Port timings at {corner} found on one side only:", ""]
            lines += [f"- {' '.join(key)} ({'flat' if key in flat else 'model'} only)" for key in (only_flat + only_model)[:20]]
            lines += [""]
        costs = {}
        for key in flat:
            if key in derated and key[0] not in EXCLUDED:
                group = (interface(key[0]), key[2])
                costs[group] = max(costs.get(group, 0.0), flat[key] - derated[key])
        for (name, check), cost in sorted(costs.items()):
            derate_rows.append([corner, name, check, f"{cost:.3f}"])

    lines += ["Summary", "-------", ""]
    lines += table(["corner", "check", "port timings", "beyond tolerance", "worst (ns)", "at"], summary)
    lines += ["Largest differences", "-------------------", "",
              "The difference is the model's slack less the flat slack, so a positive one means the model is optimistic.", ""]
    lines += table(["corner", "port", "clock", "check", "flat (ns)", "model (ns)", "difference (ns)"], worst_rows)
    lines += ["Derates", "-------", "",
              "The model carries no derates, so chip timing with the model misses what the block's own derates cost.",
              "The largest cost at a port of each interface, as slack lost in flat timing when the derates are applied, is:", ""]
    lines += table(["corner", "interface", "check", "cost (ns)"], derate_rows)
    return finish(report, lines, failures)


def finish(report, lines, failures):
    verdict = "READBACK PASS" if not failures else f"READBACK FAIL: {', '.join(failures)}"
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines + [verdict, ""]))
    print("\n".join(lines + [verdict]))
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
