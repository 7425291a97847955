#!/usr/bin/env bash
# the ld_ready register loses its D input, so it keeps its power-up X through reset and
# run_xcheck.sh must reject the netlist
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-${NETLIST:-}}
work=${WORK_DIR:-$root/build/simtile/gatesim/xcheck_ready_undriven}

[[ -n $netlist && -f $netlist ]] || { echo "XCHECK BAD CASE FAIL: netlist '$netlist' not found"; exit 1; }
mkdir -p "$work"

awk '
  /^ +[A-Za-z0-9_]+ +[^ ]+ +\(/ {
    instance = $2
    sub(/^\\/, "", instance)
  }
  instance == "u_load_skid.ready_q_reg" && /\.D\(/ {
    sub(/\.D\([^)]*\)/, ".D(xcheck_undriven)")
    edits++
  }
  { print }
  END { if (edits != 1) exit 1 }
' "$netlist" > "$work/simtile_bad.v" || { echo "XCHECK BAD CASE FAIL: u_load_skid.ready_q_reg not found"; exit 1; }

WORK_DIR=$work/run "$root/scripts/run_xcheck.sh" "$work/simtile_bad.v" > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"

if [[ $status -eq 0 ]]; then
  echo "XCHECK BAD CASE FAIL: the check passed a netlist with an undriven ld_ready register"
  exit 1
fi
if ! grep -q '^FAIL cycle [0-9]*: ld_ready is x' "$work/run.log"; then
  echo "XCHECK BAD CASE FAIL: the check failed, but not on an unknown ld_ready"
  exit 1
fi
echo "XCHECK BAD CASE PASS: the undriven ld_ready register was rejected"
