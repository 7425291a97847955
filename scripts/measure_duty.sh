#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
work=${WORK_DIR:-$root/build/duty}
period=${PERIOD_NS:-1.176}
python=${PYTHON_EXE:-python3}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "DUTY FAIL: $*"
  exit 1
}

cd "$root" || fail "cannot enter $root"
command -v verilator > /dev/null || fail "verilator not found"
mkdir -p "$work" || fail "cannot create $work"
rm -f "$work/build.log" "$work/run.log" "$work/duty.txt"

# rtl and bench files in the order of design.json, and the workload's plusargs
mapfile -t design_files < <("$python" -c '
import json
design = json.load(open("design.json"))
print(*design["files"], *design["bench"]["files"], sep="\n")')
plusargs=$("$python" -c '
import json
design = json.load(open("design.json"))
print(*[run for run in design["bench"]["plusargs"] if "+test=workload " in run + " "])')
[[ ${#design_files[@]} -gt 0 ]] || fail "no files listed in design.json"
[[ -n $plusargs ]] || fail "no workload run listed in design.json"

# the kit's RVT model supplies ICGx1_ASAP7_75t_R behind simtile_clock_gate
sources=(
  models/fakeram_256x64.sv models/fakeram7_128x64.sv models/fakeram_256x128.sv
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "${design_files[@]}"
  scripts/sram_duty_monitor.sv
)
for file in "${sources[@]}" scripts/duty_summary.py; do
  [[ -f $file ]] || fail "$file not found"
done

# build
start=$SECONDS
timeout "${COMPILE_TIMEOUT:-1200}" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -j 2 --Mdir "$work/obj" -o bench --top-module simtile_tb -Irtl -Itb "${sources[@]}" > "$work/build.log" 2>&1
status=$?
[[ $status -eq 124 ]] && fail "build timed out, see $work/build.log"
[[ $status -eq 0 ]] || { grep -m 20 '%Error' "$work/build.log"; fail "build failed, see $work/build.log"; }
echo "built the bench with the monitors in $((SECONDS - start)) s"

# workload run
start=$SECONDS
run_name="$plusargs +period_ns=$period"
read -ra run_args <<< "$run_name"
timeout "${RUN_TIMEOUT:-600}" "$work/obj/bench" +verilator+seed+1 "${run_args[@]}" > "$work/run.log" 2>&1
status=$?
echo "simulated in $((SECONDS - start)) s, log $work/run.log"
[[ $status -eq 124 ]] && fail "simulation timed out"
[[ $status -eq 0 ]] || fail "the bench exited with $status"
grep -q '^FAIL' "$work/run.log" && fail "the bench reported a failure, see $work/run.log"
grep -q '^BENCH PASS' "$work/run.log" || fail "no BENCH PASS in $work/run.log"

"$python" scripts/duty_summary.py "$work/run.log" "$run_name" > "$work/duty.txt.part" ||
  { cat "$work/duty.txt.part"; fail "no summary"; }
mv "$work/duty.txt.part" "$work/duty.txt"
cat "$work/duty.txt"
