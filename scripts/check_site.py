#!/usr/bin/env python3
"""Whether a speed grade drops into the site of release 1.0.

Compares the grade's abstract with release 1.0's (die size, every pin's name,
direction, use, layers and rectangles), the grade's bump sites with release
1.0's and with the supply straps of its own abstract, and the grade's mean
register insertion delay at each corner with release 1.0's, within the window
that the link partners' hold margins allow.

    check_site.py REFERENCE_LEF GRADE_LEF REFERENCE_TOML GRADE_TOML CLOCK_LOG \
                  CORNER=PS[,CORNER=PS] LOW_PS HIGH_PS

CLOCK_LOG is the output of scripts/check_clock_tree.tcl on the grade's routed
database. Each result is a PASS or FAIL line; the exit status is 1 on any
FAIL, and a file that cannot be read or parsed is a FAIL.
"""

import re
import sys
import tomllib

failures = 0


def judge(name, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures += 1


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        judge("load", False, f"{path}: {error.strerror}")
        sys.exit(1)


def read_abstract(path):
    """(size, {pin: (direction, use, {(layer, rect), ...})}) of the one macro in a LEF."""
    text = read_text(path)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        judge("load", False, f"{path} has no SIZE")
        sys.exit(1)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", body)
        use = re.search(r"USE\s+(\S+)\s*;", body)
        shapes, layer = set(), None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) < 6:
                    judge("load", False, f"{path}: pin {name} has a rectangle without a layer or corners: {line.strip()}")
                    sys.exit(1)
                shapes.add((layer, tuple(round(float(word), 4) for word in words[1:5])))
        if not direction or not use or not shapes:
            judge("load", False, f"{path}: pin {name} lacks a direction, a use or a shape")
            sys.exit(1)
        pins[name] = (direction[1], use[1], shapes)
    if not pins:
        judge("load", False, f"{path} has no pins")
        sys.exit(1)
    return tuple(float(value) for value in size.groups()), pins


def read_sources(path):
    with open(path, "rb") as handle:
        try:
            config = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            judge("load", False, f"{path}: {error}")
            sys.exit(1)
    sources = config.get("power", {}).get("sources", {})
    if not sources:
        judge("load", False, f"{path} lists no [power] sources")
        sys.exit(1)
    return {net: sorted(tuple(point) for point in points) for net, points in sources.items()}


def read_insertion(path):
    """{corner: mean} from the lines 'SS: N registers, insertion delay A min, B mean, C max ps'."""
    means = {}
    for corner, mean in re.findall(r"^(\w+): \d+ registers, insertion delay \S+ min, (\S+) mean", read_text(path), re.M):
        means[corner] = float(mean)
    return means


def main(argv):
    if len(argv) != 9:
        print(__doc__)
        judge("arguments", False, f"{len(argv) - 1} given, 8 wanted")
        return 1
    reference_lef, grade_lef, reference_toml, grade_toml, clock_log, released, low, high = argv[1:]
    low, high = float(low), float(high)

    # die and pins
    reference_size, reference_pins = read_abstract(reference_lef)
    size, pins = read_abstract(grade_lef)
    judge("die", size == reference_size, f"{size[0]:g} x {size[1]:g} um, release 1.0 {reference_size[0]:g} x {reference_size[1]:g} um")
    missing = sorted(set(reference_pins) - set(pins))
    extra = sorted(set(pins) - set(reference_pins))
    judge("pin_names", not missing and not extra,
          f"{len(pins)} pins; missing {missing[:5] or 'none'}; not in release 1.0 {extra[:5] or 'none'}")
    moved = []
    for name in sorted(set(pins) & set(reference_pins)):
        if pins[name] != reference_pins[name]:
            moved.append(name)
    judge("pin_shapes", not moved,
          f"{len(set(pins) & set(reference_pins)) - len(moved)} pins with equal direction, use, layers and rectangles"
          + (f"; differing: {', '.join(moved[:8])}" + (" ..." if len(moved) > 8 else "") if moved else ""))

    # bump sites: release 1.0's list, each on a strap of its net in the grade's abstract
    reference_sources, sources = read_sources(reference_toml), read_sources(grade_toml)
    judge("bump_sites", sources == reference_sources,
          ", ".join(f"{net} {len(points)}" for net, points in sorted(sources.items())) + " source points, against release 1.0's list")
    off = []
    for net, points in sources.items():
        for layer, x, y in points:
            on = any(layer_of == layer and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]
                     for layer_of, rect in pins.get(net, ("", "", set()))[2])
            if not on:
                off.append(f"{net} {layer} ({x}, {y})")
    judge("bump_straps", not off, "every bump site lies on a supply pin of its net" if not off else f"off the straps: {', '.join(off[:5])}")

    # mean register insertion at each corner
    means = read_insertion(clock_log)
    for pair in released.split(","):
        corner, value = pair.split("=")
        value = float(value)
        if corner not in means:
            judge(f"insertion_{corner}", False, f"{clock_log} gives no mean insertion at {corner}")
            continue
        delta = means[corner] - value
        judge(f"insertion_{corner}", low <= delta <= high,
              f"mean {means[corner]:.1f} ps, release 1.0 {value:.1f} ps, difference {delta:+.1f} ps, window {low:+g} to {high:+g} ps")

    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
