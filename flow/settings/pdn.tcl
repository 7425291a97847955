# rails, and straps by width, spacing, pitch and offset in um. The top straps
# stand at M8's widest (2 um) and twice as dense as the bump pitch needs,
# since 1.6 um straps at 25 um dropped 5.6% on VSS in the first routed run.
set rail_width 0.018
set rail_pitch 0.54
set straps {
  M5 {0.12 0.072 5.4 0.3}
  M6 {0.288 0.096 5.4 0.513}
  M7 {0.544 0.096 10.8 1.0}
  M8 {2.0 4.25 12.5 5.0}
  M9 {2.0 4.25 12.5 5.0}
}

# the 1 GHz grade draws about 18% more current from the same bump sites, and
# VSS, fed at 12 sites against VDD's 16, would drop about 2.1%. Its M8 straps
# stand twice as dense, 1.125 um apart at a 6.25 um pitch: M8 carries no
# signal, since routing ends at M7, and M9 with the bump sites stays as the
# 850 MHz grade has it.
if {$grade eq "simtile_1ghz"} {
  dict set straps M8 {2.0 1.125 6.25 1.875}
}

# the deck's cut spacing on V6 and the wire rules on V8 need wider via pitches
# than pdngen's default arrays
set cut_pitch {M6 0.078 M8 0.114}

set pin_layer M9
set sram_halo 2.0
