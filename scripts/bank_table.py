#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: bank_table.py BANK_PATHS_TXT CAPTION")
rows = []
judged = {}
with open(sys.argv[1]) as report:
    for line in report:
        fields = line.split()
        if re.match(r"^\d+ +(nw|ne|sw|se) ", line):
            bank, quadrant, stages, length = fields[:4]
            cells = re.findall(r"(-?\d+\.\d) / +(\d+\.\d)", line)
            if len(cells) != int(stages):
                sys.exit(f"bank {bank}: {len(cells)} stage cells for {stages} stages")
            stage_text = [f"{float(slack):+.1f} / {wire}" for slack, wire in cells]
            rows.append([bank, quadrant, stages, length, *stage_text, f"{float(fields[-1]):+.1f}"])
        match = re.match(r"^(PASS|FAIL) (banks|paths|slack|fixed_latency): (.*)", line)
        if match:
            judged[match.group(2)] = (match.group(1), match.group(3))
if len(rows) != 16:
    sys.exit(f"{len(rows)} bank rows, 16 expected")
for name in ("banks", "paths", "slack", "fixed_latency"):
    if name not in judged:
        sys.exit(f"no {name} line in the report")
    if judged[name][0] != "PASS":
        sys.exit(f"{name}: {judged[name][1]}")
stages = max(int(row[2]) for row in rows)
header = ['"Bank"', '"Quadrant"', '"Stages"', '"Read length"'] + [f'"Stage {k}"' for k in range(1, stages + 1)]
print(f".. csv-table:: {sys.argv[2]} (slack in ps, length in um)")
print("   :header: " + ", ".join(header + ['"Worst slack"']))
print()
for row in rows:
    print("   " + ", ".join(row))
worst = min(rows, key=lambda row: float(row[-1]))
longest = max(rows, key=lambda row: float(row[3]))
print()
print(f"worst: bank {worst[0]} {worst[-1]} ps; longest read: bank {longest[0]} {longest[3]} um; {judged['fixed_latency'][1]}",
      file=sys.stderr)
