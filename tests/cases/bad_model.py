#!/usr/bin/env python3
"""Bad timing models for the model check"""

import re
import sys

PIN = 'pin("probe_valid") {'


def change_arc(text):
    """Move probe_valid's rising setup by 20 ps, leaving every other arc alone."""
    start = text.index(PIN)
    timing = text.index("timing_type : setup_rising;", start)
    constraint = text.index("rise_constraint", timing)
    values = re.compile(r'values\("([-0-9.]+)"\)').search(text, constraint)
    moved = float(values.group(1)) + 20.0
    print(f"bad_model: setup of probe_valid at clk rise from {values.group(1)} to {moved:.5f} ps")
    return text[:values.start(1)] + f"{moved:.5f}" + text[values.end(1):]


def unread_line(text):
    """Break the capacitance line of probe_valid."""
    start = text.index(PIN)
    line = re.compile(r"capacitance : ([0-9.]+);").search(text, start)
    print(f"bad_model: capacitance line of probe_valid written without its colon")
    return text[:line.start()] + f"capacitance = {line.group(1)};" + text[line.end():]


def main():
    cases = {"changed_arc": change_arc, "unread_line": unread_line}
    if len(sys.argv) != 4 or sys.argv[1] not in cases:
        print(f"usage: bad_model.py {'|'.join(cases)} MODEL.lib OUT.lib")
        return 2
    with open(sys.argv[2]) as source:
        text = source.read()
    with open(sys.argv[3], "w") as out:
        out.write(cases[sys.argv[1]](text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
