#!/usr/bin/env bash
# a grade that does not drop into the site of release 1.0, which check_site.py must fail: in a copy
# of the grade's abstract, res_ready moves one M4 track (0.048 um) along the east edge and one VSS
# strap moves 1 um east; in a copy of the grade's configuration, one VDD bump site moves 2 um; in a
# copy of the clock tree log, the mean insertion at FF lies 5 ps below the window. Each must give
# its FAIL line.
set -uo pipefail

reference_lef=$1
grade_lef=$2
reference_toml=$3
grade_toml=$4
clock_log=$5
released=$6
low=$7
high=$8
work=${WORK_DIR:?WORK_DIR names the folder for the bad inputs}

fail() {
  echo "SITE BAD CASE FAIL: $*"
  exit 1
}

for file in "$reference_lef" "$grade_lef" "$reference_toml" "$grade_toml" "$clock_log"; do
  [[ -f $file ]] || fail "$file not found"
done
mkdir -p "$work"

# res_ready one track further north, the first VSS strap 1 um east
awk '
  /^  PIN res_ready$/ { pin = "res_ready" }
  /^  PIN VSS$/ { pin = "VSS" }
  /^  END / { pin = "" }
  pin == "res_ready" && $1 == "RECT" && !moved_pin {
    $3 = sprintf("%.3f", $3 + 0.048); $5 = sprintf("%.3f", $5 + 0.048); moved_pin = 1
    $0 = "        " $0
  }
  pin == "VSS" && $1 == "RECT" && !moved_strap {
    $2 = sprintf("%.3f", $2 + 1); $4 = sprintf("%.3f", $4 + 1); moved_strap = 1
    $0 = "        " $0
  }
  { print }
  END { if (!moved_pin || !moved_strap) exit 1 }
' "$grade_lef" > "$work/bad.lef" || fail "res_ready or VSS has no rectangle in $grade_lef"

# the first VDD bump site 2 um north
python3 - "$grade_toml" > "$work/bad.toml" <<'PYTHON' || fail "no VDD bump site in $grade_toml"
import re, sys
text = open(sys.argv[1]).read()
match = re.search(r'sources\.VDD = \[\s*\["M9", ([0-9.]+), ([0-9.]+)\]', text)
if not match:
    sys.exit(1)
sys.stdout.write(text[:match.start(2)] + f"{float(match.group(2)) + 2:.3f}" + text[match.end(2):])
PYTHON

# the mean insertion at FF 5 ps short of the window below release 1.0's, whatever the grade's own
released_ff=$(tr ',' '\n' <<< "$released" | sed -n 's/^FF=//p')
[[ -n $released_ff ]] || fail "no FF figure in $released"
awk -v mean="$released_ff" -v low="$low" '
  /^FF: [0-9]+ registers, insertion delay / {
    for (i = 1; i <= NF; i++) if ($(i + 1) == "mean,") $i = sprintf("%.1f", mean + low - 5)
  }
  { print }
' "$clock_log" > "$work/bad_clock.log"
cmp -s "$clock_log" "$work/bad_clock.log" && fail "no FF insertion line in $clock_log"

if python3 "$(dirname "$0")/../../scripts/check_site.py" "$reference_lef" "$work/bad.lef" "$reference_toml" \
    "$work/bad.toml" "$work/bad_clock.log" "$released" "$low" "$high" > "$work/check_site_bad.log" 2>&1; then
  cat "$work/check_site_bad.log"
  fail "check_site.py passed a grade that does not fit the site"
fi
cat "$work/check_site_bad.log"
for item in pin_shapes bump_sites insertion_FF; do
  grep -q "^FAIL $item" "$work/check_site_bad.log" || fail "no FAIL $item"
done
echo "SITE BAD CASE PASS: check_site.py failed pin_shapes, bump_sites and insertion_FF"
