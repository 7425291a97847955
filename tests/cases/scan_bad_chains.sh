#!/usr/bin/env bash
# two broken chains, which run_scan_shift.sh must fail while it passes the other six. In the
# netlist, positions 300 and 301 of chain 3 swap their scan inputs, so position 300 feeds itself and
# the chain loses a stage. The report gives chain 4 one flop less than it has.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-${NETLIST:-}}
report=${2:-${CHAIN_REPORT:-}}
work=${WORK_DIR:-$root/build/simtile/gatesim/scan_bad_chains}

fail() {
  echo "SCAN BAD CASE FAIL: $*"
  exit 1
}

[[ -n $netlist && -f $netlist ]] || fail "netlist '$netlist' not found"
[[ -n $report && -f $report ]] || fail "chain report '$report' not found"
mkdir -p "$work"

# swapped scan inputs on chain 3
first=$(awk '$1 == "flop" && $2 == 3 && $3 == 300 { gsub(/\\/, "", $5); print $5 }' "$report")
second=$(awk '$1 == "flop" && $2 == 3 && $3 == 301 { gsub(/\\/, "", $5); print $5 }' "$report")
[[ -n $first && -n $second ]] || fail "chain 3 positions 300 and 301 not in $report"
awk -v first="$first" -v second="$second" '
  /^ +[A-Za-z0-9_]+ +[^ ]+ +\(/ {
    instance = $2
    sub(/^\\/, "", instance)
  }
  (instance == first || instance == second) && match($0, /\.SI\([^)]*\)/) {
    if (NR == FNR) {
      scan_input[instance] = substr($0, RSTART, RLENGTH)
    } else {
      sub(/\.SI\([^)]*\)/, instance == first ? scan_input[second] : scan_input[first])
      edits++
    }
  }
  NR != FNR { print }
  END { if (edits != 2) exit 1 }
' "$netlist" "$netlist" > "$work/simtile_bad.v" || fail "cannot swap the scan inputs of $first and $second"

# chain 4 one flop short in the report
awk '
  $1 == "chain" && $2 == 4 { last = $5 - 1; $5 = last }
  $1 == "flop" && $2 == 4 && $3 == last { next }
  { print }
' "$report" > "$work/chains_bad.txt" || fail "cannot shorten chain 4"

WORK_DIR=$work/run "$root/scripts/run_scan_shift.sh" "$work/simtile_bad.v" "$work/chains_bad.txt" > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"

[[ $status -ne 0 ]] || fail "run_scan_shift.sh passed both broken chains"
for chain in 0 1 2 5 6 7; do
  grep -q "^chain $chain: .*: PASS$" "$work/run.log" || fail "chain $chain did not pass"
done
for chain in 3 4; do
  grep -q "^chain $chain: .*: FAIL$" "$work/run.log" || fail "chain $chain was not failed"
done
echo "SCAN BAD CASE PASS: chains 3 and 4 failed, the other six passed"
