set checked_file $::env(CHECKED_DB)
source flow/settings/place.tcl
source scripts/check_common.tcl

set block [load_block $checked_file]
set dbu [$block getDbUnitsPerMicron]

# standard cells by flavor, with physical-only cells and macros apart
set flavors {L R SL}
set physical_patterns {TAPCELL* FILLER* DECAP*}
set counts [dict create L 0 R 0 SL 0]
set areas [dict create L 0.0 R 0.0 SL 0.0]
set physical_counts {}
set physical_area 0.0
set macros 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set physical ""
  foreach pattern $physical_patterns {
    if {[string match $pattern $name]} {
      set physical [string trimright $pattern *]
    }
  }
  if {$physical ne ""} {
    dict incr physical_counts $physical
    set physical_area [expr {$physical_area + $area}]
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    dict incr counts $flavor
    dict set areas $flavor [expr {[dict get $areas $flavor] + $area}]
  } else {
    lappend unknown $name
  }
}

set total [tcl::mathop::+ {*}[dict values $counts]]
set total_area [tcl::mathop::+ {*}[dict values $areas]]
if {$total == 0} {
  puts "FAIL cells: $checked_file holds no standard cells"
  exit 1
}

puts [format "standard cells %d, %.1f um2" $total $total_area]
puts [format "%-6s %8s %7s %10s %7s" flavor cells share "area um2" share]
foreach flavor $flavors {
  set count [dict get $counts $flavor]
  set area [dict get $areas $flavor]
  puts [format "%-6s %8d %6.1f%% %10.1f %6.1f%%" $flavor $count [expr {100.0 * $count / $total}] \
    $area [expr {100.0 * $area / $total_area}]]
}
set physical_total 0
set physical_list {}
foreach pattern $physical_patterns {
  set kind [string trimright $pattern *]
  set count [expr {[dict exists $physical_counts $kind] ? [dict get $physical_counts $kind] : 0}]
  incr physical_total $count
  lappend physical_list "$kind $count"
}
puts [format "physical-only cells %d (%s), %.1f um2, left out" $physical_total [join $physical_list {, }] $physical_area]
puts "macros $macros, left out"

judge flavors [expr {[llength $unknown] == 0}] \
  [expr {[llength $unknown] ? "[llength $unknown] cells of no known flavor, such as [lindex $unknown 0]" : "every standard cell is L, R or SL"}]
set share [expr {double([dict get $counts SL]) / $total}]
judge slvt_share [expr {$share <= $slvt_share_limit}] \
  [format "%.1f%% of standard cells are SLVT, limit %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_share_limit}]]

if {$failures} {
  puts "check_vt_share: $failures failed"
  exit 1
}
puts "check_vt_share: passed"
