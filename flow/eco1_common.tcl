# cells of the start database, by name, with place and master
proc record_start_cells {} {
  set file [open $::out/10_eco1_start_cells.txt w]
  foreach inst [[ord::get_db_block] getInsts] {
    puts $file [list [$inst getName] {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  close $file
}

proc start_cells {} {
  set cells {}
  set file [open $::out/10_eco1_start_cells.txt]
  while {[gets $file line] >= 0} {
    lassign $line name x y master
    dict set cells $name [list $x $y $master]
  }
  close $file
  return $cells
}

# new cells are legalized with every start cell held where it stands, and no
# start cell may have moved afterwards
proc legalize_new_cells {displacement} {
  set cells [start_cells]
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement -max_displacement $displacement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lrange [dict get $cells $name] 0 1] ne [$inst getLocation]} {
      puts "moved: $name from [lrange [dict get $cells $name] 0 1] to [$inst getLocation]"
      incr moved
    }
  }
  if {$moved} {
    error "$moved cells of the start database moved"
  }
}

proc read_file {name} {
  set file [open $name]
  set text [read $file]
  close $file
  return $text
}

# nets named in a detailed route's violation report
proc violation_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $file
  return [dict values $nets]
}

# nets whose pins span a violation's box, since their wires can pass
# through it; rerouted with the nets in the violation, they give the router
# room to move
proc nets_across_violations {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach {match x0 y0 x1 y1} [regexp -all -inline \
      {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read_file $report]] {
    lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set span {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      if {$span eq {}} {
        set span [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lassign $span left bottom right top
        set span [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
          [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
      }
    }
    if {$span eq {}} {
      continue
    }
    lassign $span left bottom right top
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {$right >= $x0 && $left <= $x1 && $top >= $y0 && $bottom <= $y1} {
        dict set nets [$net getName] $net
        break
      }
    }
  }
  return [dict values $nets]
}

# the wires of the touched nets go, and the router joins them again. The
# router can find an untouched pin beside a new cell without access
# (DRT-1231) and stop; that pin's net then loses its wires and the route runs
# again. Violations that the route leaves, such as shorts between a rerouted
# clock net and wires it did not rip up (run r23), take every net they name
# through another global and detailed route, with every net whose pins span
# them. Rerouting the named nets alone left the same 31 shorts four times.
proc route_touched_nets {nets stage} {
  set block [ord::get_db_block]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "$stage: [llength $nets] nets to route again"
  global_route -end_incremental
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $::reports/${stage}_drc.rpt -droute_end_iter $::route_end_iteration -verbose 1
    } message]
    set output [utl::teeStringEnd]
    if {$failed} {
      if {$attempt >= $::eco_route_attempts || ![regexp {Pin (\S+) does not have access point} $output -> pin]} {
        error $message
      }
      set net [[$block findITerm $pin] getNet]
      puts "$stage: $pin has no access point, [$net getName] is routed again"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      continue
    }
    set violations [regexp -all -line {^violation type:} [read_file $::reports/${stage}_drc.rpt]]
    if {!$violations} {
      break
    }
    set violated [violation_nets $::reports/${stage}_drc.rpt]
    if {$attempt >= $::eco_route_attempts || ![llength $violated]} {
      error "$stage: $violations violations on [llength $violated] nets after $attempt routes"
    }
    set count [llength $violated]
    set violated [lsort -unique [concat $violated [nets_across_violations $::reports/${stage}_drc.rpt]]]
    puts "$stage: violations on $count nets, which are routed again with [expr {[llength $violated] - $count}] nets across them"
    global_route -start_incremental
    foreach net $violated {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
  }
}
