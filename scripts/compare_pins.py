#!/usr/bin/env python3
"""Compare the second revision's pins with the base pin plan.

West, south and east pins keep their edge, layer and coordinates. North pins
keep their layer, their x positions and so their order, and sit on the r2
north edge. Both tables come from scripts/pin_table.tcl.
"""
import argparse
import csv
import re
import sys


def read_table(path):
    """Return the die size from the header and the rows by port."""
    with open(path, encoding="utf-8") as handle:
        header = handle.readline()
        match = re.search(r"die ([0-9.]+) x ([0-9.]+) um", header)
        if not match:
            raise SystemExit(f"compare_pins: no die size in the header of {path}")
        rows = {}
        for row in csv.DictReader(handle):
            if row["port"] in rows:
                raise SystemExit(f"compare_pins: {row['port']} twice in {path}")
            rows[row["port"]] = row
    if not rows:
        raise SystemExit(f"compare_pins: no pins in {path}")
    return float(match.group(1)), float(match.group(2)), rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("revision")
    args = parser.parse_args()
    base_width, base_height, base = read_table(args.base)
    width, height, revision = read_table(args.revision)

    problems = []
    if width != base_width:
        problems.append(f"die width {width} against {base_width}")
    if height >= base_height:
        problems.append(f"die height {height} cedes nothing of {base_height}")
    for port in sorted(set(base) - set(revision)):
        problems.append(f"{port} missing")
    for port in sorted(set(revision) - set(base)):
        problems.append(f"{port} not in the base plan")
    counts = {}
    for port in sorted(set(base) & set(revision)):
        old, new = base[port], revision[port]
        edge = old["edge"]
        counts[edge] = counts.get(edge, 0) + 1
        if new["edge"] != edge or new["layer"] != old["layer"]:
            problems.append(f"{port} on {new['edge']} {new['layer']}, base {edge} {old['layer']}")
        elif edge == "north":
            if new["x_um"] != old["x_um"]:
                problems.append(f"{port} at x {new['x_um']}, base {old['x_um']}")
            if abs(float(new["y_um"]) - height) > 0.5:
                problems.append(f"{port} at y {new['y_um']}, off the north edge at {height}")
        elif (new["x_um"], new["y_um"]) != (old["x_um"], old["y_um"]):
            problems.append(f"{port} at ({new['x_um']}, {new['y_um']}), "
                            f"base ({old['x_um']}, {old['y_um']})")

    for problem in problems[:10]:
        print(f"compare_pins: FAIL {problem}")
    summary = ", ".join(f"{counts[edge]} {edge}" for edge in sorted(counts))
    if problems:
        print(f"compare_pins: {len(problems)} differences from the base plan ({summary})")
        return 1
    print(f"compare_pins: PASS, die {width} x {height} um against {base_width} x {base_height} um, "
          f"{summary} pins as in the base plan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
