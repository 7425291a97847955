#!/usr/bin/env python3

import re
import sys

# quadrant to buffer and operand kind, as the crossbar assigns them
QUADRANTS = {"nw": (0, "A"), "ne": (0, "B"), "sw": (1, "A"), "se": (1, "B")}

CLASSES = [
    ("u_quadrant_", "operand bank"),
    ("u_scale_store.", "scale store"),
    ("u_lse_unit.u_row_state", "row state"),
    ("u_lse_unit.u_column_partial", "column partials"),
    ("u_lse_unit.u_history", "history"),
]


def fail(message):
    print(f"DUTY FAIL: {message}")
    sys.exit(1)


def classify(instance):
    for prefix, name in CLASSES:
        if instance.startswith(prefix):
            return name
    fail(f"no class for {instance}")


def main(log_path, run_name):
    macros, runs = [], []
    for line in open(log_path):
        words = line.split()
        if words[:2] == ["DUTY", "macro"]:
            path, macro = words[2], words[3]
            counts = [int(word) for word in words[4:10]]
            instance = re.sub(r"^[^.]+\.[^.]+\.", "", path).removesuffix(".u_duty") + ".u_macro"
            macros.append((instance, macro, *counts))
        elif words[:2] == ["DUTY", "run"]:
            runs.append([int(word) for word in words[3:7]])

    if len(runs) != 1:
        fail(f"{len(runs)} sequencer counts in {log_path}, expected one")
    cycles, running_cycles, computing0, computing1 = runs[0]
    computing = [computing0, computing1]
    if len(macros) != 20:
        fail(f"{len(macros)} macros in {log_path}, expected 20")
    for instance, _, total, _, _, running, _, _ in macros:
        if total != cycles or running != running_cycles:
            fail(f"{instance} counted {total} and {running} cycles, the sequencer {cycles} and {running_cycles}")

    print(f"workload run on the RTL ({run_name})")
    print(f"{cycles} cycles in the run, {running_cycles} after reset")
    print(f"buffer 0 computing in {computing[0]} cycles, buffer 1 in {computing[1]}")
    print()

    # one line per macro
    header = ("instance", "macro", "class", "ce high", "reads", "writes", "duty", "after reset",
              "reads while computing")
    rows = []
    classes = {}
    for instance, macro, total, enabled, written, running, running_enabled, _ in macros:
        name = classify(instance)
        read = enabled - written
        computing_share = ""
        if name == "operand bank":
            quadrant = re.match(r"u_quadrant_(\w\w)\.", instance).group(1)
            buffer, kind = QUADRANTS[quadrant]
            name = f"operand bank, buffer {buffer} {kind}"
            computing_share = f"{read / computing[buffer]:.4f}"
            for part, count in (("operand banks, computing buffer reads", read),
                                ("operand banks, loading buffer writes", written)):
                classes.setdefault(part, []).append(count)
        else:
            classes.setdefault(name, []).append(enabled)
        rows.append((instance, macro, name, str(enabled), str(read), str(written), f"{enabled / total:.4f}",
                     f"{running_enabled / running:.4f}", computing_share))
    print_table(header, rows)
    print()
    if len(classes.get("operand banks, computing buffer reads", [])) != 16:
        fail("the sixteen operand banks were not all found")

    # one line per class
    header = ("class", "macros", "ce high", "duty each", "enabled per cycle")
    rows = []
    total_enabled = 0
    order = ["operand banks, computing buffer reads", "operand banks, loading buffer writes",
             *[name for _, name in CLASSES[1:]]]
    for name in order:
        counts = classes[name]
        total_enabled += sum(counts)
        rows.append((name, str(len(counts)), str(sum(counts)), f"{sum(counts) / len(counts) / cycles:.4f}",
                     f"{sum(counts) / cycles:.4f}"))
    rows.append(("all macros", str(len(macros)), str(total_enabled), f"{total_enabled / len(macros) / cycles:.4f}",
                 f"{total_enabled / cycles:.4f}"))
    print_table(header, rows)


def print_table(header, rows):
    widths = [max(len(row[i]) for row in [header, *rows]) for i in range(len(header))]
    for row in [header, *rows]:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())


if __name__ == "__main__":
    if len(sys.argv) != 3:
        fail("usage: duty_summary.py RUN_LOG RUN_NAME")
    main(sys.argv[1], sys.argv[2])
