# repair on the routed database, with the extracted wires. The top's flat
# timing reads hold inside a block 4 to 6 ps worse, so hold at FF must keep
# 6 ps on the final extraction. The wires of the stage's own buffers read up to
# 2 ps worse there than the extraction that the repair timed (6 ps repaired,
# 5.1 ps at sign-off, 1 GHz grade), so the repair keeps 8 ps.
set eco_hold_margin 8
set eco_slew_margin 10
set eco_cap_margin 10
set eco_route_attempts 4

# a register clock pin slower than this at SS, below sign-off's 60 ps at TT,
# or further than the window from the register mean at SS moves to a leaf
# net of its branch within the distance. The tree builder hung one register of
# the derivative 120 um from an upper tree net, 79.6 ps at SS (run r20), and
# one register of the 1 GHz grade on an SRAM feed's leaf, 73 ps ahead of the
# mean (run r24), where the clock plan allows 100 ps of skew in all.
set eco_clock_slew_limit 50.0
set eco_register_window 50.0
set eco_clock_move_distance 60.0
set eco_clock_leaf_pattern {^clkbuf_leaf_}
set eco_register_pattern {^(DFF|SDF)}

# setup repair on the extracted wires, in ps of margin, or none. The 850 MHz
# grade leaves the routed database with tens of ps to spare and needs none;
# the 1 GHz grade ended its first global route 5 ps short on the LSE
# multiplier's operand select, which the estimate cannot settle, so its ECO
# repairs setup as well, ahead of hold.
set eco_setup_margin [dict get {simtile {} simtile_1ghz 0} $grade]

# SRAM clock pins: the clock plan's window from the register mean (60 ps ahead
# to 10 ps behind, set by the macros' 50 ps hold), the guard inside it below
# which a pin gets buffers, and the buffer that delays an early pin, with what
# one adds at each corner. The clock-tree stage hangs each pin on the placement
# estimate and can leave one beyond its tolerance: run r09 routed the clock pin
# of bank 2 of the north-east quadrant 60.7 ps ahead of the mean at SS. One
# BUFx12 beside the pin added 22.5 ps at SS and 13.5 ps at FF on the clock-tree
# database of run r11 (two pins, placement estimate).
set eco_sram_window {-60.0 10.0}
set eco_sram_guard 5.0
set eco_sram_buffer BUFx12_ASAP7_75t_L
set eco_sram_buffer_delay {SS 22.0 FF 13.0}

# a late SRAM clock pin's feed moves to a tree net within this distance. The
# arrival at a new tap is predicted from its nearest pin's and the wire to it,
# at about the clock-tree stage's fitted stub delay per um, and a choice costs
# this many ps per um of that wire.
set eco_sram_rehang_distance 40.0
set eco_clock_wire_delay {SS 0.9 FF 0.6}
set eco_clock_wire_weight 0.3
