set corners {SS FF}

# a BUFx12 tree in the flops' flavor
set root_buffer BUFx12_ASAP7_75t_L
set tree_buffers {BUFx12_ASAP7_75t_L}
set cluster_size 20
set cluster_diameter 40

set sram_clock_pin clk
set hold_margin 15
set sram_clock_buffer BUFx12_ASAP7_75t_L

# clock buffer beside the clk pin
set pin_buffer BUFx12_ASAP7_75t_L

# SRAM clocks ahead of the register mean, in ps by corner
set sram_clock_advance {SS 70 FF 32}
set sram_buffer_delay {SS 18 FF 10}
set sram_stub_length 15
set sram_wire_weight 0.3

# port registers within this many ps of the mean at each corner
set port_window 12
set port_rounds 4
set port_clock_buffer BUFx4_ASAP7_75t_L
set port_move_distance 60
