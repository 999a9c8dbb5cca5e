#!/usr/bin/env python3
"""Compare two synthesized netlists and write the cone copy that the layout ECO applies."""
import argparse
import hashlib
import os
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"sky130_fd_sc_hd__(s?e?df[a-z]*|dl[a-z]*|sdlclkp)_\d+$")
CONSTANT = "sky130_fd_sc_hd__conb_1"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO", "GCLK", "COUT", "SUM"}
CLOCK_PINS = {"CLK", "GATE", "GATE_N"}
SCAN_TWIN = {
    "dfxtp": "sdfxtp",
    "dfrtp": "sdfrtp",
    "dfstp": "sdfstp",
    "edfxtp": "sedfxtp",
}


def tcl_word(text):
    return "{" + text + "}"


class Netlist:
    def __init__(self, path):
        self.cells = {}        # instance -> (master, {pin: net})
        self.inputs = set()
        self.outputs = set()
        self.driver = {}       # net -> (instance, pin) or ("port", name)
        self.loads = {}        # net -> [(instance, pin)]
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(");") + 2:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output"):
                self.declare(head, statement)
                continue
            if head in ("wire", "inout"):
                continue
            if head == "assign":
                sys.exit(f"eco_cones: unexpected assign in {path}: {statement[:80]}")
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
            if not match:
                sys.exit(f"eco_cones: unparsed statement in {path}: {statement[:80]}")
            master, name, pins = match.groups()
            self.cells[name.lstrip("\\")] = (master, self.pins(pins, path))
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.is_output(master, pin):
                    if net in self.driver:
                        sys.exit(f"eco_cones: net {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port in self.inputs:
            self.driver[port] = ("port", port)

    def declare(self, direction, statement):
        match = re.match(r"(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if not match:
            sys.exit(f"eco_cones: unparsed port declaration: {statement}")
        _, vector, high, low, name = match.groups()
        bits = [name] if not vector else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
        (self.inputs if direction == "input" else self.outputs).update(bits)

    @staticmethod
    def pins(text, path):
        result = {}
        for match in re.finditer(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", text, flags=re.S):
            pin, value = match.groups()
            value = value.strip()
            if value.startswith("{"):
                bits = [bit.strip() for bit in value[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    result[f"{pin}[{index}]"] = Netlist.net(bit, path)
            else:
                result[pin] = Netlist.net(value, path) if value else None
        return result

    @staticmethod
    def net(value, path):
        value = value.strip()
        if re.match(r"\d+'[bh]", value):
            sys.exit(f"eco_cones: constant {value} on a pin in {path}")
        return value.lstrip("\\").strip()

    @staticmethod
    def is_output(master, pin):
        base = pin.split("[")[0]
        if master.startswith("sky130_sram"):
            return base.startswith("dout")
        return base in OUTPUT_PINS

    def key(self, instance):
        """A register's name that both syntheses agree on: its output net's."""
        pins = self.cells[instance][1]
        net = pins.get("Q") or pins.get("Q_N") or instance
        return re.sub(r"\$func\$[^$]*\$\d+", "$func", net)

    def kind(self, instance):
        master = self.cells[instance][0]
        if master.startswith("sky130_sram"):
            return "macro"
        if SEQUENTIAL.match(master):
            return "register"
        if master == CONSTANT:
            return "constant"
        return "logic"


class Cones:
    """Structural hashes of nets, down to registers, ports, macros and constants."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def net_hash(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.memo[current] = self.digest(("undriven", current))
                stack.pop()
                continue
            instance, pin = driver
            if instance == "port":
                self.memo[current] = self.digest(("port", pin))
                stack.pop()
                continue
            kind = self.netlist.kind(instance)
            if kind == "register":
                self.memo[current] = self.digest((kind, self.netlist.key(instance), pin))
                stack.pop()
                continue
            if kind == "macro":
                self.memo[current] = self.digest((kind, instance, pin))
                stack.pop()
                continue
            master, pins = self.netlist.cells[instance]
            if kind == "constant":
                self.memo[current] = self.digest(("constant", pin))
                stack.pop()
                continue
            inputs = sorted((p, n) for p, n in pins.items()
                            if n is not None and not Netlist.is_output(master, p))
            missing = [n for _, n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            self.memo[current] = self.digest((master, pin, tuple((p, self.memo[n]) for p, n in inputs)))
            stack.pop()
        return self.memo[net]

    @staticmethod
    def digest(value):
        return hashlib.sha1(repr(value).encode()).hexdigest()

    def signature(self, instance):
        master, pins = self.netlist.cells[instance]
        return tuple(sorted((p, self.net_hash(n)) for p, n in pins.items()
                            if n is not None and p not in CLOCK_PINS and not Netlist.is_output(master, p)))


def cut_points(netlist):
    """Inputs and outputs that replace each register, macro and clock gate."""
    inputs = {}
    outputs = {}
    for instance, (master, pins) in netlist.cells.items():
        kind = netlist.kind(instance)
        if kind not in ("register", "macro"):
            continue
        name = netlist.key(instance) if kind == "register" and "dlclkp" not in master else instance
        kind = "register" if kind == "register" and "dlclkp" not in master else "macro"
        for pin, net in pins.items():
            if net is None or pin in CLOCK_PINS:
                continue
            port = f"{kind}|{name}|{pin}"
            if Netlist.is_output(master, pin) or pin == "GCLK":
                inputs[port] = net
            else:
                outputs[port] = net
    return inputs, outputs


def write_cut(netlist, tag, path, all_inputs, all_outputs):
    def word(name):
        return "\\" + name + " "

    def ref(net):
        if net in netlist.inputs or net in netlist.outputs:
            return word(net)
        return word(f"{tag}.{net}")

    inputs, outputs = cut_points(netlist)
    body = []
    nets = set()
    for index, (instance, (master, pins)) in enumerate(netlist.cells.items()):
        if netlist.kind(instance) in ("register", "macro"):
            continue
        connections = ", ".join(f".{pin}({ref(net) if net else ''})" for pin, net in pins.items())
        nets.update(net for net in pins.values() if net)
        body.append(f"  {master} {word(f'{tag}_cell{index}')} ({connections});")
    for port, net in inputs.items():
        body.append(f"  assign {ref(net)} = {word(port)};")
        nets.add(net)
    for port, net in outputs.items():
        body.append(f"  assign {word(port)} = {ref(net)};")
        nets.add(net)
    for port in sorted(all_outputs - set(outputs)):
        body.append(f"  assign {word(port)} = 1'b0;")
    ports = sorted(netlist.inputs | netlist.outputs | all_inputs | all_outputs)
    lines = [f"module wadebridge_bert({', '.join(word(p) for p in ports)});"]
    lines += [f"  input {word(p)};" for p in sorted(netlist.inputs | all_inputs)]
    lines += [f"  output {word(p)};" for p in sorted(netlist.outputs | all_outputs)]
    lines += [f"  wire {ref(n)};" for n in sorted(nets) if n not in netlist.inputs and n not in netlist.outputs]
    lines += body + ["endmodule"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def run_proof(work, liberty):
    with open(f"{work}/compare.ys", "w") as script:
        script.write(f"read_liberty -ignore_miss_func {liberty}\n"
                     f"read_verilog {work}/gold.v\nrename wadebridge_bert gold\n"
                     f"read_verilog {work}/gate.v\nrename wadebridge_bert gate\n"
                     "hierarchy -check\nflatten gold gate\nopt_clean gold gate\n"
                     "equiv_make gold gate equiv\nhierarchy -top equiv\n"
                     "equiv_simple\nequiv_status\n")
    if os.path.exists(f"{work}/compare.log"):
        os.remove(f"{work}/compare.log")
    result = subprocess.run(["yosys", "-q", "-l", f"{work}/compare.log", f"{work}/compare.ys"],
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    log = open(f"{work}/compare.log").read() if os.path.exists(f"{work}/compare.log") else ""
    if result.returncode != 0 or "Executing EQUIV_STATUS" not in log:
        if os.path.exists(f"{work}/compare.log"):
            os.replace(f"{work}/compare.log", f"{work}/compare.failed.log")
        sys.exit(f"eco_cones: the comparison did not finish, see {work}/compare.failed.log")


def prove(old, new, work, liberty):
    os.makedirs(work, exist_ok=True)
    old_inputs, old_outputs = cut_points(old)
    new_inputs, new_outputs = cut_points(new)
    all_inputs = set(old_inputs) | set(new_inputs)
    all_outputs = set(old_outputs) | set(new_outputs)

    # A proof of the same two netlists is taken from the last run.
    same = True
    for tag, netlist in (("gold", old), ("gate", new)):
        write_cut(netlist, tag, f"{work}/{tag}.v.new", all_inputs, all_outputs)
        if not os.path.exists(f"{work}/{tag}.v") or open(f"{work}/{tag}.v").read() != open(f"{work}/{tag}.v.new").read():
            same = False
        os.replace(f"{work}/{tag}.v.new", f"{work}/{tag}.v")
    log_path = f"{work}/compare.log"
    if same and os.path.exists(log_path) and "Executing EQUIV_STATUS" in open(log_path).read():
        print(f"eco_cones: the netlists are unchanged, so the proof in {log_path} is read again")
    else:
        run_proof(work, liberty)
    log = open(log_path).read()

    summary = re.search(r"Found (\d+) \$equiv cells in equiv:\s+Of those cells (\d+) are proven and (\d+) are unproven", log)
    if not summary:
        sys.exit(f"eco_cones: no equiv_status summary in {log_path}")
    unproven = set()
    for match in re.finditer(r"Unproven \$equiv \S+: \\(\S+)_gold", log):
        kind, name, pin = match.group(1).split("|")
        unproven.add((kind, name, pin))
    if len(unproven) != int(summary.group(3)):
        sys.exit(f"eco_cones: {summary.group(3)} unproven points, {len(unproven)} read")
    new_only = set(new_outputs) - set(old_outputs)
    unproven = {p for p in unproven if "|".join(p) not in new_only}
    print(f"eco_cones: {summary.group(1)} points compared, {summary.group(2)} proven, {len(unproven)} changed")
    return unproven


def cell_functions(liberty):
    """Each cell's output functions from Liberty, as Python expressions over its pins."""
    functions = {}
    cell = pin = None
    for line in open(liberty):
        match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            text = match.group(1).replace("!", "~").replace("+", "|").replace("*", "&")
            functions.setdefault(cell, {})[pin] = compile(text, f"{cell}/{pin}", "eval")
    return functions


def simulate(netlist, functions, boundary, mask):
    """Values of every net for the random words that boundary() gives each cut point and port."""
    values = {}
    for port in netlist.inputs:
        values[port] = boundary(("port", port))
    for instance, (master, pins) in netlist.cells.items():
        kind = netlist.kind(instance)
        if kind in ("register", "macro"):
            name = netlist.key(instance) if kind == "register" and "dlclkp" not in master else instance
            for pin, net in pins.items():
                if net is not None and (Netlist.is_output(master, pin) or pin == "GCLK"):
                    values[net] = boundary(("cut", name, pin))
        elif kind == "constant":
            for pin, net in pins.items():
                if net is not None:
                    values[net] = mask if pin == "HI" else 0
    for start in list(netlist.driver):
        if start in values:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == "port":
                values[net] = 0
                stack.pop()
                continue
            master, pins = netlist.cells[driver[0]]
            inputs = {p: n for p, n in pins.items() if n is not None and not Netlist.is_output(master, p)}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            function = functions.get(master, {}).get(driver[1])
            if function is None:
                sys.exit(f"eco_cones: no Liberty function for {master}/{driver[1]}")
            values[net] = eval(function, {}, {p: values[n] for p, n in inputs.items()}) & mask
            stack.pop()
    return values


def support(netlist, net, memo):
    """The registers, ports and macro outputs that a net's cone reads."""
    if net in memo:
        return memo[net]
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        driver = netlist.driver.get(current)
        if driver is None:
            memo[current] = frozenset()
        elif driver[0] == "port":
            memo[current] = frozenset([("port", current)])
        elif netlist.kind(driver[0]) in ("register", "macro"):
            master = netlist.cells[driver[0]][0]
            name = netlist.key(driver[0]) if netlist.kind(driver[0]) == "register" and "dlclkp" not in master else driver[0]
            memo[current] = frozenset([(name, driver[1])])
        elif netlist.kind(driver[0]) == "constant":
            memo[current] = frozenset()
        else:
            master, pins = netlist.cells[driver[0]]
            inputs = [n for p, n in pins.items() if n is not None and not Netlist.is_output(master, p)]
            missing = [n for n in inputs if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[current] = frozenset().union(*(memo[n] for n in inputs))
        stack.pop()
    return memo[net]


def cone_cells(netlist, net):
    """Logic cells of a net's cone, down to registers, ports, macros and constants."""
    cells = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = netlist.driver.get(current)
        if driver is None or driver[0] == "port" or netlist.kind(driver[0]) != "logic":
            continue
        cells.add(driver[0])
        master, pins = netlist.cells[driver[0]]
        stack += [n for p, n in pins.items() if n is not None and not Netlist.is_output(master, p)]
    return cells


def write_pairs(netlist, tag, path, pairs, ports):
    """A module whose outputs are the given nets, each named by its pair, over the shared boundary."""
    def word(name):
        return "\\" + name + " "

    def ref(net):
        return word(f"{tag}.{net}")

    cells = set()
    for index, net in pairs:
        cells |= cone_cells(netlist, net)
    body = []
    nets = set()
    for instance in sorted(cells):
        master, pins = netlist.cells[instance]
        body.append(f"  {master} {word(tag + '_' + instance)} (" +
                    ", ".join(f".{p}({ref(n) if n else ''})" for p, n in pins.items()) + ");")
        nets.update(n for n in pins.values() if n)
    boundary = {}
    for net in nets | {net for _, net in pairs}:
        driver = netlist.driver.get(net)
        if driver is None:
            continue
        if driver[0] == "port":
            boundary[net] = "port|" + net
        elif netlist.kind(driver[0]) in ("register", "macro"):
            master = netlist.cells[driver[0]][0]
            kind = "register" if netlist.kind(driver[0]) == "register" and "dlclkp" not in master else "macro"
            name = netlist.key(driver[0]) if kind == "register" else driver[0]
            boundary[net] = f"{kind}|{name}|{driver[1]}"
        elif netlist.kind(driver[0]) == "constant":
            boundary[net] = "1'b1" if driver[1] == "HI" else "1'b0"
    for net, source in boundary.items():
        body.append(f"  assign {ref(net)} = {source if source.startswith(chr(49)) else word(source)};")
        if not source.startswith("1"):
            ports.add(source)
    outputs = []
    for index, net in pairs:
        outputs.append(f"pair|{index}")
        body.append(f"  assign {word(f'pair|{index}')} = {ref(net)};")
    return body, nets | {net for _, net in pairs}, outputs


def prove_pairs(old, new, pairs, work, liberty):
    """Proves pairs (new net, old net), each net in one pair at most, and returns the unproven."""
    ports = set()
    gold_body, gold_nets, outputs = write_pairs(old, "gold", None, [(i, o) for i, (n, o) in enumerate(pairs)], ports)
    gate_body, gate_nets, _ = write_pairs(new, "gate", None, [(i, n) for i, (n, o) in enumerate(pairs)], ports)

    def word(name):
        return "\\" + name + " "

    for tag, body, nets in (("gold", gold_body, gold_nets), ("gate", gate_body, gate_nets)):
        lines = [f"module twins({', '.join(word(p) for p in sorted(ports) + outputs)});"]
        lines += [f"  input {word(p)};" for p in sorted(ports)]
        lines += [f"  output {word(p)};" for p in outputs]
        lines += [f"  wire {word(tag + '.' + n)};" for n in sorted(nets)]
        lines += body + ["endmodule"]
        with open(f"{work}/twins_{tag}.v", "w") as out:
            out.write("\n".join(lines) + "\n")
    with open(f"{work}/twins.ys", "w") as script:
        script.write(f"read_liberty -ignore_miss_func {liberty}\n"
                     f"read_verilog {work}/twins_gold.v\nrename twins gold\n"
                     f"read_verilog {work}/twins_gate.v\nrename twins gate\n"
                     "hierarchy -check\nflatten gold gate\nopt_clean gold gate\n"
                     "equiv_make gold gate equiv\nhierarchy -top equiv\n"
                     "equiv_simple\nequiv_status\n")
    result = subprocess.run(["yosys", "-q", "-l", f"{work}/twins.log", f"{work}/twins.ys"],
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    log = open(f"{work}/twins.log").read() if os.path.exists(f"{work}/twins.log") else ""
    if result.returncode != 0 or "Executing EQUIV_STATUS" not in log:
        sys.exit(f"eco_cones: the proof of twin nets did not finish, see {work}/twins.log")
    return {int(m.group(1)) for m in re.finditer(r"Unproven \$equiv \S+: \\pair\|(\d+)_gold", log)}


def verify_twins(old, new, candidates, work, liberty):
    """Proves candidate twins and returns new net -> old net for the proved ones.

    equiv_make feeds each pair's merged signal to the logic behind it, so a
    pair's proof assumes the pairs in its cone. The pairs are therefore kept
    one to one, every unproven pair is dropped or replaced by the net's next
    candidate, and the proof is run again until every pair in it holds.
    """
    options = {}
    for net, old_net in candidates:
        options.setdefault(net, []).append(old_net)
    choice = {net: 0 for net in options}
    for _ in range(12):
        pairs = []
        used = set()
        for net in sorted(choice):
            while choice[net] < len(options[net]) and options[net][choice[net]] in used:
                choice[net] += 1
            if choice[net] < len(options[net]):
                pairs.append((net, options[net][choice[net]]))
                used.add(options[net][choice[net]])
        if not pairs:
            return {}
        unproven = prove_pairs(old, new, pairs, work, liberty)
        if not unproven:
            return dict(pairs)
        for index in unproven:
            choice[pairs[index][0]] += 1
    sys.exit("eco_cones: the twin proofs did not settle in 12 rounds")


def write_matched(source, target, renames):
    """The netlist with each renamed register instance under its new name."""
    text = open(source).read()
    done = 0

    def rename(match):
        nonlocal done
        name = match.group(2)
        if name in renames:
            done += 1
            return f"{match.group(1)}\\{renames[name]} {match.group(3)}"
        return match.group(0)

    text = re.sub(r"^(  sky130_fd_sc_hd__\S+ )\\?(\S+)( +\()", rename, text, flags=re.M)
    if done != len(renames):
        sys.exit(f"eco_cones: renamed {done} of {len(renames)} registers in {target}")
    with open(target, "w") as out:
        out.write(text)


def anchor_registers(netlist, register):
    """Registers that the register's next-state logic reads, and that read it."""
    found = set()
    master, pins = netlist.cells[register]
    frontier = [n for p, n in pins.items() if n and p not in CLOCK_PINS and not Netlist.is_output(master, p)]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        instance = driver[0]
        if netlist.kind(instance) == "register":
            found.add(instance)
        elif netlist.kind(instance) == "logic":
            cell_master, cell_pins = netlist.cells[instance]
            frontier += [n for p, n in cell_pins.items() if n and not Netlist.is_output(cell_master, p)]
    frontier = [n for p, n in pins.items() if n and Netlist.is_output(master, p)]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, _ in netlist.loads.get(net, []):
            if netlist.kind(instance) == "register":
                found.add(instance)
            elif netlist.kind(instance) == "logic":
                cell_master, cell_pins = netlist.cells[instance]
                frontier += [n for p, n in cell_pins.items() if n and Netlist.is_output(cell_master, p)]
    found.discard(register)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--matched", required=True, help="the new netlist with release 1.0's register names")
    args = parser.parse_args()

    old = Netlist(args.old)
    new = Netlist(args.new)
    old_cones = Cones(old)
    new_cones = Cones(new)

    # CHANGED ENDPOINTS
    # Synthesis renames and restructures logic that the patch did not touch,
    # so registers are matched by their output net, and the next-state logic
    # of each register pair is compared by proof with every register output
    # as a free input.
    old_keys = {old.key(i): i for i in old.cells if old.kind(i) == "register"}
    new_keys = {new.key(i): i for i in new.cells if new.kind(i) == "register"}
    if len(old_keys) != sum(1 for i in old.cells if old.kind(i) == "register"):
        sys.exit("eco_cones: two registers of the old netlist share an output net")
    removed = sorted(set(old_keys) - set(new_keys))
    if removed:
        sys.exit(f"eco_cones: registers removed: {removed[:5]}")
    if old.inputs != new.inputs or old.outputs != new.outputs:
        sys.exit("eco_cones: the ports differ")
    unproven = prove(old, new, args.work, args.liberty)
    targets = []
    for point in sorted(unproven):
        kind, name, pin = point
        if kind != "register":
            sys.exit(f"eco_cones: the cone of {kind} pin {name}/{pin} changed")
        if name not in old_keys:
            continue
        net = new.cells[new_keys[name]][1][pin]
        targets.append((old_keys[name], pin, net))
    new_registers = sorted(new_keys[k] for k in set(new_keys) - set(old_keys))

    # NETS OF THE NEW CONES
    # Each net is taken from the old netlist where a net of the same function
    # exists there, else built from its driver in the new netlist. Candidates
    # come from random simulation of both netlists over the shared registers,
    # ports and macros, and each is then proved. A net of the same structure
    # needs no proof.
    old_by_hash = {}
    for net, driver in old.driver.items():
        if driver[0] == "port":
            continue
        old_by_hash.setdefault(old_cones.net_hash(net), (net, driver))
    width = 1024
    mask = (1 << width) - 1
    seeds = {}

    def boundary(key):
        if key not in seeds:
            seeds[key] = int.from_bytes(hashlib.sha256(repr(key).encode()).digest() * (width // 256), "big") & mask
        return seeds[key]

    functions = cell_functions(args.liberty)
    old_values = simulate(old, functions, boundary, mask)
    new_values = simulate(new, functions, boundary, mask)
    old_by_value = {}
    for net, driver in old.driver.items():
        if driver[0] != "port" and old.kind(driver[0]) == "logic":
            old_by_value.setdefault(old_values[net], []).append(net)
    nets = {}
    cells = {}
    pending = [net for _, _, net in targets]
    for register in new_registers:
        master, pins = new.cells[register]
        pending += [n for p, n in pins.items()
                    if n is not None and p not in CLOCK_PINS and not Netlist.is_output(master, p)]
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        driver = new.driver.get(net)
        if driver is None:
            sys.exit(f"eco_cones: net {net} of the new netlist has no driver")
        instance, pin = driver
        if instance == "port":
            nets[net] = ("port", pin)
            continue
        kind = new.kind(instance)
        if kind == "register":
            nets[net] = (kind, old_keys.get(new.key(instance), instance), pin)
            continue
        if kind == "macro":
            nets[net] = (kind, instance, pin)
            continue
        if kind == "constant":
            nets[net] = ("constant", "1" if pin == "HI" else "0")
            continue
        master, pins = new.cells[instance]
        reuse = old_by_hash.get(new_cones.net_hash(net))
        nets[net] = ("logic", instance, pin, reuse)
        cells[instance] = (master, pins)
        pending += [n for p, n in pins.items() if n is not None and not Netlist.is_output(master, p)]
    # Nets that are 1 in few random words (wide decodes) look alike, so a twin
    # must also read exactly the same registers, ports and macro outputs.
    old_support = {}
    new_support = {}
    candidates = []
    for net, source in sorted(nets.items()):
        if source[0] != "logic" or source[3] is not None:
            continue
        reads = support(new, net, new_support)
        matches = [o for o in old_by_value.get(new_values[net], []) if support(old, o, old_support) == reads]
        candidates += [(net, o) for o in matches[:4]]
    proved = verify_twins(old, new, candidates, args.work, args.liberty)
    for net, old_net in proved.items():
        _, instance, pin, _ = nets[net]
        nets[net] = ("logic", instance, pin, (old_net, old.driver[old_net]))
    print(f"eco_cones: {len(candidates)} simulated twins of nets of the new cones, {len(proved)} nets proved")

    # REGISTERS ADDED
    added = []
    for register in new_registers:
        master, pins = new.cells[register]
        stem = re.match(r"sky130_fd_sc_hd__([a-z]+)_(\d+)$", master)
        if not stem or stem.group(1) not in SCAN_TWIN:
            sys.exit(f"eco_cones: no scan twin for {register} ({master})")
        scan_master = f"sky130_fd_sc_hd__{SCAN_TWIN[stem.group(1)]}_{stem.group(2)}"
        clock = pins.get("CLK")
        siblings = [i for i, (m, p) in old.cells.items() if old.kind(i) == "register" and p.get("CLK") == clock]
        if not siblings:
            sys.exit(f"eco_cones: no register of the old netlist shares the clock {clock} of {register}")
        anchors = sorted(a for a in anchor_registers(new, register)
                         if new.key(a) in old_keys and old.cells[old_keys[new.key(a)]][1].get("CLK") == clock)
        added.append((register, scan_master, pins, clock, siblings, [old_keys[new.key(a)] for a in anchors]))

    # MATCHED SYNTHESIS
    # Where two registers hold the same value, each synthesis keeps one and may
    # keep the other one's name. The new netlist is written again with each
    # register under the name that it has in the old netlist, so that the
    # equivalence check pairs the final netlist's registers with it.
    renames = {new_keys[k]: old_keys[k] for k in set(new_keys) & set(old_keys) if new_keys[k] != old_keys[k]}
    taken = set(new.cells) - set(renames)
    for name in sorted(set(renames.values()) & taken):
        renames[name] = f"{name}_moved"
        if renames[name] in new.cells:
            sys.exit(f"eco_cones: no free name for {name}")
    write_matched(args.new, args.matched, renames)
    print(f"eco_cones: {len(renames)} registers of the new netlist take their old names in {args.matched}")

    with open(args.output, "w") as out:
        out.write("# Written by flow/eco_cones.py from the two synthesized netlists.\n")
        out.write(f"# old: {args.old}\n# new: {args.new}\n")
        out.write("set eco_targets {\n")
        for instance, pin, net in targets:
            out.write(f"  {{{tcl_word(instance)} {pin} {tcl_word(net)}}}\n")
        out.write("}\nset eco_nets [dict create]\n")
        for net, source in sorted(nets.items()):
            if source[0] == "logic":
                _, instance, pin, reuse = source
                extra = "" if reuse is None else f" {tcl_word(reuse[0])} {tcl_word(reuse[1][0])} {reuse[1][1]}"
                out.write(f"dict set eco_nets {tcl_word(net)} {{logic {tcl_word(instance)} {pin}{extra}}}\n")
            else:
                out.write(f"dict set eco_nets {tcl_word(net)} {{{' '.join(tcl_word(s) for s in source)}}}\n")
        out.write("set eco_cells [dict create]\n")
        for instance, (master, pins) in sorted(cells.items()):
            pairs = " ".join(f"{p} {tcl_word(n)}" for p, n in sorted(pins.items()) if n is not None)
            out.write(f"dict set eco_cells {tcl_word(instance)} {{{master} {{{pairs}}}}}\n")
        out.write("set eco_added {\n")
        for register, master, pins, clock, siblings, anchors in added:
            pairs = " ".join(f"{p} {tcl_word(n)}" for p, n in sorted(pins.items()) if n is not None)
            sibling_words = " ".join(tcl_word(s) for s in siblings)
            anchor_words = " ".join(tcl_word(a) for a in anchors)
            out.write(f"  {{{tcl_word(register)} {master} {{{pairs}}} {tcl_word(clock)} {{{sibling_words}}} {{{anchor_words}}}}}\n")
        out.write("}\n")
    reused = sum(1 for s in nets.values() if s[0] == "logic" and s[3] is not None)
    print(f"eco_cones: {len(targets)} changed register pins, {len(added)} added registers, "
          f"{len(cells)} logic cells in the new cones, {reused} nets with a twin in the old netlist")
    for instance, pin, _ in targets:
        print(f"eco_cones: changed {instance}/{pin}")
    for register, *_, anchors in added:
        print(f"eco_cones: added {register}, placed by {len(anchors)} registers")


if __name__ == "__main__":
    main()
