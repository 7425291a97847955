#!/usr/bin/env bash
set -uo pipefail

check_name=SCAN
source "$(dirname "$0")/gatesim_common.sh" || exit 1
netlist=${1:-${NETLIST:-}}
report=${2:-${CHAIN_REPORT:-}}
work=${WORK_DIR:-$root/build/simtile/gatesim/scan_shift}

[[ -n $netlist && -n $report ]] || fail "usage: run_scan_shift.sh NETLIST CHAIN_REPORT"
prepare_work scan_shift "$netlist" "$report"
rm -f "$work/scan_chains.svh"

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

prepare_netlist "$netlist"
compile_bench scan_shift "$netlist"
run_bench scan_shift 540 '^(FAIL|chain|SCAN)'
exit 0
