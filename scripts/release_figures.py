#!/usr/bin/env python3
"""Print the figures of built layouts side by side, as an RST table.

Each column is given as LABEL=BUILD,SIGNOFF[,CHECK[,MAKELOG]]:

- BUILD is the revision's build folder (build/hje/REV), whose
  reports/hold_census.txt (make hold-census), reports/tree_final.txt
  (make finish) and reports/cells.txt (the flow's cell table, whose last
  eco_final line gives the spare cells; a table without the spares field
  is from a layout without spares, counted 0) are read;
- SIGNOFF is sign-off's folder of that revision (build/signoff/hje-REV), whose
  report.json gives cells, area, power, slack, clock and wire figures;
- CHECK is the printed output of the project's floorplan check on the final
  database (make check-floorplan), for the routed utilization;
- MAKELOG is the printed output of the make run that built the layout, whose
  'STAGE: done in N s' lines give the flow minutes.

A missing file, section or line stops the script with an error, except that a
column without CHECK or MAKELOG prints 'not measured' in those rows.
"""

import json
import re
import sys

CENSUS_CLASSES = [
    ("scan link", "Hold cells, scan links"),
    ("input port register", "Hold cells, input port registers"),
    ("functional register", "Hold cells, functional registers"),
    ("macro address", "Hold cells, macro addresses"),
    ("macro write data", "Hold cells, macro write data"),
    ("macro control", "Hold cells, macro control"),
    ("output port", "Hold cells, output ports"),
]
STAGES = ["synth", "floorplan", "pdn", "global_place", "place", "clock", "global_route",
          "route", "extract", "eco", "eco_hold", "eco_final", "recover", "finish"]


def fail(message):
    sys.exit(f"release_figures: {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def census(build):
    text = read(f"{build}/reports/hold_census.txt")
    rows = {}
    for name, _ in CENSUS_CLASSES:
        match = re.search(rf"^{name} +all +(\d+) +([\d.]+) ", text, re.M)
        if not match:
            fail(f"no class '{name}' in {build}/reports/hold_census.txt")
        rows[name] = (int(match.group(1)), float(match.group(2)))
    match = re.search(r"^total +distinct cells +(\d+) +([\d.]+)", text, re.M)
    if not match:
        fail(f"no total in {build}/reports/hold_census.txt")
    rows["total"] = (int(match.group(1)), float(match.group(2)))
    return rows


def spares(build):
    text = read(f"{build}/reports/cells.txt")
    lines = re.findall(r"^cells: eco_final .*$", text, re.M)
    if not lines:
        fail(f"no eco_final line in {build}/reports/cells.txt")
    match = re.search(r"  spares (\d+) \(([\d.]+) um2\)$", lines[-1])
    if not match:
        if "spares" in lines[-1]:
            fail(f"unread spares field in {build}/reports/cells.txt: {lines[-1]}")
        return 0, 0.0
    return int(match.group(1)), float(match.group(2))


def tree(build):
    text = read(f"{build}/reports/tree_final.txt")
    match = re.search(r"^clk insertion over (\d+) registers: mean ([\d.]+) ps, min ([\d.]+) ps, "
                      r"max ([\d.]+) ps", text, re.M)
    if not match:
        fail(f"no clk insertion line in {build}/reports/tree_final.txt")
    return float(match.group(2)), float(match.group(4)) - float(match.group(3))


def utilization(path):
    text = read(path)
    match = re.search(r"^check: (PASS|FAIL) utilization \(\w+, routed, ([\d.]+)% of the free area", text, re.M)
    if not match:
        fail(f"no utilization line in {path}")
    return f"{match.group(2)}% ({match.group(1)})"


def minutes(path):
    text = read(path)
    seconds = {}
    for stage, value in re.findall(r"^([a-z_]+): done in (\d+) s$", text, re.M):
        if stage.startswith("recover_"):
            stage = "recover"
        if stage in STAGES:
            seconds[stage] = seconds.get(stage, 0) + int(value)
    missing = [stage for stage in STAGES if stage not in seconds]
    if missing:
        fail(f"no time for {', '.join(missing)} in {path}")
    return seconds


def column(spec):
    if "=" not in spec:
        fail(f"column '{spec}' is not LABEL=BUILD,SIGNOFF[,CHECK[,MAKELOG]]")
    label, paths = spec.split("=", 1)
    parts = paths.split(",")
    if len(parts) < 2 or len(parts) > 4:
        fail(f"column '{spec}' is not LABEL=BUILD,SIGNOFF[,CHECK[,MAKELOG]]")
    build, signoff = parts[0], parts[1]
    report = json.loads(read(f"{signoff}/report.json"))
    figures = report.get("figures")
    if not figures:
        fail(f"no figures in {signoff}/report.json")

    def figure(name):
        if name not in figures:
            fail(f"no figure {name} in {signoff}/report.json")
        return figures[name]

    values = {"label": label, "verdict": report.get("verdict", "none")}
    values["Die area"] = f"{figure('die_width_um'):.2f} x {figure('die_height_um'):.2f} um, {figure('die_area_um2'):,.1f} um2"
    values["Core area"] = f"{figure('core_width_um'):.2f} x {figure('core_height_um'):.2f} um, {figure('core_area_um2'):,.1f} um2"
    spare_count, spare_area = spares(build)
    values["Cells, spares apart"] = f"{figure('placed_cells') - spare_count:,}"
    values["Spare cells"] = f"{spare_count:,}, {spare_area:.1f} um2"
    values["Cell area, um2 (spares included)"] = f"{figure('cell_area_um2'):,.1f}"
    rows = census(build)
    for name, title in CENSUS_CLASSES:
        count, area = rows[name]
        values[title] = f"{count:,}, {area:.1f} um2"
    count, area = rows["total"]
    values["Hold and delay cells, distinct"] = f"{count:,}, {area:.1f} um2"
    values["Routed utilization (project check)"] = utilization(parts[2]) if len(parts) > 2 and parts[2] \
        else "not measured"
    values["Total power at TT, workload"] = f"{figure('power_mw'):.2f} mW"
    values["Leakage power at TT"] = f"{figure('leakage_power_mw'):.3f} mW"
    for kind in ("setup", "hold"):
        values[f"{kind.capitalize()} WNS, SS / TT / FF"] = " / ".join(
            f"{1e3 * figure(f'{kind}_slack_func_{corner}_ns'):+.1f}" for corner in ("SS", "TT", "FF")) + " ps"
    mean, spread = tree(build)
    values["clk insertion at SS, mean"] = f"{mean:.1f} ps"
    values["clk register skew at SS"] = f"{spread:.1f} ps"
    values["Port register skew, worst"] = f"{1e3 * figure('port_skew_ns'):.1f} ps"
    values["Wire length"] = f"{figure('wire_length_um') / 1e3:,.1f} mm"
    if len(parts) > 3 and parts[3]:
        seconds = minutes(parts[3])
        for stage in ("clock", "global_route", "route", "eco", "eco_hold", "eco_final", "recover"):
            values[f"Minutes, {stage}"] = f"{seconds[stage] / 60:.1f}"
        values["Minutes, synthesis to GDS"] = f"{sum(seconds.values()) / 60:.1f}"
    else:
        for stage in ("clock", "global_route", "route", "eco", "eco_hold", "eco_final", "recover"):
            values[f"Minutes, {stage}"] = "not measured"
        values["Minutes, synthesis to GDS"] = "not measured"
    return values


def main():
    if len(sys.argv) < 2:
        fail(__doc__.strip().splitlines()[0] + " Usage: release_figures.py LABEL=BUILD,SIGNOFF[,CHECK[,MAKELOG]] ...")
    columns = [column(spec) for spec in sys.argv[1:]]
    keys = [key for key in columns[0] if key not in ("label", "verdict")]
    headers = ["Figure"] + [values["label"] for values in columns]
    body = [[key] + [values[key] for values in columns] for key in keys]
    body.append(["Sign-off verdict"] + [values["verdict"] for values in columns])
    widths = [max(len(row[index]) for row in [headers] + body) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(headers, widths)).rstrip())
    print(rule)
    for row in body:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
