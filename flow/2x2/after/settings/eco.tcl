# simtile_2x2: hold on the extracted wires is repaired with 2 ps more than the
# grades' 6 ps. Their ECO stage read 6 ps and the final extraction then read
# 4.4 and 3.7 ps at FF, and the derivative must keep 6 ps there for the top's
# flat timing.
set eco_hold_margin 8
