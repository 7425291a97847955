set floorplan_file $::env(FLOORPLAN_DB)
set placed_file $::env(CHECKED_DB)
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/scan.tcl
source flow/settings/stitch.tcl
source scripts/check_common.tcl

proc area {block box} {
  return [expr {[microns $block [expr {[$box xMax] - [$box xMin]}]] * [microns $block [expr {[$box yMax] - [$box yMin]}]]}]
}

# utilization of the floorplan, from the synthesized cells and the macros
set floorplan [load_block $floorplan_file]
set used 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP"} {
    set used [expr {$used + [area $floorplan [$inst getBBox]]}]
  }
}
set fraction [expr {$used / [area $floorplan [$floorplan getCoreArea]]}]
judge utilization [expr {abs($fraction - $utilization) <= 0.01}] \
  [format "%.1f%% at the floorplan, target %.0f%%" [expr {100 * $fraction}] [expr {100 * $utilization}]]

set block [load_block $placed_file]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# macros: rows and quadrants of banks, orientations, halos
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
judge macro_count [expr {[llength $macros] == 20}] "[llength $macros] macros"

set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set banks {}
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  set orientation [$inst getOrient]
  if {[regexp $bank_pattern $name -> quadrant index]} {
    set bank [expr {4 * [lsearch $quadrants $quadrant] + $index}]
    dict set banks $bank $inst
    set expected [expr {$bank % 2 ? "R0" : "MY"}]
    set north [expr {[[$inst getBBox] yMin] > $middle}]
    judge orientation [expr {$orientation eq $expected}] "bank $bank $name on $orientation, expected $expected"
    judge bank_row [expr {$north == ($bank < 8)}] "bank $bank in the [expr {$north ? {north} : {south}}] row"
  } else {
    judge orientation [expr {$orientation eq "R0"}] "$name on $orientation, pins toward its logic on R0"
  }
}
foreach row {0 8} {
  set previous -1
  set ordered 1
  for {set bank $row} {$bank < $row + 8} {incr bank} {
    if {![dict exists $banks $bank]} {
      set ordered 0
      continue
    }
    set x [[[dict get $banks $bank] getBBox] xMin]
    if {$x <= $previous} {
      set ordered 0
    }
    set previous $x
  }
  judge bank_order $ordered "banks $row to [expr {$row + 7}] run west to east"
}

# pin access between macros that face each other: a signal pin must keep the
# pin layer's spacing to a wide shape, plus one pitch, from the facing macro
set layer [[$block getTech] findLayer $pin_layer]
set too_close {}
set facing 0
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMax] <= [$b yMin]} {
      set axis y
      set width [expr {min([$a getDX], [$b getDX])}]
      set edges [list [$a yMax] [$b yMin]]
    } elseif {[$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] && [$a xMax] <= [$b xMin]} {
      set axis x
      set width [expr {min([$a getDY], [$b getDY])}]
      set edges [list [$a xMax] [$b xMin]]
    } else {
      continue
    }
    incr facing
    set needed [expr {[$layer getSpacing $width 0] + [$layer getPitch]}]
    lassign $edges near far
    foreach inst [list $first $second] other [list $second $first] edge [list $near $far] facing_edge [list $far $near] {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
          continue
        }
        set pin [$iterm getBBox]
        set low [expr {$axis eq "y" ? [$pin yMin] : [$pin xMin]}]
        set high [expr {$axis eq "y" ? [$pin yMax] : [$pin xMax]}]
        set clearance [expr {min(abs($low - $facing_edge), abs($high - $facing_edge))}]
        if {$clearance < $needed} {
          lappend too_close [format "%s/%s %.3f um from %s" [$inst getName] [[$iterm getMTerm] getName] \
            [microns $block $clearance] [$other getName]]
        }
      }
    }
  }
}
judge pin_access [expr {[llength $too_close] == 0}] \
  "$facing facing pairs, [llength $too_close] signal pins closer to a facing macro than its wide spacing plus a pitch: [lrange $too_close 0 2]"

set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  set keepout [$inst getHalo]
  set ok [expr {$keepout ne "NULL" && [$keepout xMin] >= $halo && [$keepout yMin] >= $halo &&
                [$keepout xMax] >= $halo && [$keepout yMax] >= $halo}]
  if {!$ok} {
    judge halo 0 "[$inst getName] has no halo of $macro_halo um"
  }
}
set rows_inside 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set outer [$macro getBBox]
    if {[$box xMax] > [$outer xMin] - $halo && [$box xMin] < [$outer xMax] + $halo &&
        [$box yMax] > [$outer yMin] - $halo && [$box yMin] < [$outer yMax] + $halo} {
      incr rows_inside
    }
  }
}
judge halo_rows [expr {$rows_inside == 0}] "$rows_inside rows within $macro_halo um of a macro"

set row_y {}
foreach row [$block getRows] {
  dict set row_y [[$row getBBox] yMin] 1
}
set intruders 0
set off_row 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $row_y [$box yMin]]} {
    incr off_row
  }
  foreach macro $macros {
    set outer [$macro getBBox]
    if {[$box xMax] > [$outer xMin] - $halo && [$box xMin] < [$outer xMax] + $halo &&
        [$box yMax] > [$outer yMin] - $halo && [$box yMin] < [$outer yMax] + $halo} {
      incr intruders
    }
  }
}
if {$off_row} {
  puts "NOTE halo_cells: $off_row cells are not on rows yet, so only the rows are held clear of the halos"
} else {
  judge halo_cells [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"
}

# pins: edge, layer and order north to south
proc expand_pins {names} {
  set pins {}
  foreach name $names {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> bus high low]} {
      for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend pins "$bus\[$bit\]"
      }
    } else {
      lappend pins $name
    }
  }
  return $pins
}

foreach {edge names} [list west $west_pins east $east_pins] {
  set x [expr {$edge eq "west" ? [$die xMin] : [$die xMax]}]
  set wrong {}
  set last ""
  set order_ok 1
  foreach pin [expand_pins $names] {
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} {
      lappend wrong "$pin missing"
      continue
    }
    set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [[$shape getTechLayer] getName]
    if {$layer ne $pin_layer || ([$shape xMin] != $x && [$shape xMax] != $x)} {
      lappend wrong "$pin on $layer at x [microns $block [$shape xMin]]"
    }
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    if {$last ne "" && $y >= $last} {
      set order_ok 0
    }
    set last $y
  }
  judge pins_$edge [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 4] {, }] : "every pin on $pin_layer at the $edge edge"}]
  judge pin_order_$edge $order_ok "in the interface's order from north to south"
}
set listed [concat [expand_pins $west_pins] [expand_pins $east_pins]]
set unlisted {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $listed} {
    lappend unlisted [$bterm getName]
  }
}
judge pins_listed [expr {[llength $unlisted] == 0}] "[llength $unlisted] signal pins outside the edge lists"

# signal routing layers
set tech [[$block getDataBase] getTech]
set top_layer [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
judge routing_layers [expr {$top_layer <= 7 && [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel] >= 1}] \
  "signals on [join $signal_layers -], within M1-M7"
set high 0
# the decoder's steps that lie on a layer: wire paths and the vias that change it
set wire_layer_opcodes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE \
  $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $wire_layer_opcodes && [[$decoder getLayer] getRoutingLevel] > 7} {
      incr high
      break
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        incr high
      }
    }
  }
}
judge wires_below_m8 [expr {$high == 0}] "$high signal nets or pins above M7"

# scan chains, once stitched: each runs from its scan input port through
# buffers to a scan flop's SI, from each flop's QN to the next SI, and from the
# last QN to its scan output port
proc scan_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list flop $inst]
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $loads
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp $scan_flop_pattern [[$inst getMaster] getName]] && ![regexp $excluded_pattern [$inst getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set lengths {}
set stitched 0
set broken {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set bterm [$block findBTerm "$scan_in_ports\[$index\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set end {}
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end "[llength $loads] scan loads on [$net getName]"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $scan_flops [$object getName]]} {
      dict incr scan_flops [$object getName]
    }
    incr length
    set net [[$object findITerm QN] getNet]
    if {$length > [dict size $scan_flops]} {
      set end "a loop"
      break
    }
  }
  if {$length} {
    incr stitched
  }
  lappend lengths $length
  if {$end ne "$scan_out_ports\[$index\]"} {
    lappend broken "chain $index: $length flops, ends at [expr {$end eq {} ? {an open net} : $end}]"
  }
}
if {$stitched == 0} {
  puts "NOTE chains: not stitched yet, no scan input reaches a scan flop"
} else {
  judge chains [expr {[llength $broken] == 0}] [expr {[llength $broken] ? [join $broken "; "] \
    : "$scan_chains chains from scan_in to scan_out"}]
  set off [dict size [dict filter $scan_flops value 0]]
  set twice [dict size [dict filter $scan_flops script {name count} {expr {$count > 1}}]]
  judge chain_flops [expr {$off == 0 && $twice == 0}] \
    "[dict size $scan_flops] scan flops, $off on no chain, $twice on more than one"
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  judge chain_lengths [expr {$longest - $shortest <= 1}] "$shortest to $longest flops a chain, at most one apart"
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: passed"
