# a clock-tree database with bank 0 moved to the far corner of the south-east
# quadrant behind a chain of buffers on one read-data bit, and an extra
# register on every read-data bit of bank 15, which report_bank_paths must
# reject for slack and for latency
set placed_file $::env(PLACED_DB)
set bad_file $::env(BAD_DB)
read_db $placed_file

set block [ord::get_db_block]
set db [ord::get_db]

proc find_bank {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string map {\\ {}} [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "no macro $name"
}

set far [find_bank {u_quadrant_nw.g_bank[0].u_sram.u_macro}]
set corner [[find_bank {u_quadrant_se.g_bank[3].u_sram.u_macro}] getBBox]
$far setPlacementStatus PLACED
$far setLocation [$corner xMin] [$corner yMin]
$far setPlacementStatus FIRM

# a chain of buffers on one read-data bit of the moved bank, so that its
# stage misses setup however much slack the design had
set first_bit [$far findITerm rd_out\[0\]]
set net [$first_bit getNet]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set box [$first_bit getBBox]
set driven $net
for {set stage 0} {$stage < 60} {incr stage} {
  set buffer [odb::dbInst_create $block $buffer_master "bank_bad_delay_$stage"]
  set output [odb::dbNet_create $block "bank_bad_delay_net_$stage"]
  foreach load [$driven getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $output
    }
  }
  [$buffer findITerm A] connect $driven
  [$buffer findITerm Y] connect $output
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED
  set driven $output
}

set late [find_bank {u_quadrant_se.g_bank[3].u_sram.u_macro}]
set clock_net [[$late findITerm clk] getNet]
set flop_master [$db findMaster DFFHQNx1_ASAP7_75t_R]
set index 0
foreach iterm [$late getITerms] {
  if {![string match rd_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  set flop [odb::dbInst_create $block $flop_master "bank_bad_stage_$index"]
  set moved [odb::dbNet_create $block "bank_bad_data_$index"]
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $moved
    }
  }
  [$flop findITerm D] connect $net
  [$flop findITerm QN] connect $moved
  [$flop findITerm CLK] connect $clock_net
  set box [$iterm getBBox]
  $flop setLocation [$box xMax] [$box yMin]
  $flop setPlacementStatus PLACED
  incr index
}
puts "bank 0 moved, $index registers added after bank 15"

write_db $bad_file
