import argparse
import math
import os
import re
import sys
from collections import defaultdict
from decimal import Decimal

SUFFIXES = {
    "t": 1e12, "g": 1e9, "meg": 1e6, "k": 1e3, "mil": 25.4e-6,
    "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15, "a": 1e-18,
}
NUMBER = re.compile(r"^([+-]?(?:\d+\.?\d*|\.\d+)(?:e[+-]?\d+)?)(meg|mil|[tgkmunpfa])?[a-z]*$")
MOSFET_MODEL = re.compile(r"^sky130_fd_pr__(special_)?[np]fet_")
PLAUSIBLE_LENGTH = (0.01, 1000.0)

# The kit's SRAM netlist states no .option scale and writes W and L as bare
# microns, which the kit's ngspice device library matches with scale=1.0u. A
# bare value is read in units of the netlist's scale, 1 um when none is stated,
# and a value with a suffix as an absolute length.
DEFAULT_SCALE = 1e-6


class InputError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the kit's LEF of the macro")
    parser.add_argument("--spice", required=True, help="the kit's SPICE netlist of the macro")
    parser.add_argument("--output", required=True, help="LEF copy to write")
    parser.add_argument("--verbose", action="store_true", help="print one line per pin")
    return parser.parse_args()


# SPICE NETLIST
class Subcircuit:
    def __init__(self, name, ports, where):
        self.name = name
        self.ports = ports
        self.where = where
        self.devices = []
        self.instances = []


class Netlist:
    def __init__(self):
        self.subcircuits = {}
        self.scale = None


def logical_lines(path, seen):
    real = os.path.realpath(path)
    if real in seen:
        raise InputError(f"{path} is included twice")
    seen.add(real)
    try:
        with open(path) as handle:
            raw = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")

    statement = None
    for number, line in enumerate(raw, 1):
        stripped = line.strip()
        if stripped.startswith("+"):
            if statement is None:
                raise InputError(f"{path}:{number}: continuation line with nothing to continue")
            statement[2] += " " + stripped[1:]
            continue
        if statement is not None:
            yield tuple(statement)
            statement = None
        if not stripped or stripped.startswith("*"):
            continue
        stripped = re.split(r"\s[$;]", stripped, maxsplit=1)[0]
        statement = [path, number, stripped]
    if statement is not None:
        yield tuple(statement)


def parse_number(text, where):
    match = NUMBER.match(text.lower())
    if match is None:
        raise InputError(f"{where}: cannot read '{text}' as a number")
    value = float(match.group(1))
    suffix = match.group(2)
    return value, (SUFFIXES[suffix] if suffix else None)


def split_parameters(tokens, where):
    positional = []
    parameters = {}
    for token in tokens:
        if "=" in token:
            key, _, value = token.partition("=")
            if not key or not value:
                raise InputError(f"{where}: cannot read parameter '{token}'")
            parameters[key.lower()] = value
        elif parameters:
            raise InputError(f"{where}: '{token}' follows the parameters")
        else:
            positional.append(token)
    return positional, parameters


def normalise_assignments(text):
    return re.sub(r"\s*=\s*", "=", text)


def read_netlist(path, netlist=None, seen=None):
    netlist = netlist or Netlist()
    seen = seen if seen is not None else set()
    current = None

    for file, number, text in logical_lines(path, seen):
        where = f"{file}:{number}"
        tokens = normalise_assignments(text).split()
        keyword = tokens[0].lower()

        if keyword == ".subckt":
            if current is not None:
                raise InputError(f"{where}: .subckt inside {current.name}")
            if len(tokens) < 2:
                raise InputError(f"{where}: .subckt without a name")
            ports, _ = split_parameters([t for t in tokens[2:] if t.lower() != "params:"], where)
            name = tokens[1].lower()
            if name in netlist.subcircuits:
                raise InputError(f"{where}: subcircuit {name} is defined twice")
            current = Subcircuit(name, [p.lower() for p in ports], where)
            netlist.subcircuits[name] = current
        elif keyword == ".ends":
            if current is None:
                raise InputError(f"{where}: .ends outside a subcircuit")
            if len(tokens) > 1 and tokens[1].lower() != current.name:
                raise InputError(f"{where}: .ends {tokens[1]} closes {current.name}")
            current = None
        elif keyword == ".end":
            break
        elif keyword in (".option", ".options"):
            for token in tokens[1:]:
                key, _, value = token.partition("=")
                if key.lower() != "scale":
                    continue
                number_value, suffix = parse_number(value, where)
                scale = number_value * (suffix or 1.0)
                if netlist.scale is not None and not math.isclose(netlist.scale, scale):
                    raise InputError(f"{where}: a second, different scale")
                netlist.scale = scale
        elif keyword in (".include", ".inc"):
            if len(tokens) != 2:
                raise InputError(f"{where}: cannot read the include")
            included = tokens[1].strip("'\"")
            if not os.path.isabs(included):
                included = os.path.join(os.path.dirname(file), included)
            read_netlist(included, netlist, seen)
        elif keyword.startswith("."):
            raise InputError(f"{where}: {tokens[0]} is not supported")
        elif current is None:
            raise InputError(f"{where}: element outside a subcircuit")
        elif keyword[0] == "x":
            positional, parameters = split_parameters(tokens[1:], where)
            if len(positional) < 2:
                raise InputError(f"{where}: instance without nets or model")
            model = positional[-1].lower()
            nets = [n.lower() for n in positional[:-1]]
            if MOSFET_MODEL.match(model):
                add_mosfet(current, tokens[0], nets, model, parameters, where)
            else:
                current.instances.append((tokens[0], nets, model, where))
        elif keyword[0] == "m":
            positional, parameters = split_parameters(tokens[1:], where)
            if len(positional) != 5:
                raise InputError(f"{where}: MOSFET needs four nets and a model")
            nets = [n.lower() for n in positional[:4]]
            add_mosfet(current, tokens[0], nets, positional[4].lower(), parameters, where)
        else:
            raise InputError(f"{where}: element {tokens[0]} is not supported")

    if current is not None:
        raise InputError(f"{current.where}: subcircuit {current.name} has no .ends")
    return netlist


def add_mosfet(subcircuit, name, nets, model, parameters, where):
    if len(nets) != 4:
        raise InputError(f"{where}: MOSFET {name} needs drain, gate, source and bulk")
    for required in ("w", "l"):
        if required not in parameters:
            raise InputError(f"{where}: MOSFET {name} states no {required.upper()}")
    drain, gate, source, _ = nets
    subcircuit.devices.append({
        "name": name, "model": model, "where": where,
        "drain": drain, "gate": gate, "source": source,
        "parameters": parameters,
    })


# DEVICE GEOMETRY
def length_um(text, scale, where):
    value, suffix = parse_number(text, where)
    metres = value * suffix if suffix else value * scale
    micrometres = metres * 1e6
    if not PLAUSIBLE_LENGTH[0] <= micrometres <= PLAUSIBLE_LENGTH[1]:
        raise InputError(f"{where}: {text} reads as {micrometres:g} um, check the units")
    return micrometres


def area_um2(text, scale, where):
    value, suffix = parse_number(text, where)
    square_metres = value * suffix if suffix else value * scale * scale
    return square_metres * 1e12


def multiplier(parameters, where):
    total = 1.0
    for key in ("m", "mult"):
        if key in parameters:
            value, suffix = parse_number(parameters[key], where)
            total *= value * (suffix or 1.0)
    if total <= 0:
        raise InputError(f"{where}: multiplier {total:g}")
    return total


def resolve_geometry(netlist):
    scale = netlist.scale if netlist.scale is not None else DEFAULT_SCALE
    for subcircuit in netlist.subcircuits.values():
        for device in subcircuit.devices:
            parameters = device["parameters"]
            where = device["where"]
            width = length_um(parameters["w"], scale, where)
            length = length_um(parameters["l"], scale, where)
            count = multiplier(parameters, where)

            # W is the total width over all fingers in the kit's BSIM4 models,
            # so nf leaves the gate area as it is.
            device["gate_area"] = width * length * count
            device["drain_area"] = area_um2(parameters["ad"], scale, where) * count if "ad" in parameters else None
            device["source_area"] = area_um2(parameters["as"], scale, where) * count if "as" in parameters else None

        for name, nets, model, where in subcircuit.instances:
            child = netlist.subcircuits.get(model)
            if child is None:
                raise InputError(f"{where}: {name} refers to {model}, which the netlist does not define")
            if len(nets) != len(child.ports):
                raise InputError(f"{where}: {name} connects {len(nets)} nets to the {len(child.ports)} ports of {model}")


# NET TRACING
class Load:
    def __init__(self):
        self.gate_area = 0.0
        self.gates = 0
        self.diffusion_area = 0.0
        self.diffusions = 0
        self.diffusions_without_area = 0

    def add(self, other):
        self.gate_area += other.gate_area
        self.gates += other.gates
        self.diffusion_area += other.diffusion_area
        self.diffusions += other.diffusions
        self.diffusions_without_area += other.diffusions_without_area


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def load(self, subcircuit_name, net):
        key = (subcircuit_name, net)
        if key in self.memo:
            return self.memo[key]
        subcircuit = self.netlist.subcircuits[subcircuit_name]
        total = Load()

        for device in subcircuit.devices:
            if device["gate"] == net:
                total.gate_area += device["gate_area"]
                total.gates += 1
            for terminal in ("drain", "source"):
                if device[terminal] != net:
                    continue
                total.diffusions += 1
                if device[f"{terminal}_area"] is None:
                    total.diffusions_without_area += 1
                else:
                    total.diffusion_area += device[f"{terminal}_area"]

        for _, nets, model, _ in subcircuit.instances:
            child = self.netlist.subcircuits[model]
            for index, connected in enumerate(nets):
                if connected == net:
                    total.add(self.load(model, child.ports[index]))

        self.memo[key] = total
        return total


# LEF
def read_lef(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")

    macros = []
    pins = []
    database_units = None
    pin = None
    depth = 0

    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        tokens = line.split("#", 1)[0].split()
        if not tokens:
            continue
        keyword = tokens[0].upper()

        if keyword == "DATABASE":
            if len(tokens) != 4 or tokens[1].upper() != "MICRONS" or tokens[3] != ";":
                raise InputError(f"{where}: cannot read the database units")
            database_units = int(tokens[2])
        elif keyword == "MACRO":
            if len(tokens) != 2:
                raise InputError(f"{where}: cannot read the MACRO line")
            macros.append(tokens[1])
        elif pin is None:
            if keyword == "PIN":
                if len(tokens) != 2 or not macros:
                    raise InputError(f"{where}: cannot read the PIN line")
                pin = {"name": tokens[1], "direction": None, "direction_line": None,
                       "antenna": [], "where": where}
                depth = 0
        elif keyword == "END":
            if len(tokens) == 1:
                depth -= 1
                if depth < 0:
                    raise InputError(f"{where}: END without a block in pin {pin['name']}")
            elif tokens[1] == pin["name"] and depth == 0:
                pins.append(pin)
                pin = None
            else:
                raise InputError(f"{where}: {line.strip()} inside pin {pin['name']}")
        elif keyword == "PORT":
            depth += 1
        elif keyword == "DIRECTION":
            if len(tokens) != 3 or tokens[2] != ";":
                raise InputError(f"{where}: cannot read the DIRECTION line")
            pin["direction"] = tokens[1].upper()
            pin["direction_line"] = number - 1
        elif keyword.startswith("ANTENNA"):
            pin["antenna"].append(keyword)

    if pin is not None:
        raise InputError(f"{pin['where']}: pin {pin['name']} has no END")
    if len(macros) != 1:
        raise InputError(f"{path}: expected one MACRO, found {len(macros)}")
    if database_units is None or database_units <= 0:
        raise InputError(f"{path}: no DATABASE MICRONS, so no precision to round to")
    for entry in pins:
        if entry["direction"] is None:
            raise InputError(f"{entry['where']}: pin {entry['name']} has no DIRECTION")
    return lines, macros[0], pins, database_units


def area_text(area, database_units):
    step = Decimal(1) / Decimal(database_units * database_units)
    steps = math.ceil(round(area / float(step), 6))
    return str((Decimal(steps) * step).quantize(step))


# REPORT
def pin_class(name):
    return re.sub(r"\[\d+\]$", "", name)


def pin_count(count):
    return f"{count:>3} pin{'s' if count != 1 else ' '}"


def summary_lines(kind, values):
    classes = defaultdict(list)
    for name, value in values:
        classes[pin_class(name)].append(float(value))
    for name, areas in classes.items():
        yield (f"{kind:<18} {name:<8} {pin_count(len(areas))}  "
               f"min {min(areas):.6f}  max {max(areas):.6f} um2")


def main():
    arguments = parse_arguments()
    try:
        lines, macro, pins, database_units = read_lef(arguments.lef)
        netlist = read_netlist(arguments.spice)
        resolve_geometry(netlist)

        top = netlist.subcircuits.get(macro.lower())
        if top is None:
            raise InputError(f"{arguments.spice}: no subcircuit {macro}")
        ports = set()
        for port in top.ports:
            if port in ports:
                raise InputError(f"{top.where}: port {port} is listed twice")
            ports.add(port)

        tracer = Tracer(netlist)
        inserts = {}
        gate_values = []
        diffusion_values = []
        skipped_outputs = []

        for pin in pins:
            if pin["direction"] not in ("INPUT", "OUTPUT"):
                continue
            port = pin["name"].lower()
            if port not in ports:
                raise InputError(f"{pin['where']}: pin {pin['name']} is not a port of {top.name} in the netlist")
            load = tracer.load(top.name, port)
            indent = re.match(r"\s*", lines[pin["direction_line"]]).group(0)

            if pin["direction"] == "INPUT":
                if "ANTENNAGATEAREA" in pin["antenna"]:
                    raise InputError(f"{pin['where']}: pin {pin['name']} already has ANTENNAGATEAREA")
                if load.gates == 0:
                    raise InputError(f"{pin['where']}: input {pin['name']} reaches no transistor gate")
                value = area_text(load.gate_area, database_units)
                inserts[pin["direction_line"]] = f"{indent}ANTENNAGATEAREA {value} ;"
                gate_values.append((pin["name"], value))
                detail = f"{load.gates} gates, {load.diffusions} source/drain terminals"
            else:
                if load.diffusions == 0:
                    raise InputError(f"{pin['where']}: output {pin['name']} reaches no source or drain")
                if load.diffusions_without_area or "ANTENNADIFFAREA" in pin["antenna"]:
                    skipped_outputs.append(pin["name"])
                    detail = f"{load.diffusions} source/drain terminals, {load.diffusions_without_area} without AD/AS"
                else:
                    value = area_text(load.diffusion_area, database_units)
                    inserts[pin["direction_line"]] = f"{indent}ANTENNADIFFAREA {value} ;"
                    diffusion_values.append((pin["name"], value))
                    detail = f"{load.diffusions} source/drain terminals"
            if arguments.verbose:
                print(f"{pin['direction'].lower():<6} {pin['name']:<12} "
                      f"gate {load.gate_area:.6f} um2  {detail}")

        if not gate_values:
            raise InputError(f"{arguments.lef}: no input pins")

        # Written beside the target and renamed, so a failed run leaves no copy
        # that make would take as up to date.
        temporary = arguments.output + ".partial"
        with open(temporary, "w") as handle:
            for index, line in enumerate(lines):
                handle.write(line + "\n")
                if index in inserts:
                    handle.write(inserts[index] + "\n")
        os.replace(temporary, arguments.output)
    except InputError as error:
        print(f"sram_antenna_lef: {error}", file=sys.stderr)
        return 1

    scale = netlist.scale if netlist.scale is not None else DEFAULT_SCALE
    print(f"netlist scale {scale * 1e6:g} um ({'stated' if netlist.scale is not None else 'not stated, kit default'})")
    for line in summary_lines("ANTENNAGATEAREA", gate_values):
        print(line)
    for line in summary_lines("ANTENNADIFFAREA", diffusion_values):
        print(line)
    for name in sorted({pin_class(p) for p in skipped_outputs}):
        count = sum(1 for p in skipped_outputs if pin_class(p) == name)
        print(f"{'no ANTENNADIFFAREA':<18} {name:<8} {pin_count(count)}  netlist states no AD/AS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
