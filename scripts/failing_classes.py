#!/usr/bin/env python3
"""Failing setup endpoints by unit and path class, from report_failing.tcl's summary.

    failing_classes.py SUMMARY_FILE

A path belongs to the first class that matches: ports (from an input or to an
output), clock-gate enables (to an ICG's ENA), SRAM (from or to a macro), LSE
multiply and rescale, exp2, LSE other, dot-unit accumulate, crossbar, then the
unit of its endpoint. A line that cannot be parsed stops the script.
"""

import collections
import re
import sys

CLASSES = [
    ("ports", lambda start, end: "/" not in start or "/" not in end),
    ("clock-gate enables", lambda start, end: re.search(r"u_icg/ENA$", end)),
    ("SRAM", lambda start, end: "u_macro" in start or "u_macro" in end),
    ("LSE multiply and rescale", lambda start, end: re.match(r"u_lse_unit\.(u_multiply|u_history|u_accumulate|u_quantizer)", end)),
    ("exp2", lambda start, end: end.startswith("u_lse_unit.u_exp2")),
    ("LSE other", lambda start, end: end.startswith("u_lse_unit")),
    ("dot-unit accumulate", lambda start, end: re.match(r"u_dot_array\.g_row\[\d+\]\.g_column\[\d+\]\.u_unit", end)),
    ("crossbar", lambda start, end: end.startswith("u_crossbar")),
]


def classify(start, end):
    for name, match in CLASSES:
        if match(start, end):
            return name
    return re.sub(r"\[\d+\]", "[*]", end.split(".")[0].split("/")[0])


def main(path):
    paths, seen = [], False
    for line in open(path):
        words = re.sub(r"\([^)]*\)", "", line).split()
        if not words or set(line.strip()) <= {"-"} or words[0] in ("Startpoint", "No"):
            seen = seen or bool(words)
            continue
        if len(words) != 3:
            sys.exit(f"unparsed line: {line.rstrip()}")
        start, end, slack = words[0], words[1], float(words[2])
        if slack < 0:
            paths.append((start, end, slack))
    if not seen:
        sys.exit(f"{path} holds no summary")
    groups = collections.defaultdict(list)
    units = collections.defaultdict(list)
    for start, end, slack in paths:
        groups[classify(start, end)].append(slack)
        unit = ".".join(end.split(".")[:2]) if end.startswith("u_lse_unit.u_") else end.split(".")[0]
        units[re.sub(r"_reg/.*|/.*", "", re.sub(r"\[\d+\]", "[*]", unit))].append(slack)
    print(f"{len(paths)} failing endpoints at SS")
    for title, table in (("class", groups), ("unit of the endpoint", units)):
        print(f"\n{title:32s} {'endpoints':>9s} {'worst ps':>9s} {'total ps':>10s}")
        for name, slacks in sorted(table.items(), key=lambda item: min(item[1])):
            print(f"{name:32s} {len(slacks):9d} {min(slacks):9.1f} {sum(slacks):10.1f}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
