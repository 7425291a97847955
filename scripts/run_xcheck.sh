#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-${NETLIST:-}}
work=${WORK_DIR:-$root/build/simtile/gatesim/xcheck}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

cell_models=(
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$cells/empty.v"
)
macro_models=("$root/models/fakeram_256x64.sv" "$root/models/fakeram7_128x64.sv" "$root/models/fakeram_256x128.sv")

[[ -n $netlist ]] || fail "usage: run_xcheck.sh NETLIST"
for file in "$netlist" "$root/scripts/xcheck_tb.sv" "${cell_models[@]}" "${macro_models[@]}"; do
  [[ -f $file ]] || fail "$file not found"
done
command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "iverilog or vvp not found"
mkdir -p "$work" || fail "cannot create $work"
rm -f "$work/netlist.v" "$work/xcheck_macros.svh" "$work/xcheck.vvp" "$work/compile.log" "$work/xcheck.log"

# the kit has behavioural models of the RVT cells only, and the L and SL cells share their function
sed -E -e 's/^( +[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' \
       -e 's/^( +)SDFHx1_ASAP7_75t_R /\1gatesim_sdfhx1 /' \
       -e 's/^( +)DFFHQNx1_ASAP7_75t_R /\1gatesim_dffhqnx1 /' \
       "$netlist" > "$work/netlist.v" || fail "cannot prepare the netlist"
grep -q '^module simtile' "$work/netlist.v" || fail "no module simtile in $netlist"

# a flip-flop without the delayed wrapper would race the zero-delay clock tree
unwrapped=$(grep -oE '^ +(DFF|SDF|DHL|DLL)[A-Za-z0-9]*_ASAP7_75t_R ' "$work/netlist.v" | sort -u | tr -d ' ' | tr '\n' ' ')
[[ -z $unwrapped ]] || fail "no delayed model for $unwrapped"

# enable and address pins of every macro
grep -oE '^ +fakeram[A-Za-z0-9_]* +[^ ]+' "$work/netlist.v" |
  awk '{
    name = $2
    sub(/^\\/, "", name)
    printf "    check_macro(\"%s\", dut.\\%s .ce_in, dut.\\%s .we_in, dut.\\%s .addr_in);\n", name, name, name, name
  }' > "$work/xcheck_macros.svh"
macros=$(wc -l < "$work/xcheck_macros.svh")
[[ $macros -gt 0 ]] || fail "no macros found in $netlist"

start=$SECONDS
timeout "${COMPILE_TIMEOUT:-300}" iverilog -g2012 -s xcheck_tb -I "$work" -o "$work/xcheck.vvp" \
  "$root/scripts/xcheck_tb.sv" "$work/netlist.v" "${macro_models[@]}" "${cell_models[@]}" > "$work/compile.log" 2>&1
status=$?
[[ $status -eq 124 ]] && fail "compile timed out, see $work/compile.log"
[[ $status -eq 0 ]] || { grep -m 20 -i 'error' "$work/compile.log"; fail "compile failed, see $work/compile.log"; }
grep -m 20 'warning' "$work/compile.log" && fail "compile warnings, see $work/compile.log"
echo "compiled $netlist with $macros macros in $((SECONDS - start)) s"

start=$SECONDS
timeout "${RUN_TIMEOUT:-300}" vvp -n "$work/xcheck.vvp" > "$work/xcheck.log" 2>&1
status=$?
grep -E '^(FAIL|XCHECK)' "$work/xcheck.log"
echo "simulated in $((SECONDS - start)) s, log $work/xcheck.log"
[[ $status -eq 124 ]] && fail "simulation timed out"
[[ $status -eq 0 ]] || fail "vvp exited with $status"
grep -q '^FAIL' "$work/xcheck.log" && fail "see $work/xcheck.log"
grep -q '^XCHECK PASS' "$work/xcheck.log" || fail "no result line in $work/xcheck.log"
exit 0
