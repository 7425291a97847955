"""Puts the PIN blocks of an abstract LEF in the order of the top module's port list, supplies last."""
import re
import sys


def port_order(rtl_path):
    text = open(rtl_path).read()
    header = text[text.index("module simtile"):text.index(");")]
    names = []
    for match in re.finditer(r"(input|output)\s+logic\s*(\[(\d+):(\d+)\])?\s*(\w+)", header):
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            step = -1 if high >= low else 1
            names += [f"{match.group(5)}[{bit}]" for bit in range(high, low + step, step)]
        else:
            names.append(match.group(5))
    return names


def main():
    lef_path, rtl_path, out_path = sys.argv[1:4]
    text = open(lef_path).read()
    blocks = {}
    pattern = re.compile(r"^  PIN (\S+)\n.*?^  END \1\n", re.M | re.S)
    for match in pattern.finditer(text):
        blocks[match.group(1)] = match.group(0)
    if not blocks:
        sys.exit(f"no PIN blocks in {lef_path}")
    supplies = [name for name, block in blocks.items() if re.search(r"USE (POWER|GROUND)", block)]
    order = port_order(rtl_path) + sorted(supplies)
    missing = sorted(set(blocks) ^ set(order))
    if missing:
        sys.exit(f"ports and LEF pins differ: {' '.join(missing)}")
    first = min(match.start() for match in pattern.finditer(text))
    last = max(match.end() for match in pattern.finditer(text))
    between = pattern.sub("", text[first:last])
    if between.strip():
        sys.exit(f"unexpected text between the PIN blocks of {lef_path}")
    with open(out_path, "w") as out:
        out.write(text[:first] + "".join(blocks[name] for name in order) + text[last:])


if __name__ == "__main__":
    main()
