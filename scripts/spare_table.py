#!/usr/bin/env python3
"""Print the spare-cell clusters of a layout as an RST table.

Reads reports/spares.txt of a build folder (written by the flow's spare step
at global placement) and the final database's cell positions as listed by
flow/spare_report.tcl (make spare-report), and prints one row per cluster:
its name, the region or grid site it serves, its clock, and the centre of
its cells in the final layout. A missing file or an unread line stops it.
"""

import re
import sys


def fail(message):
    sys.exit(f"spare_table: {message}")


def read_lines(path):
    try:
        with open(path) as handle:
            return [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def main():
    if len(sys.argv) != 3:
        fail("usage: spare_table.py SPARES_TXT SPARE_CELLS_TXT")
    sites = {}
    for line in read_lines(sys.argv[1]):
        words = line.split()
        if len(words) != 7:
            fail(f"unread line in {sys.argv[1]}: {line}")
        sites[words[0]] = {"region": words[1], "clock": words[4]}
    cells = {}
    for line in read_lines(sys.argv[2]):
        match = re.fullmatch(r"(spare_c\d+)_(\w+) (\S+) (\S+) ([\d.]+) ([\d.]+)", line)
        if not match:
            fail(f"unread line in {sys.argv[2]}: {line}")
        cluster, _, master, status, x, y = match.groups()
        if status != "FIRM":
            fail(f"{cluster} has a cell that is {status}")
        cells.setdefault(cluster, []).append((master, float(x), float(y)))
    if set(cells) != set(sites):
        fail("the clusters of the two files differ")
    kinds = {}
    for cluster in cells:
        for master, _, _ in cells[cluster]:
            name = master.split("_ASAP7")[0]
            kinds[name] = kinds.get(name, 0) + 1
    rows = [["Cluster", "Serves", "Clock", "Centre x, y (um)", "Cells"]]
    for cluster in sorted(cells):
        xs = [x for _, x, _ in cells[cluster]]
        ys = [y for _, _, y in cells[cluster]]
        rows.append([cluster, sites[cluster]["region"].replace("_", " "), sites[cluster]["clock"],
                     f"{sum(xs) / len(xs):.1f}, {sum(ys) / len(ys):.1f}", str(len(cells[cluster]))])
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip())
    print(rule)
    for row in rows[1:]:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    print()
    print("Kinds: " + ", ".join(f"{name} {count}" for name, count in sorted(kinds.items())))


if __name__ == "__main__":
    main()
