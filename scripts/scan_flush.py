import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTBENCH = os.path.join(REPOSITORY, "tb", "scan_flush_tb.v")
NETLIST_SCRIPT = os.path.join(REPOSITORY, "scripts", "scan_flush.tcl")
LIBERTY = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
TOP = "wadebridge_bert"
SEED = 7


class CheckError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    parser.add_argument("--limit", type=int, default=1100, help="most flops on one chain")
    return parser.parse_args()


def run(command, log_path, timeout, what, env=None):
    started = time.monotonic()
    # Each tool runs in a session of its own, and the whole session is killed
    # on a time-out or an interrupt, so no compiler job that Verilator's make
    # has started is left running.
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                                   env=env, cwd=REPOSITORY, start_new_session=True)
        try:
            process.wait(timeout=timeout)
        except BaseException as error:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            if isinstance(error, subprocess.TimeoutExpired):
                raise CheckError(f"{what} timed out after {timeout} s, see {log_path}")
            raise
    if process.returncode != 0:
        raise CheckError(f"{what} exited with {process.returncode}, see {log_path}")
    print(f"{what}: {time.monotonic() - started:.0f} s")


def require_tools(*tools):
    for tool in tools:
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not installed")


def require_file(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"no {what} at {path}")


# NETLIST
# The netlist is always written from the database. The flow's 6_final.v is
# not used, because it keeps the instance and net names that clash.
def final_netlist(odb, work, timeout):
    require_tools("openroad")
    netlist = os.path.join(work, "netlist.v")
    if os.path.exists(netlist):
        os.remove(netlist)
    env = dict(os.environ, FINAL_ODB=os.path.abspath(odb), NETLIST=netlist)
    run(["openroad", "-no_init", "-no_splash", "-exit", NETLIST_SCRIPT],
        os.path.join(work, "netlist.log"), timeout, "netlist written", env)
    require_file(netlist, "netlist from OpenROAD")
    return netlist


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"^module\s+" + TOP + r"\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if module is None:
        raise CheckError(f"no module {TOP} in {path}")
    body = module.group(2)

    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        width = abs(int(high) - int(low)) + 1 if high else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)

    # Instances are written one to a statement, the name escaped when needed.
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    for master, name, connections in statement.findall(body):
        if master in ("input", "output", "inout", "wire", "assign", "reg"):
            continue
        pins = set(re.findall(r"\.(\w+)\s*\(", connections))
        instances[plain_name(name)] = (master, pins)
    return ports, instances


def plain_name(name):
    return name.replace("\\", "").strip()


# CELL MODELS
def cell_models(work, timeout):
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise CheckError("PDK_ROOT is not set")
    liberty = os.path.join(pdk_root, LIBERTY)
    require_file(liberty, "Liberty view")
    models = os.path.join(work, "cells.v")
    if os.path.exists(models):
        os.remove(models)
    # read_liberty skips every cell with an output that has no function, which
    # in this library means the clock gates. The testbench models those, and
    # any other master left without a model stops the check.
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"],
        os.path.join(work, "cells.log"), timeout, "cell models built")
    require_file(models, "cell models from Yosys")
    return models


def module_ports(path):
    with open(path) as handle:
        modules = re.findall(r"^\s*module\s+([\w$]+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", handle.read(), re.S | re.M)
    return {name: set(re.findall(r"\b(\w+)\s*(?:,|$)", ports.strip())) for name, ports in modules}


def physical_stubs(instances, known, work):
    stubs = {}
    for name, (master, pins) in instances.items():
        if master in known:
            continue
        if pins:
            raise CheckError(f"no model for {master} (instance {name})")
        stubs[master] = f"module {master} ();\nendmodule\n"
    path = os.path.join(work, "physical_cells.v")
    with open(path, "w") as handle:
        handle.write("".join(stubs[master] for master in sorted(stubs)))
    return path


# CHAIN LIST
def read_chains(path, ports, instances, scan_masters, limit):
    width_in = ports.get("scan_in", (None, 0))[1]
    width_out = ports.get("scan_out", (None, 0))[1]
    if width_in == 0 or width_in != width_out:
        raise CheckError(f"netlist has {width_in} scan inputs and {width_out} scan outputs")

    chains = {}
    line_format = re.compile(r"^\s*(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s*$")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            match = line_format.match(line)
            if match is None:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
            chain, clock, position, instance = match.groups()
            chains.setdefault(int(chain), []).append((number, clock, int(position), instance))

    if sorted(chains) != list(range(width_in)):
        numbers = " ".join(str(chain) for chain in sorted(chains))
        raise CheckError(f"chain list has {len(chains)} chains ({numbers}), netlist has {width_in}")

    problems = {}
    listed = set()
    for chain, members in chains.items():
        clocks = sorted({clock for _, clock, _, _ in members})
        issues = []
        if len(clocks) != 1:
            issues.append(f"clocks {' '.join(clocks)}")
        elif ports.get(clocks[0], ("", 0))[0] != "input":
            issues.append(f"clock {clocks[0]} is no input of the netlist")
        for expected, (number, _, position, instance) in enumerate(members):
            name = plain_name(instance)
            if position != expected:
                raise CheckError(f"{path}:{number}: chain {chain} position {position}, expected {expected}")
            if name in listed:
                raise CheckError(f"{path}:{number}: {instance} is listed twice")
            listed.add(name)
            if name not in instances:
                issues.append(f"{instance} is not in the netlist")
            elif instances[name][0] not in scan_masters:
                issues.append(f"{instance} is no scan flop")
        if len(members) > limit:
            issues.append(f"{len(members)} flops, over {limit}")
        if issues:
            problems[chain] = issues[0] + (f" and {len(issues) - 1} more" if len(issues) > 1 else "")

    unstitched = sorted(name for name, (master, _) in instances.items()
                        if master in scan_masters and name not in listed)
    if unstitched:
        count = f"{len(unstitched)} scan flops are" if len(unstitched) > 1 else "1 scan flop is"
        raise CheckError(f"{count} on no chain, such as {unstitched[0]}")
    return {chain: (members[0][1], len(members)) for chain, members in chains.items()}, problems


# SIMULATION
def build(work, sources, chain_count, threads, timeout):
    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(threads),
               "--top-module", "scan_flush_tb", f"-GCHAINS={chain_count}",
               "--x-assign", "unique", "--x-initial", "unique", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--Mdir", objects, "-o", "scan_flush_sim"] + sources
    env = dict(os.environ, MAKEFLAGS=f"-j{threads}")
    run(command, os.path.join(work, "build.log"), timeout, "simulation built", env)
    simulator = os.path.join(objects, "scan_flush_sim")
    require_file(simulator, "simulator from Verilator")
    return simulator


def simulate(simulator, chains, work, timeout):
    lengths = os.path.join(work, "lengths.hex")
    with open(lengths, "w") as handle:
        for chain in sorted(chains):
            handle.write(f"{chains[chain][1]:x}\n")
    log = os.path.join(work, "sim.log")
    # Flops start from random values, so a chain that never moves cannot pass
    # on a lucky power-up state.
    run([simulator, f"+lengths={lengths}", "+verilator+rand+reset+2", f"+verilator+seed+{SEED}"],
        log, timeout, "flush simulated")
    with open(log) as handle:
        text = handle.read()
    if not re.search(r"^flush done after \d+ shifts", text, re.M):
        raise CheckError(f"simulation ended without its results, see {log}")
    results = {}
    for fields in re.findall(r"^flush chain (\d+) length (\d+) compared (\d+) mismatches (\d+)"
                             r"(?: returns (\d+) inverted (\d+))?$", text, re.M):
        chain, length, compared, mismatches, returns, inverted = fields
        results[int(chain)] = (int(length), int(compared), int(mismatches),
                               int(returns or 0), int(inverted or 0))
    for chain, (_, length) in chains.items():
        if chain not in results or results[chain][0] != length:
            raise CheckError(f"simulation gave no result for chain {chain} of {length} flops, see {log}")
    return results


def verdict(result):
    _, compared, mismatches, returns, inverted = result
    if mismatches == 0:
        return f"pass ({compared} bits)"
    if returns:
        return f"FAIL: pattern returns after {returns} shifts"
    if inverted:
        return f"FAIL: pattern returns inverted after {inverted} shifts"
    return f"FAIL: pattern never returns ({mismatches} of {compared} bits differ)"


def main():
    arguments = parse_arguments()
    os.makedirs(arguments.work, exist_ok=True)

    require_tools("yosys", "verilator")
    require_file(arguments.odb, "database")
    require_file(arguments.chains, "chain list")
    require_file(TESTBENCH, "testbench")

    netlist = final_netlist(arguments.odb, arguments.work, arguments.timeout)
    ports, instances = read_netlist(netlist)
    models = cell_models(arguments.work, arguments.timeout)
    known = module_ports(models)
    known.update(module_ports(TESTBENCH))
    stubs = physical_stubs(instances, known, arguments.work)
    scan_masters = {name for name, pins in known.items() if "SCD" in pins}
    chains, problems = read_chains(arguments.chains, ports, instances, scan_masters, arguments.limit)

    simulator = build(arguments.work, [TESTBENCH, models, stubs, netlist], len(chains),
                      arguments.threads, arguments.timeout)
    results = simulate(simulator, chains, arguments.work, arguments.timeout)

    # REPORT
    failed = []
    print(f"{'chain':<6}{'clock':<10}{'length':>7}  result")
    for chain in sorted(chains):
        clock, length = chains[chain]
        result = verdict(results[chain])
        if chain in problems:
            result = f"FAIL: {problems[chain]}" if result.startswith("pass") else f"{result}, {problems[chain]}"
        if not result.startswith("pass"):
            failed.append(chain)
        print(f"{chain:<6}{clock:<10}{length:>7}  {result}")
    if failed:
        print(f"SCAN FLUSH FAIL: chains {' '.join(str(chain) for chain in failed)}")
        return 1
    print("SCAN FLUSH PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"SCAN FLUSH FAIL: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"SCAN FLUSH FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
