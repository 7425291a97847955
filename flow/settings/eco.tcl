# repair on the routed database, with the extracted wires. The hold margin is
# left for the top, whose flat timing reads hold inside a block a few ps worse.
set eco_hold_margin 6
set eco_slew_margin 10
set eco_cap_margin 10
set eco_route_attempts 4

# setup repair on the extracted wires, in ps of margin, or none. The 850 MHz
# grade leaves the routed database with tens of ps to spare and needs none;
# the 1 GHz grade ended its first global route 5 ps short on the LSE
# multiplier's operand select, which the estimate cannot settle, so its ECO
# repairs setup as well, ahead of hold.
set eco_setup_margin [dict get {simtile {} simtile_1ghz 0} $grade]
