set failures 0

# result lines, copied to the report file where a check keeps one open
proc show {line} {
  puts $line
  if {[info exists ::report]} {
    puts $::report $line
  }
}

proc judge {name ok detail} {
  if {$ok} {
    show "PASS $name: $detail"
  } else {
    show "FAIL $name: $detail"
    incr ::failures
  }
}

proc require_files {files} {
  foreach file $files {
    if {![file exists $file]} {
      show "FAIL load: $file does not exist"
      exit 1
    }
  }
}

proc load_block {file} {
  require_files $file
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc is_detail_routed {block} {
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# the database timed at every corner, with parasitics extracted where given,
# else the best estimate the database allows. It returns their source.
proc read_timing_view {checked_file spef_file} {
  require_files [concat $checked_file $spef_file]
  read_kit_corners $::corners
  read_db $checked_file
  read_constraints 1
  set_wire_estimates

  if {$spef_file ne ""} {
    foreach corner $::corners {
      read_spef -corner $corner $spef_file
    }
    return "$spef_file at every corner"
  }
  if {[is_detail_routed [ord::get_db_block]]} {
    show "FAIL parasitics: $checked_file is detail-routed and SPEF_FILE names no extraction of it"
    exit 1
  }
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    return "estimated from the global route"
  }
  estimate_parasitics -placement
  return "estimated from placement"
}
