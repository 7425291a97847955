# repair on the routed database, with the extracted wires
set eco_hold_margin 10
set eco_slew_margin 10
set eco_cap_margin 10
set eco_route_attempts 4
