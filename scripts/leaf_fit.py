#!/usr/bin/env python3
"""Fit how much later a clock leaf clocks its sinks for each register added to it.

Reads the tables of scripts/clock_leaves.tcl for one or more ECO runs, each
taken on the database before the ECO and on the routed result, at the corners
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. A sink present after the ECO and
not before is a register that the ECO added; its gap is the distance (um,
Manhattan) to the nearest sink that the leaf had before. For each leaf that
took new registers the shift of each figure is fitted as

    shift = (a * count + b * sum of gaps) / driver size

where the driver size is the number that ends the driver's cell name
(clkinv_4: 4). The figures are the mean change of the latest and of the
earliest arrival at the leaf's old sinks, and the change of the largest
clock-pin slew among all of its sinks. Leaves that took no register give the
noise of the rest of the ECO (clock nets that the router took up again).

The ratio of the clock-pin slew at tt to that at ss on the database before
the ECO is printed too, since the ECO times only ss and ff.

Usage: leaf_fit.py --run LABEL BEFORE_DIR AFTER_DIR [--run ...]
Each directory holds <corner>.tsv and <corner>.tsv.sinks. Every file must be
there, and a run with no leaf that took a register fails.
"""

import argparse
import csv
import re
import statistics
import sys

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]


def read_table(path):
    try:
        with open(path, newline="") as handle:
            return list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"leaf_fit: cannot read {path}: {error}")


def size_of(cell):
    match = re.search(r"_(\d+)$", cell)
    if not match:
        sys.exit(f"leaf_fit: no drive size in cell name {cell}")
    return int(match.group(1))


def load(directory, corner):
    leaves = {row["leaf"]: row for row in read_table(f"{directory}/{corner}.tsv")}
    sinks = {}
    for row in read_table(f"{directory}/{corner}.tsv.sinks"):
        sinks.setdefault(row["leaf"], {})[row["sink"]] = row
    if not leaves:
        sys.exit(f"leaf_fit: no leaf in {directory}/{corner}.tsv")
    return leaves, sinks


def solve(rows):
    """Least squares of y = a * x1 + b * x2 over rows of (x1, x2, y)."""
    s11 = sum(r[0] * r[0] for r in rows)
    s12 = sum(r[0] * r[1] for r in rows)
    s22 = sum(r[1] * r[1] for r in rows)
    t1 = sum(r[0] * r[2] for r in rows)
    t2 = sum(r[1] * r[2] for r in rows)
    det = s11 * s22 - s12 * s12
    if abs(det) < 1e-12:
        sys.exit("leaf_fit: the fit is singular (too few leaves with new registers)")
    return (t1 * s22 - t2 * s12) / det, (s11 * t2 - s12 * t1) / det


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", nargs=3, action="append", required=True,
                        metavar=("LABEL", "BEFORE", "AFTER"))
    args = parser.parse_args()

    samples = {}  # (corner, figure) -> list of (x1, x2, y, label, leaf)
    noise = {}
    ratios = []
    for label, before_dir, after_dir in args.run:
        taken = 0
        for corner in CORNERS:
            before, before_sinks = load(before_dir, corner)
            after, after_sinks = load(after_dir, corner)
            for leaf, row in after.items():
                if leaf not in before:
                    continue
                old = before_sinks.get(leaf, {})
                now = after_sinks.get(leaf, {})
                kept = [name for name in old if name in now]
                if not kept:
                    continue
                added = [name for name in now if name not in old]
                size = size_of(before[leaf]["cell"])
                late = statistics.mean(float(now[n]["late"]) - float(old[n]["late"]) for n in kept)
                early = statistics.mean(float(now[n]["early"]) - float(old[n]["early"]) for n in kept)
                slew = float(row["slew"]) - float(before[leaf]["slew"])
                if not added:
                    for figure, value in (("late", late), ("early", early), ("slew", slew)):
                        noise.setdefault((corner, figure), []).append(value)
                    continue
                gaps = []
                for name in added:
                    x, y = float(now[name]["x"]), float(now[name]["y"])
                    gaps.append(min(abs(x - float(old[o]["x"])) + abs(y - float(old[o]["y"])) for o in old))
                x1 = len(added) / size
                x2 = sum(gaps) / size
                if corner == CORNERS[0]:
                    taken += 1
                    print(f"{label} leaf {leaf} ({before[leaf]['cell']}): {len(added)} new, gaps "
                          + " ".join(f"{g:.1f}" for g in gaps) + " um")
                for figure, value in (("late", late), ("early", early), ("slew", slew)):
                    samples.setdefault((corner, figure), []).append((x1, x2, value, label, leaf))
        if taken == 0:
            sys.exit(f"leaf_fit: no leaf of run {label} took a register")
        before_ss, _ = load(before_dir, CORNERS[0])
        before_tt, _ = load(before_dir, CORNERS[1])
        for leaf, row in before_ss.items():
            if leaf in before_tt and float(row["slew"]) > 0:
                ratios.append(float(before_tt[leaf]["slew"]) / float(row["slew"]))

    print()
    print("corner        figure  a (ns)   b (ns/um)  leaves  worst residual (ns)  noise median, largest (ns)")
    for corner in CORNERS:
        for figure in ("late", "early", "slew"):
            rows = samples.get((corner, figure), [])
            if len(rows) < 2:
                sys.exit(f"leaf_fit: fewer than two leaves at {corner} {figure}")
            a, b = solve(rows)
            residual = max(abs(r[2] - a * r[0] - b * r[1]) for r in rows)
            quiet = noise.get((corner, figure), [0.0])
            largest = max(quiet, key=abs)
            print(f"{corner:13} {figure:6} {a:+.5f}  {b:+.6f}  {len(rows):6}  {residual:19.4f}"
                  f"  {statistics.median(quiet):+.4f}, {largest:+.4f}")
    print()
    print("per leaf at ss and ff (measured / fitted, ns):")
    fits = {key: solve(rows) for key, rows in samples.items()}
    for index, row in enumerate(samples[(CORNERS[0], "late")]):
        x1, x2, _, label, leaf = row
        parts = []
        for corner, figure in ((CORNERS[0], "late"), (CORNERS[0], "slew"), (CORNERS[1], "slew"),
                               (CORNERS[2], "early")):
            a, b = fits[(corner, figure)]
            measured = samples[(corner, figure)][index][2]
            parts.append(f"{corner[:2]} {figure} {measured:+.4f}/{a * x1 + b * x2:+.4f}")
        print(f"  {label} {leaf}: " + ", ".join(parts))
    print()
    print(f"tt/ss clock-pin slew ratio before the ECO: median {statistics.median(ratios):.3f},"
          f" range {min(ratios):.3f} to {max(ratios):.3f} over {len(ratios)} leaves")


if __name__ == "__main__":
    main()
