#!/usr/bin/env bash
set -uo pipefail

check_name=XCHECK
source "$(dirname "$0")/gatesim_common.sh" || exit 1
netlist=${1:-${NETLIST:-}}
work=${WORK_DIR:-$root/build/simtile/gatesim/xcheck}

[[ -n $netlist ]] || fail "usage: run_xcheck.sh NETLIST"
prepare_work xcheck "$netlist"
rm -f "$work/xcheck_macros.svh"
prepare_netlist "$netlist"

# enable and address pins of every macro
grep -oE '^ +fakeram[A-Za-z0-9_]* +[^ ]+' "$work/netlist.v" |
  awk '{
    name = $2
    sub(/^\\/, "", name)
    printf "    check_macro(\"%s\", dut.\\%s .ce_in, dut.\\%s .we_in, dut.\\%s .addr_in);\n", name, name, name, name
  }' > "$work/xcheck_macros.svh"
macros=$(wc -l < "$work/xcheck_macros.svh")
[[ $macros -gt 0 ]] || fail "no macros found in $netlist"

compile_bench xcheck "$netlist with $macros macros"
run_bench xcheck 300 '^(FAIL|XCHECK)'
exit 0
