#!/usr/bin/env python3
"""Split the nets that an ECO routed again by why they were routed.

Compares the DEF of the database before the ECO with the DEF of its result.
A net is routed again when its routing text differs, or when it is new. Each
such net falls in one class:

  edited   the ECO changed its pins: a new net, or an old net that gained or
           lost a pin (a new load, an input moved to a nearer buffer of its
           tree, a buffer put in front of new loads, a scan link)
  touched  its pins are the same, but a cell on it was created, placed,
           moved or resized by the ECO
  router   its pins and cells are the same: the router took it up on its own

Nets of the third class that carry USE CLOCK are listed by name. With the
leaf tables of scripts/clock_leaves.tcl before and after the ECO, each listed
clock net that drives registers is given the change of its sinks' latest
arrival at ss and earliest arrival at ff.

Usage: reroute_split.py BEFORE.def AFTER.def [--leaves BEFORE_DIR AFTER_DIR]
A DEF without a NETS or COMPONENTS section, or a net entry that cannot be
read, stops the script with an error.
"""

import argparse
import csv
import re
import statistics
import sys


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"reroute_split: cannot read {path}: {error}")
    components = section(text, "COMPONENTS", path)
    nets = section(text, "NETS", path)
    cells = {}
    for entry in entries(components):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            sys.exit(f"reroute_split: unreadable component in {path}: {entry[:80]}")
        cells[match.group(1)] = (match.group(2), " ".join(match.group(3).split()))
    result = {}
    for entry in entries(nets):
        match = re.match(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            sys.exit(f"reroute_split: unreadable net in {path}: {entry[:80]}")
        name, body = match.group(1), match.group(2)
        head, _, rest = body.partition("+")
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
        use = re.search(r"\+\s*USE\s+(\S+)", body)
        routed = re.search(r"\+\s*(ROUTED|FIXED|COVER)\b(.*)", body, re.S)
        wire = " ".join(routed.group(2).split()) if routed else ""
        result[name] = {"pins": pins, "use": use.group(1) if use else "SIGNAL", "wire": wire}
    if not result:
        sys.exit(f"reroute_split: no net in {path}")
    return cells, result


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not match:
        sys.exit(f"reroute_split: no {name} section in {path}")
    return match.group(1)


def entries(body):
    """Entries of a DEF section: each starts with '-' and ends with ';'."""
    for chunk in body.split(";"):
        chunk = chunk.strip()
        if chunk:
            if not chunk.startswith("-"):
                sys.exit(f"reroute_split: unexpected text {chunk[:80]}")
            yield chunk


def leaf_shifts(before_dir, after_dir, corner, column):
    def sinks(directory):
        path = f"{directory}/{corner}.tsv.sinks"
        try:
            with open(path, newline="") as handle:
                rows = list(csv.DictReader(handle, delimiter="\t"))
        except OSError as error:
            sys.exit(f"reroute_split: cannot read {path}: {error}")
        table = {}
        for row in rows:
            table.setdefault(row["leaf"], {})[row["sink"]] = float(row[column])
        return table
    before, after = sinks(before_dir), sinks(after_dir)
    shifts = {}
    for leaf, old in before.items():
        now = after.get(leaf, {})
        kept = [name for name in old if name in now]
        if kept:
            shifts[leaf] = statistics.mean(now[n] - old[n] for n in kept)
    return shifts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--leaves", nargs=2, metavar=("BEFORE_DIR", "AFTER_DIR"))
    args = parser.parse_args()
    cells_before, nets_before = read_def(args.before)
    cells_after, nets_after = read_def(args.after)

    classes = {"edited": [], "touched": [], "router": []}
    for name, net in nets_after.items():
        old = nets_before.get(name)
        if old is not None and old["wire"] == net["wire"]:
            continue
        if old is None or old["pins"] != net["pins"]:
            classes["edited"].append(name)
            continue
        changed = any(cells_before.get(inst) != cells_after.get(inst)
                      for inst, _ in net["pins"] if inst != "PIN")
        classes["touched" if changed else "router"].append(name)
    removed = [name for name in nets_before if name not in nets_after]
    total = sum(len(names) for names in classes.values())
    print(f"nets routed again: {total}")
    for key in ("edited", "touched", "router"):
        print(f"  {key}: {len(classes[key])}")
    print(f"nets removed with the replaced logic: {len(removed)}")
    clocks = sorted(name for name in classes["router"] if nets_after[name]["use"] == "CLOCK")
    print(f"clock nets that the router took up on its own: {len(clocks)}")
    late = early = {}
    if args.leaves:
        late = leaf_shifts(*args.leaves, "ss_100C_1v60", "late")
        early = leaf_shifts(*args.leaves, "ff_n40C_1v95", "early")
    for name in clocks:
        detail = ""
        if name in late:
            detail = f": sinks later by {1000 * late[name]:+.1f} ps at ss, {1000 * early.get(name, 0.0):+.1f} ps at ff"
        elif args.leaves:
            detail = ": drives no register"
        print(f"  {name}{detail}")
    signal = [name for name in classes["router"] if nets_after[name]["use"] != "CLOCK"]
    print(f"signal nets that the router took up on its own: {len(signal)}")
    for name in sorted(signal)[:20]:
        print(f"  {name}")
    if len(signal) > 20:
        print(f"  and {len(signal) - 20} more")


if __name__ == "__main__":
    main()
