root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# check_name and work are set by the run script
fail() {
  echo "$check_name FAIL: $*"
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
flop_models=$root/scripts/gatesim_flops.sv

# inputs, tools and a clean work folder for the testbench NAME_tb
prepare_work() {
  local name=$1 file
  shift
  for file in "$@" "$root/scripts/${name}_tb.sv" "$flop_models" "${cell_models[@]}" "${macro_models[@]}"; do
    [[ -f $file ]] || fail "$file not found"
  done
  command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "iverilog or vvp not found"
  mkdir -p "$work" || fail "cannot create $work"
  rm -f "$work/netlist.v" "$work/$name.vvp" "$work/compile.log" "$work/$name.log"
}

# the kit has behavioural models of the RVT cells only, and the L and SL cells share their function
prepare_netlist() {
  local netlist=$1 unwrapped
  sed -E -e 's/^( +[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' \
         -e 's/^( +)SDFHx1_ASAP7_75t_R /\1gatesim_sdfhx1 /' \
         -e 's/^( +)DFFHQNx1_ASAP7_75t_R /\1gatesim_dffhqnx1 /' \
         "$netlist" > "$work/netlist.v" || fail "cannot prepare the netlist"
  grep -q '^module simtile' "$work/netlist.v" || fail "no module simtile in $netlist"

  # a flip-flop without the delayed wrapper would race the zero-delay clock tree
  unwrapped=$(grep -oE '^ +(DFF|SDF|DHL|DLL)[A-Za-z0-9]*_ASAP7_75t_R ' "$work/netlist.v" | sort -u | tr -d ' ' | tr '\n' ' ')
  [[ -z $unwrapped ]] || fail "no delayed model for $unwrapped"
}

compile_bench() {
  local name=$1 description=$2 start=$SECONDS status
  timeout "${COMPILE_TIMEOUT:-300}" iverilog -g2012 -s "${name}_tb" -I "$work" -o "$work/$name.vvp" \
    "$root/scripts/${name}_tb.sv" "$flop_models" "$work/netlist.v" "${macro_models[@]}" "${cell_models[@]}" \
    > "$work/compile.log" 2>&1
  status=$?
  [[ $status -eq 124 ]] && fail "compile timed out, see $work/compile.log"
  [[ $status -eq 0 ]] || { grep -m 20 -i 'error' "$work/compile.log"; fail "compile failed, see $work/compile.log"; }
  grep -m 20 'warning' "$work/compile.log" && fail "compile warnings, see $work/compile.log"
  echo "compiled $description in $((SECONDS - start)) s"
}

# the log lines that match PATTERN are shown, and the run fails on a FAIL line or without a pass line
run_bench() {
  local name=$1 limit=$2 pattern=$3 start=$SECONDS status
  timeout "${RUN_TIMEOUT:-$limit}" vvp -n "$work/$name.vvp" > "$work/$name.log" 2>&1
  status=$?
  grep -E "$pattern" "$work/$name.log" | head -80
  echo "simulated in $((SECONDS - start)) s, log $work/$name.log"
  [[ $status -eq 124 ]] && fail "simulation timed out"
  [[ $status -eq 0 ]] || fail "vvp exited with $status"
  grep -q '^FAIL' "$work/$name.log" && fail "see $work/$name.log"
  grep -q "^$check_name PASS" "$work/$name.log" || fail "no result line in $work/$name.log"
}
