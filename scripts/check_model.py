#!/usr/bin/env python3
"""Timing model check"""

import re
import sys

TOLERANCE_PCT = 2.0
TOLERANCE_PS = 1.0
PREFIXES = ("probe_", "result_", "load_", "s_axi_", "scan_")


class CheckError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def strip_quotes(text):
    return text.strip().strip('"').strip()


def read_liberty(path):
    try:
        with open(path) as source:
            lines = source.read().split("\n")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")

    root = Group("file", [], 0)
    stack = [root]
    pending = ""
    start = 0
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if pending:
            text = pending + " " + text
        else:
            start = number
        if text.endswith("\\"):
            pending = text[:-1].strip()
            continue
        pending = ""
        if not text:
            continue

        # Group opening, closing, simple and complex attributes
        opening = re.fullmatch(r"(\w+)\s*\(([^()]*)\)\s*\{", text)
        # write_timing_model leaves the semicolon off the cell's area
        simple = re.fullmatch(r"(\w+)\s*:\s*([^;]+?)\s*;?", text)
        complex_ = re.fullmatch(r"(\w+)\s*\((.*)\)\s*;", text)
        if opening:
            args = [strip_quotes(arg) for arg in opening.group(2).split(",") if arg.strip()]
            group = Group(opening.group(1), args, start)
            stack[-1].children.append(group)
            stack.append(group)
        elif text == "}":
            if len(stack) == 1:
                raise CheckError(f"{path}:{start}: unmatched closing brace")
            stack.pop()
        elif simple:
            stack[-1].attributes[simple.group(1)] = strip_quotes(simple.group(2))
        elif complex_:
            stack[-1].attributes[complex_.group(1)] = complex_.group(2)
        else:
            raise CheckError(f"{path}:{start}: unparsed line: {text[:80]}")
    if pending or len(stack) != 1:
        raise CheckError(f"{path}: ends inside a group")
    return root


def numbers(text, where):
    values = []
    for item in re.split(r"[\",\s]+", text):
        if not item:
            continue
        try:
            values.append(float(item))
        except ValueError:
            raise CheckError(f"{where}: not a number: {item}")
    return values


def interpolate(axis, values, x):
    if len(axis) != len(values) or not axis:
        raise CheckError("table and axis differ in length")
    if len(axis) == 1:
        return values[0]
    i = 1
    while i < len(axis) - 1 and x > axis[i]:
        i += 1
    x0, x1 = axis[i - 1], axis[i]
    return values[i - 1] + (x - x0) * (values[i] - values[i - 1]) / (x1 - x0)


class Model:
    def __init__(self, path, loads):
        self.path = path
        root = read_liberty(path)
        libraries = root.find("library")
        if len(libraries) != 1:
            raise CheckError(f"{path}: {len(libraries)} library groups")
        library = libraries[0]
        self.name = library.args[0] if library.args else ""
        if library.attributes.get("time_unit") != "1ps":
            raise CheckError(f"{path}: time unit {library.attributes.get('time_unit')}, not 1ps")
        if library.attributes.get("capacitive_load_unit", "").replace(" ", "") != "1,fF":
            raise CheckError(f"{path}: capacitance unit is not 1 fF")

        self.templates = {}
        for template in library.find("lu_table_template"):
            variable = template.attributes.get("variable_1")
            if variable != "total_output_net_capacitance" or "variable_2" in template.attributes:
                raise CheckError(f"{path}:{template.line}: template {template.args[0]} indexed by {variable}")
            axis = numbers(template.attributes.get("index_1", ""), f"{path}:{template.line}")
            self.templates[template.args[0]] = axis

        cells = library.find("cell")
        if len(cells) != 1:
            raise CheckError(f"{path}: {len(cells)} cells")
        self.loads = loads
        self.arcs = {}
        pins = cells[0].find("pin")
        for bus in cells[0].find("bus"):
            pins += bus.find("pin")
        # Index output tables as a top does
        # A top adds the model pin's own capacitance, which holds the block's
        # wire to the pin, to the load on its net.
        self.capacitance = {}
        for pin in pins:
            try:
                self.capacitance[pin.args[0]] = float(pin.attributes.get("capacitance", "0"))
            except ValueError:
                raise CheckError(f"{path}:{pin.line}: capacitance of {pin.args[0]} is not a number")
        for pin in pins:
            for timing in pin.find("timing"):
                self.add_timing(pin.args[0], timing)

    def table(self, group, pin):
        where = f"{self.path}:{group.line}"
        values = numbers(group.attributes.get("values", ""), where)
        template = group.args[0] if group.args else ""
        if template == "scalar":
            if len(values) != 1:
                raise CheckError(f"{where}: scalar table with {len(values)} values")
            return values[0]
        if template not in self.templates:
            raise CheckError(f"{where}: unknown template {template}")
        axis = self.templates[template]
        if "index_1" in group.attributes:
            axis = numbers(group.attributes["index_1"], where)
        if pin not in self.loads:
            raise CheckError(f"{where}: no load for {pin} in the block table")
        return interpolate(axis, values, self.loads[pin] + self.capacitance[pin])

    def add_timing(self, pin, timing):
        kind = timing.attributes.get("timing_type", "combinational")
        related = timing.attributes.get("related_pin", "")
        where = f"{self.path}:{timing.line}"
        tables = {group.kind: group for group in timing.children}
        checks = re.fullmatch(r"(setup|hold)_(rising|falling)", kind)
        edges = re.fullmatch(r"(rising|falling)_edge", kind)
        tree = re.fullmatch(r"(max|min)_clock_tree_path", kind)
        if checks:
            key = (checks.group(1), pin, related, "rise" if checks.group(2) == "rising" else "fall")
            names = ("rise_constraint", "fall_constraint")
        elif edges:
            key = ("clock_to_output", pin, related, "rise" if edges.group(1) == "rising" else "fall")
            names = ("cell_rise", "cell_fall")
        elif kind == "combinational":
            key = ("combinational", related, pin)
            names = ("cell_rise", "cell_fall")
        elif tree:
            if timing.attributes.get("timing_sense") != "positive_unate":
                raise CheckError(f"{where}: clock tree path of {pin} is not positive unate")
            key = (f"clock_tree_{tree.group(1)}", pin)
            names = ("cell_rise", "cell_fall")
        else:
            raise CheckError(f"{where}: timing type {kind} of {pin} is not checked")
        if key in self.arcs:
            raise CheckError(f"{where}: second {' '.join(key)} arc")
        values = [self.table(tables[name], pin) if name in tables else None for name in names]
        if values == [None, None]:
            raise CheckError(f"{where}: {' '.join(key)} arc has no table")
        self.arcs[key] = values


def read_block(path):
    try:
        with open(path) as source:
            lines = source.read().split("\n")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")

    def value(text, where):
        if text == "-":
            return None
        try:
            return float(text)
        except ValueError:
            raise CheckError(f"{where}: not a number: {text}")

    corner = None
    ended = False
    arcs = {}
    early = {}
    loads = {}
    trees = {}
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        fields = line.split()
        if not fields:
            continue
        if ended:
            raise CheckError(f"{where}: text after the end line")
        kind = fields[0]
        if kind == "corner" and len(fields) == 2:
            corner = fields[1]
        elif kind == "load" and len(fields) == 3:
            loads[fields[1]] = value(fields[2], where)
        elif kind in ("setup", "hold") and len(fields) == 6:
            arcs[tuple(fields[:4])] = [value(text, where) for text in fields[4:]]
        elif kind == "clock_to_output" and len(fields) == 8:
            arcs[tuple(fields[:4])] = [value(text, where) for text in fields[4:6]]
            early[tuple(fields[:4])] = [value(text, where) for text in fields[6:]]
        elif kind == "combinational" and len(fields) == 5:
            arcs[tuple(fields[:3])] = [value(text, where) for text in fields[3:]]
        elif kind == "clock_tree" and len(fields) == 7:
            clock, edge = fields[1], fields[2]
            index = 0 if edge == "rise" else 1
            smallest, mean, largest = (value(text, where) for text in fields[4:])
            arcs.setdefault(("clock_tree_min", clock), [None, None])[index] = smallest
            arcs.setdefault(("clock_tree_max", clock), [None, None])[index] = largest
            trees[(clock, edge)] = (int(fields[3]), smallest, mean, largest)
        elif kind == "end" and len(fields) == 1:
            ended = True
        else:
            raise CheckError(f"{where}: unparsed line: {line[:80]}")
    if corner is None or not ended:
        raise CheckError(f"{path}: no corner line or no end line")
    return corner, arcs, early, loads, trees


def interface(port):
    for prefix in PREFIXES:
        if port.startswith(prefix):
            return prefix + "*"
    return port


def main():
    if len(sys.argv) != 3:
        print("usage: check_model.py MODEL.lib BLOCK_TIMING.txt")
        return 2
    model_path, block_path = sys.argv[1:]
    label = "model-check:"
    try:
        corner, block, early, loads, trees = read_block(block_path)
        label = f"model-check: {corner}"
        print(f"{label} reading {model_path}")
        model = Model(model_path, loads)
    except CheckError as error:
        print(f"{label} FAIL {error}")
        print(f"{label} 0 passed, 1 failed")
        return 1
    if not model.name.endswith("_" + corner):
        print(f"{label} FAIL library {model.name} is not the {corner} corner's")
        print(f"{label} 0 passed, 1 failed")
        return 1

    # Compare every arc in either view
    passed = 0
    failed = 0
    counts = {}
    largest = (0.0, "")
    for key in sorted(set(model.arcs) | set(block)):
        name = " ".join(key)
        if key not in block:
            print(f"{label} FAIL {name}: in the model, not in the block's timing")
            failed += 1
            continue
        if key not in model.arcs:
            print(f"{label} FAIL {name}: in the block's timing, missing from the model")
            failed += 1
            continue
        counts[key[0]] = counts.get(key[0], 0) + 1
        for edge, expected, found in zip(("rise", "fall"), block[key], model.arcs[key]):
            if expected is None and found is None:
                continue
            if expected is None or found is None:
                print(f"{label} FAIL {name} {edge}: model {found}, block {expected}")
                failed += 1
                continue
            limit = max(TOLERANCE_PS, TOLERANCE_PCT / 100 * abs(expected))
            if abs(found - expected) > abs(largest[0]):
                largest = (found - expected, f"{name} {edge}")
            if abs(found - expected) > limit:
                print(f"{label} FAIL {name} {edge}: model {found:.1f} ps, block {expected:.1f} ps "
                      f"(limit {limit:.1f} ps)")
                failed += 1
            else:
                passed += 1
    summary = ", ".join(f"{count} {kind.replace('_', ' ')}" for kind, count in sorted(counts.items()))
    print(f"{label} arcs compared: {summary}")
    print(f"{label} largest difference {largest[0]:+.2f} ps, at {largest[1]}")

    # Report the figures that integration reads
    for (clock, edge), (sinks, smallest, mean, largest) in sorted(trees.items()):
        if edge == "rise":
            print(f"{label} {clock} insertion {smallest:.1f} to {largest:.1f} ps, mean {mean:.1f} ps "
                  f"over {sinks} clock pins")
    worst = {}
    for key, values in block.items():
        if key[0] not in ("setup", "hold", "clock_to_output"):
            continue
        group = (key[0], interface(key[1]), key[2])
        late = max(v for v in values if v is not None)
        entry = worst.setdefault(group, [late, None])
        entry[0] = max(entry[0], late)
        if key[0] == "clock_to_output":
            soon = min(v for v in early[key] if v is not None)
            entry[1] = soon if entry[1] is None else min(entry[1], soon)
    spread = max((late - soon, key[1])
                 for key, late_values in block.items() if key[0] == "clock_to_output"
                 for late, soon in zip(late_values, early[key]) if late is not None and soon is not None)
    print(f"{label} clock to output: the early figure lies up to {spread[0]:.1f} ps under the "
          f"model's late one, at {spread[1]}")
    for (kind, ports, clock), (late, soon) in sorted(worst.items()):
        if kind == "clock_to_output":
            print(f"{label} clock to output {ports} from {clock}: {soon:.1f} ps earliest, {late:.1f} ps latest")
        else:
            print(f"{label} {kind} {ports} to {clock}: {late:.1f} ps worst")

    print(f"{label} {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
