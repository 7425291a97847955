#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-${NETLIST:-}}
report=${2:-${CHAIN_REPORT:-}}
work=${WORK_DIR:-$root/build/simtile/gatesim/scan_shift}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "SCAN FAIL: $*"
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

[[ -n $netlist && -n $report ]] || fail "usage: run_scan_shift.sh NETLIST CHAIN_REPORT"
for file in "$netlist" "$report" "$root/scripts/scan_shift_tb.sv" "${cell_models[@]}" "${macro_models[@]}"; do
  [[ -f $file ]] || fail "$file not found"
done
command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "iverilog or vvp not found"
mkdir -p "$work" || fail "cannot create $work"
rm -f "$work/netlist.v" "$work/scan_chains.svh" "$work/scan_shift.vvp" "$work/compile.log" "$work/scan_shift.log"

# chain lengths, scan_out polarities and the flops probed after half a chain of shifts
awk -v chains_expected=8 -v probes_per_chain=4 '
  function fault(message) {
    print "SCAN FAIL: " FILENAME ": " message > "/dev/stderr"
    bad = 1
  }

  /^[ \t]*(#|$)/ { next }

  $1 == "chain" && NF == 6 && $2 ~ /^[0-9]+$/ && $5 ~ /^[0-9]+$/ && $6 ~ /^[01]$/ {
    if ($2 in chain_length) fault("chain " $2 " listed twice")
    if ($3 != "scan_in[" $2 "]" || $4 != "scan_out[" $2 "]") fault("chain " $2 " does not run from scan_in[" $2 "] to scan_out[" $2 "]")
    chain_length[$2] = $5
    out_polarity[$2] = $6
    next
  }

  $1 == "flop" && NF == 7 && $2 ~ /^[0-9]+$/ && $3 ~ /^[0-9]+$/ && $4 ~ /^[01]$/ {
    key = $2 " " $3
    if (key in flop_name) fault("chain " $2 " position " $3 " listed twice")
    name = $5
    gsub(/\\/, "", name)
    flop_name[key] = name
    flop_polarity[key] = $4
    flop_count[$2]++
    next
  }

  { fault("unparsed line " FNR ": " $0) }

  END {
    for (chain = 0; chain < chains_expected; chain++) {
      if (!(chain in chain_length)) { fault("chain " chain " missing"); continue }
      if (flop_count[chain] != chain_length[chain]) fault("chain " chain " has length " chain_length[chain] " but " flop_count[chain] + 0 " flops")
      for (position = 0; position < chain_length[chain]; position++)
        if (!((chain " " position) in flop_name)) fault("chain " chain " position " position " missing")
      if (chain_length[chain] < 2 * probes_per_chain) fault("chain " chain " is too short to probe")
    }
    for (key in flop_name) {
      split(key, part, " ")
      if (!(part[1] in chain_length)) fault("flop " flop_name[key] " on unknown chain " part[1])
    }
    if (bad) exit 1

    longest = 0
    for (chain = 0; chain < chains_expected; chain++)
      if (chain_length[chain] > longest) longest = chain_length[chain]
    printf "  localparam int CHAINS = %d;\n", chains_expected
    printf "  localparam int MAX_LENGTH = %d;\n\n", longest

    printf "  function automatic int chain_length(input int chain);\n    case (chain)\n"
    for (chain = 0; chain < chains_expected; chain++) printf "      %d: return %d;\n", chain, chain_length[chain]
    printf "      default: return 0;\n    endcase\n  endfunction\n\n"

    printf "  function automatic bit scan_out_polarity(input int chain);\n    case (chain)\n"
    for (chain = 0; chain < chains_expected; chain++) printf "      %d: return 1%sb%d;\n", chain, "\047", out_polarity[chain]
    printf "      default: return 0;\n    endcase\n  endfunction\n\n"

    printf "  task automatic check_probes(input int shifts);\n"
    for (chain = 0; chain < chains_expected; chain++) {
      half = int(chain_length[chain] / 2)
      printf "    if (shifts == %d) begin\n", half
      for (position = half - probes_per_chain; position < half; position++) {
        name = flop_name[chain " " position]
        printf "      check_flop(%d, %d, 1%sb%d, \"%s\", dut.\\%s .QN, shifts);\n", chain, position, "\047", flop_polarity[chain " " position], name, name
      }
      printf "    end\n"
    }
    printf "  endtask\n"
  }
' "$report" > "$work/scan_chains.svh" || fail "cannot use $report"

# the kit has behavioural models of the RVT cells only, and the L and SL cells share their function
sed -E -e 's/^( +[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' \
       -e 's/^( +)SDFHx1_ASAP7_75t_R /\1gatesim_sdfhx1 /' \
       -e 's/^( +)DFFHQNx1_ASAP7_75t_R /\1gatesim_dffhqnx1 /' \
       "$netlist" > "$work/netlist.v" || fail "cannot prepare the netlist"
grep -q '^module simtile' "$work/netlist.v" || fail "no module simtile in $netlist"

# a flip-flop without the delayed wrapper would race the zero-delay clock tree
unwrapped=$(grep -oE '^ +(DFF|SDF|DHL|DLL)[A-Za-z0-9]*_ASAP7_75t_R ' "$work/netlist.v" | sort -u | tr -d ' ' | tr '\n' ' ')
[[ -z $unwrapped ]] || fail "no delayed model for $unwrapped"

start=$SECONDS
timeout "${COMPILE_TIMEOUT:-300}" iverilog -g2012 -s scan_shift_tb -I "$work" -o "$work/scan_shift.vvp" \
  "$root/scripts/scan_shift_tb.sv" "$work/netlist.v" "${macro_models[@]}" "${cell_models[@]}" > "$work/compile.log" 2>&1
status=$?
[[ $status -eq 124 ]] && fail "compile timed out, see $work/compile.log"
[[ $status -eq 0 ]] || { grep -m 20 -i 'error' "$work/compile.log"; fail "compile failed, see $work/compile.log"; }
grep -m 20 'warning' "$work/compile.log" && fail "compile warnings, see $work/compile.log"
echo "compiled $netlist in $((SECONDS - start)) s"

start=$SECONDS
timeout "${RUN_TIMEOUT:-540}" vvp -n "$work/scan_shift.vvp" > "$work/scan_shift.log" 2>&1
status=$?
grep -E '^(FAIL|chain|SCAN)' "$work/scan_shift.log" | head -80
echo "simulated in $((SECONDS - start)) s, log $work/scan_shift.log"
[[ $status -eq 124 ]] && fail "simulation timed out"
[[ $status -eq 0 ]] || fail "vvp exited with $status"
grep -q '^FAIL' "$work/scan_shift.log" && fail "see $work/scan_shift.log"
grep -q '^SCAN PASS' "$work/scan_shift.log" || fail "no result line in $work/scan_shift.log"
exit 0
