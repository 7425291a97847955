source flow/common.tcl
source flow/corners.tcl
source flow/settings/cts.tcl
source scripts/check_common.tcl

set checked_file $::env(CHECKED_DB)
set spef_file [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]
puts "parasitics: [read_timing_view $checked_file $spef_file]"

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# latencies of every clock sink, split into registers and macros
set clock [sta::find_clock clk]
if {$clock eq "NULL" || ![$clock is_propagated]} {
  puts "FAIL clock: clk is missing or not propagated"
  exit 1
}
set all [::clock_arrival::latencies]
if {![dict exists $all clk]} {
  puts "FAIL clock: clk reaches no register"
  exit 1
}
set macro_masters [::clock_arrival::macros]
set register_pins {}
set macro_pins {}
set latency {}
set instance_pin {}
dict for {pin times} [dict get $all clk] {
  set name [sta::get_full_name $pin]
  dict set latency $name $times
  dict set instance_pin [sta::get_full_name [$pin instance]] $name
  if {[[[$pin instance] cell] name] in $macro_masters} {
    lappend macro_pins $pin
  } else {
    lappend register_pins $pin
  }
}
if {![llength $register_pins]} {
  puts "FAIL clock: clk reaches no register"
  exit 1
}

# clock plan targets of the specification, in ps
set insertion_limit 400.0
set skew_limit 100.0
set macro_window {-60.0 10.0}

# insertion delay and skew over the register clock pins
set register_mean {}
foreach corner $corners {
  set values {}
  foreach pin $register_pins {
    lappend values [ps [dict get $latency [sta::get_full_name $pin] $corner]]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  dict set register_mean $corner [mean $values]
  puts [format "%s: %d registers, insertion delay %.1f min, %.1f mean, %.1f max ps, skew %.1f ps" \
    $corner [llength $values] $low [dict get $register_mean $corner] $high [expr {$high - $low}]]
  judge insertion_$corner [expr {$high <= $insertion_limit}] [format "%.1f ps, limit %.1f ps" $high $insertion_limit]
  judge skew_$corner [expr {$high - $low <= $skew_limit}] [format "%.1f ps, limit %.1f ps" [expr {$high - $low}] $skew_limit]
}

# macro clock pins against the register mean
puts [format "%-48s %s" "macro clock pin, latency less the register mean" [join [lmap corner $corners {format %8s $corner}] ""]]
lassign $macro_window early late
set outside 0
foreach name [lsort [lmap pin $macro_pins {sta::get_full_name $pin}]] {
  set offsets {}
  foreach corner $corners {
    set offset [expr {[ps [dict get $latency $name $corner]] - [dict get $register_mean $corner]}]
    lappend offsets [format "%+8.1f" $offset]
    if {$offset < $early || $offset > $late} {
      incr outside
    }
  }
  puts [format "%-48s %s" $name [join $offsets ""]]
}
judge macro_latency [expr {!$outside}] [format "%d of %d offsets outside %.0f to %+.0f ps" $outside \
  [expr {[llength $macro_pins] * [llength $corners]}] $early $late]
judge macros [expr {[llength $macro_pins] > 0}] "[llength $macro_pins] macro clock pins on the tree"

# worst slew at every clock pin
set slews {}
foreach corner $corners {
  set scene [list [sta::find_scene $corner]]
  set worst 0.0
  set worst_pin ""
  foreach pin [concat $register_pins $macro_pins] {
    set name [sta::get_full_name $pin]
    set vertex [lindex [$pin vertices] 0]
    set slew 0.0
    foreach edge {rise fall} {
      set value [$vertex slew_scenes_string $edge $scene max 0 3]
      if {![string is double -strict $value]} {
        puts "FAIL slew: no slew at $name in $corner"
        exit 1
      }
      set slew [expr {max($slew, $value)}]
    }
    dict set slews $name $corner $slew
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
  }
  puts [format "%s: worst clock-pin slew %.1f ps at %s" $corner $worst $worst_pin]
}

# port registers: the capturing register of each input path and the
# launching register of each output path
set inputs [get_ports {ld_valid ld_first ld_data[*] res_ready}]
set outputs [get_ports {ld_ready res_valid res_first res_data[*]}]
set port_registers {}
set gates {}
set unregistered 0
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint] {
  if {[[$end pin] is_top_level_port]} {
    incr unregistered
    continue
  }
  set inst [sta::get_full_name [[$end pin] instance]]
  if {[dict exists $instance_pin $inst]} {
    dict set port_registers [dict get $instance_pin $inst] input
  } else {
    dict set gates $inst 1
  }
}
# the pins of a path run from its end back to the clock source, so the first
# register clock pin on the way is the launching one
foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
               -endpoint_path_count 1000 -unique_paths_to_endpoint] {
  set launch ""
  foreach pin [[$end path] pins] {
    set name [sta::get_full_name $pin]
    if {[dict exists $latency $name]} {
      set launch $name
      break
    }
  }
  if {$launch eq ""} {
    incr unregistered
  } elseif {![dict exists $port_registers $launch]} {
    dict set port_registers $launch output
  }
}
set input_count [llength [lsearch -all [dict values $port_registers] input]]
puts [format "port registers %d (%d behind inputs, %d before outputs)" \
  [dict size $port_registers] $input_count [expr {[dict size $port_registers] - $input_count}]]
if {[dict size $gates]} {
  puts "note: [dict size $gates] clock gates on input paths are no sinks of the tree and are left out, such as [lindex [dict keys $gates] 0]"
}
if {$unregistered} {
  puts "note: $unregistered paths join two ports without a register"
}
if {![dict size $port_registers]} {
  puts "FAIL port_registers: no register found on a port path"
  exit 1
}

# the port registers' offsets, which the sign-off clocks check judges
foreach corner $corners {
  set offsets [lmap name [dict keys $port_registers] {
    expr {[ps [dict get $latency $name $corner]] - [dict get $register_mean $corner]}
  }]
  puts [format "%s: port registers %+.1f to %+.1f ps from the register mean" \
    $corner [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

if {$failures} {
  puts "check_clock_tree: $failures failed"
  exit 1
}
puts "check_clock_tree: passed"
