# prints the [power] sources of signoff/simtile.toml from the grid's M9 straps
source flow/settings/pdn.tcl

read_db $::env(PDN_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# bump sites
# each rail has a bump every 50 um both ways, and the VSS sites sit half a
# pitch north of the VDD sites. A bump's pad covers 16 um of one M9 strap.
set bump_pitch 50.0
set pad_size 16.0
set pad_points 5
set first_row {VDD 25.0 VSS 50.0}

foreach name {VDD VSS} {
  set straps {}
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $pin_layer} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
      }
    }
  }
  if {[llength $straps] < 2} {
    error "$name has [llength $straps] straps on $pin_layer"
  }
  set straps [lsort -real -index 0 [lsort -unique $straps]]

  set points {}
  set columns 0
  set last_x {}
  foreach strap $straps {
    lassign $strap x low high
    if {$last_x ne {} && $x - $last_x < $bump_pitch - 1.0} {
      continue
    }
    set last_x $x
    incr columns
    for {set y [dict get $first_row $name]} {$y + $pad_size / 2 <= $high} {set y [expr {$y + $bump_pitch}]} {
      if {$y - $pad_size / 2 < $low} {
        continue
      }
      for {set point 0} {$point < $pad_points} {incr point} {
        set offset [expr {($point - ($pad_points - 1) / 2.0) * ($pad_size - 2.0) / ($pad_points - 1)}]
        lappend points [format {["%s", %.3f, %.3f]} $pin_layer $x [expr {$y + $offset}]]
      }
    }
  }
  puts "# $name: [expr {[llength $points] / $pad_points}] bumps in $columns columns"
  puts "sources.$name = \[\n  [join $points ",\n  "]\n\]"
}
