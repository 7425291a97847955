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

# the deck's cut spacing on V6 and the wire rules on V8 need wider via pitches
# than pdngen's default arrays
set cut_pitch {M6 0.078 M8 0.114}

set pin_layer M9
set sram_halo 2.0
