# worst setup and hold slack at each group of ports in func, at one corner a
# session (CORNER), on the routed database and its extraction, as the port
# timing table of the integration notes gives it. A group with no timed path
# is reported as such, not as a slack.
source flow/common.tcl
source flow/corners.tcl
source scripts/check_common.tcl

set corner $::env(CORNER)
require_files [list $::env(CHECKED_DB) $::env(SPEF_FILE)]
read_kit_corners $corner
read_db $::env(CHECKED_DB)
read_constraints 1
set_wire_estimates
read_spef -corner $corner $::env(SPEF_FILE)

set groups {
  inputs  {ld_valid ld_first ld_data*}
  inputs  {res_ready}
  inputs  {rst_n}
  inputs  {scan_in*}
  outputs {ld_ready}
  outputs {res_valid res_first res_data*}
  outputs {scan_out*}
}
set handle [open $::env(PORT_FILE) w]
puts $handle "corner $corner, func, parasitics $::env(SPEF_FILE)"
puts $handle [format "%-32s %10s %10s" ports setup hold]
foreach {side patterns} $groups {
  set ports [get_ports $patterns]
  set line [format "%-32s" [join $patterns ,]]
  foreach delay {max min} {
    if {$side eq "inputs"} {
      set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
    } else {
      set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
    }
    set worst {}
    foreach path $paths {
      set slack [sta::time_sta_ui [$path slack]]
      if {$worst eq {} || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq {}} {
      append line [format " %10s" untimed]
    } else {
      append line [format " %+10.1f" $worst]
    }
  }
  puts $handle $line
}
close $handle
puts [exec cat $::env(PORT_FILE)]
