# a clock-tree database in which the ld_valid pin register is clocked
# through eight more buffers, which check_clock_tree must reject
set placed_file $::env(PLACED_DB)
set bad_file $::env(BAD_DB)
read_db $placed_file

set block [ord::get_db_block]
set db [ord::get_db]

# the pin register, past the input buffer and the logic before it
set nets [list [[$block findBTerm ld_valid] getNet]]
set register ""
while {$register eq "" && [llength $nets]} {
  set nets [lassign $nets net]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[[$inst getMaster] isSequential]} {
      if {[[$load getMTerm] getName] eq "D"} {
        set register $inst
      }
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
if {$register eq ""} {
  error "no register behind ld_valid"
}

set clock_pin [$register findITerm CLK]
set feed [$clock_pin getNet]
$clock_pin disconnect
lassign [$register getLocation] x y
set master [$db findMaster BUFx2_ASAP7_75t_R]
for {set index 0} {$index < 8} {incr index} {
  set buffer [odb::dbInst_create $block $master "clock_bad_buffer_$index"]
  set output [odb::dbNet_create $block "clock_bad_net_$index"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set feed $output
}
$clock_pin connect $feed
puts "[$register getName] clocked through 8 more buffers"

write_db $bad_file
