source flow/common.tcl
source flow/corners.tcl
source flow/settings/cts.tcl
source flow/settings/floorplan.tcl
source scripts/check_common.tcl

set checked_file $::env(CHECKED_DB)
set spef_file [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]

# ends of the read path, from the RTL: the sequencer's address register
# and the operand registers of the crossbar at the array
set address_pattern {^u_sequencer\.}
set operand_pattern {^u_crossbar\.[ab]_operand}
set read_inputs {^(addr_in|ce_in|we_in)(\[|$)}
set read_outputs {^rd_out\[}
set latency_limit 5

# the table goes to the reports as well, clear of the tools' messages
set report [open $reports/bank_paths.txt w]

set parasitics [read_timing_view $checked_file $spef_file]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set detail_routed [is_detail_routed $block]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

# data inputs only, so that scan and clock pins do not count as a stage
proc data_input {iterm} {
  if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
    return 0
  }
  set inst [$iterm getInst]
  return [expr {[[$inst getMaster] isBlock] || [[$iterm getMTerm] getName] eq "D"}]
}

proc outputs {inst} {
  return [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
}

proc data_inputs {inst} {
  return [lmap iterm [$inst getITerms] {expr {[data_input $iterm] ? $iterm : [continue]}}]
}

# registers that the given outputs reach through logic
proc registers_after {iterms} {
  set found {}
  set seen {}
  set nets [lmap iterm $iterms {$iterm getNet}]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal]} {
        continue
      }
      if {[is_register $inst]} {
        if {[data_input $load]} {
          dict set found $inst 1
        }
      } else {
        lappend nets {*}[lmap iterm [outputs $inst] {$iterm getNet}]
      }
    }
  }
  return [dict keys $found]
}

# registers that drive the given inputs through logic
proc registers_before {iterms} {
  set found {}
  set seen {}
  while {[llength $iterms]} {
    set iterms [lassign $iterms iterm]
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      dict set found $inst 1
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getSigType] ne "CLOCK"} {
          lappend iterms $input
        }
      }
    }
  }
  return [dict keys $found]
}

proc matching {insts pattern} {
  return [lmap inst $insts {expr {[regexp $pattern [plain [$inst getName]]] ? $inst : [continue]}}]
}

# register groups by name, without bit indices
proc group_name {insts} {
  set names {}
  foreach inst $insts {
    set name [plain [$inst getName]]
    if {[[$inst getMaster] isBlock]} {
      dict set names $name 1
    } elseif {[regsub {(\[[0-9]+\])*_reg$} $name {} base]} {
      dict set names $base 1
    } else {
      dict set names unnamed 1
    }
  }
  set names [lsort [dict keys $names]]
  set prefix [lindex $names 0]
  foreach name $names {
    while {![string match $prefix* $name]} {
      set prefix [string range $prefix 0 end-1]
    }
  }
  set prefix [string range $prefix 0 [string last . $prefix]]
  if {[llength $names] == 1 || $prefix eq ""} {
    return [join $names ,]
  }
  return "$prefix\{[join [lmap name $names {string range $name [string length $prefix] end}] ,]\}"
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc hop {from to} {
  lassign [centre $from] x0 y0
  lassign [centre $to] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# routed length of a net, from the points of its wire paths
proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder $::wire_decoder
  $decoder begin $wire
  set length 0
  set previous {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                      $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous]} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) +
                                    abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    }
  }
  return $length
}

# length of a net on the way: its whole routed wire once detail-routed, else
# the Manhattan distance between the two pins
proc net_length {net from to} {
  if {$::detail_routed} {
    if {![dict exists $::routed $net]} {
      dict set ::routed $net [routed_length $net]
    }
    return [dict get $::routed $net]
  }
  return [hop $from $to]
}
set routed {}
set wire_decoder [odb::dbWireDecoder]

# longest way from an output through logic to a register's data input
proc longest {iterm} {
  set net [$iterm getNet]
  set best -1
  if {$net eq "NULL"} {
    return $best
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set length [net_length $net $iterm $load]
    if {[is_register $inst]} {
      if {[data_input $load]} {
        set best [expr {max($best, $length)}]
      }
    } else {
      foreach output [outputs $inst] {
        set rest [longest $output]
        if {$rest >= 0} {
          set best [expr {max($best, $length + $rest)}]
        }
      }
    }
  }
  return $best
}

# worst setup path of a stage, as {slack length}; the pins of a path run from
# its end back to the clock source, and the data part ends at a clock pin
proc stage {from to} {
  set worst ""
  foreach end [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    return {}
  }
  set length 0.0
  set previous ""
  foreach pin [[$worst path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      set previous ""
      continue
    }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      break
    }
    if {$previous ne "" && [$previous isInputSignal] && [$iterm isOutputSignal] && [$previous getNet] eq [$iterm getNet]} {
      set length [expr {$length + [net_length [$iterm getNet] $iterm $previous]}]
    }
    set previous $iterm
  }
  return [list [expr {[$worst slack] * 1e12}] [expr {$length / $::dbu}]]
}

proc sta_instances {insts} {
  return [lmap inst $insts {sta::find_instance [plain [$inst getName]]}]
}

proc sta_pins {iterms} {
  return [lmap iterm $iterms {sta::find_pin "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"}]
}

# operand banks by quadrant and index, numbered as in the bank map
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp $bank_pattern [plain [$inst getName]] -> quadrant index]} {
    dict set banks [expr {4 * [lsearch $quadrants $quadrant] + $index}] [list $quadrant $inst]
  }
}

# register stages of each bank, from the sequencer to the operand registers
set chains {}
for {set bank 0} {$bank < 16} {incr bank} {
  if {![dict exists $banks $bank]} {
    continue
  }
  lassign [dict get $banks $bank] quadrant macro
  set inputs {}
  set outputs {}
  foreach iterm [$macro getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[regexp $read_inputs $name]} {
      lappend inputs $iterm
    } elseif {[regexp $read_outputs $name]} {
      lappend outputs $iterm
    }
  }

  set before {}
  set current [registers_before $inputs]
  while {[llength $current] && [llength $before] < $latency_limit} {
    set start [matching $current $address_pattern]
    if {[llength $start]} {
      lappend before $start
      break
    }
    lappend before $current
    set current [registers_before [concat {*}[lmap inst $current {data_inputs $inst}]]]
  }
  set after {}
  set current [registers_after $outputs]
  while {[llength $current] && [llength $after] < $latency_limit} {
    set end [matching $current $operand_pattern]
    if {[llength $end]} {
      lappend after $end
      break
    }
    lappend after $current
    set current [registers_after [concat {*}[lmap inst $current {outputs $inst}]]]
  }

  set complete [expr {[llength $before] && [llength [matching [lindex $before end] $address_pattern]] &&
                      [llength $after] && [llength [matching [lindex $after end] $operand_pattern]]}]
  set chain [concat [lreverse $before] [list [list $macro]] $after]
  set length -1
  foreach iterm $outputs {
    set length [expr {max($length, [longest $iterm])}]
  }
  dict set chains $bank [dict create quadrant $quadrant chain $chain complete $complete \
    inputs $inputs read_length [expr {$length / double($dbu)}]]
}

# worst setup slack and length of every stage
dict for {bank info} $chains {
  set chain [dict get $info chain]
  set results {}
  for {set k 0} {$k < [llength $chain] - 1} {incr k} {
    set from [sta_instances [lindex $chain $k]]
    set next [lindex $chain [expr {$k + 1}]]
    if {[[[lindex $next 0] getMaster] isBlock]} {
      set to [sta_pins [dict get $info inputs]]
    } else {
      set to [sta_pins [concat {*}[lmap inst $next {data_inputs $inst}]]]
    }
    lappend results [stage $from $to]
  }
  dict set chains $bank stages $results
}

# table
set kind [expr {$detail_routed ? "routed wire of the nets on the way, branches to other loads included" :
                 "Manhattan distance from pin to pin along the way, not detail-routed"}]
show "parasitics: $parasitics"
show "setup slack: worst over the corners [join $corners { and }]"
show "length: $kind"
show "read length: longest way from a data-out pin of the bank to its first register"
show "stage 1: sequencer address register to quadrant address register"
show "stage 2: quadrant address register to the SRAM pins (address captured)"
show "stage 3: SRAM read data to quadrant read register"
show "stage 4: quadrant read register to operand register at the array"
show ""
set widest [tcl::mathfunc::max 4 {*}[lmap {bank info} $chains {llength [dict get $info stages]}]]
set header [format "%-4s %-8s %6s %8s" bank quadrant stages "read um"]
for {set k 1} {$k <= $widest} {incr k} {
  append header [format " %16s" "stage $k ps / um"]
}
show "$header [format %9s {worst ps}]"
set negative {}
set missing {}
set latencies {}
dict for {bank info} $chains {
  set line [format "%-4d %-8s %6d %8.1f" $bank [dict get $info quadrant] [llength [dict get $info stages]] \
    [dict get $info read_length]]
  set worst ""
  foreach result [dict get $info stages] {
    if {![llength $result]} {
      append line [format " %16s" "no path"]
      lappend missing $bank
      continue
    }
    lassign $result slack length
    append line [format " %8.1f / %5.1f" $slack $length]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      lappend negative $bank
    }
  }
  for {set k [llength [dict get $info stages]]} {$k < $widest} {incr k} {
    append line [format " %16s" -]
  }
  if {![dict get $info complete]} {
    lappend missing $bank
  }
  show "$line [expr {$worst eq "" ? [format %9s -] : [format %9.1f $worst]}]"
  dict lappend latencies [llength [dict get $info stages]] $bank
}
show ""
dict for {bank info} $chains {
  show "bank $bank: [join [lmap stage [dict get $info chain] {group_name $stage}] { > }]"
}

judge banks [expr {[dict size $banks] == 16}] "[dict size $banks] operand banks found"
set missing [lsort -integer -unique $missing]
set negative [lsort -integer -unique $negative]
judge paths [expr {[llength $missing] == 0 && [dict size $chains] == 16}] \
  [expr {[llength $missing] ? "banks without a complete read path: [join $missing {, }]" : "every bank has a timed path at every stage"}]
judge slack [expr {[llength $negative] == 0}] \
  [expr {[llength $negative] ? "banks with negative setup slack: [join $negative {, }]" : "no stage of any bank has negative setup slack"}]
set counts [lsort -integer [dict keys $latencies]]
set detail [join [lmap count $counts {format "%d cycles at banks %s" $count [join [dict get $latencies $count] {, }]}] "; "]
judge fixed_latency [expr {[llength $counts] == 1 && [lindex $counts 0] <= $latency_limit}] \
  [expr {[llength $counts] ? "$detail, limit $latency_limit" : "no bank measured"}]

if {$failures} {
  show "report_bank_paths: $failures failed"
  close $report
  exit 1
}
show "report_bank_paths: passed"
close $report
