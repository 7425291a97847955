# a stitched database whose chain 3 is cut at its first flop, which
# check_floorplan must reject: the chain ends at an open net and its flops are
# on no chain
set placed_file $::env(PLACED_DB)
set bad_file $::env(BAD_DB)
read_db $placed_file

set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[3\]"] getNet]
set flop {}
for {set step 0} {$step < 20 && $flop eq {}} {incr step} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      set flop [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      set net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
if {$flop eq {}} {
  error "no scan flop found behind scan_in\[3\]"
}
set si [$flop findITerm SI]
$si disconnect
$si connect [odb::dbNet_create $block scan_cut_3]
puts "chains_bad: [$flop getName] cut off chain 3"

write_db $bad_file
