# the gate that replaces the last buffer ahead of each SRAM clock pin. Into
# the pin's 25 fF it is about 5 ps faster than that BUFx12 at SS and FF, so
# the pins keep their arrivals; a gate after the buffer would put them about
# 22 ps later at SS, past the window's late edge.
set eco1_gate_cell ICGx8DC_ASAP7_75t_L
set eco1_gate_clock CLK
set eco1_gate_enable ENA
set eco1_gate_test_enable SE
set eco1_gate_output GCLK
set eco1_sram_enable ce_in

# legalization of a gate: sites within this many um of the removed buffer
set eco1_gate_displacement 20

# setup repair moves that keep every cell's footprint
set eco1_setup_sequence "vt_swap,buffer"
