=====================================================
The SRAM clock pins in the ECO: runs r10 and r11
=====================================================

Run r09 of the 1 GHz grade (release 1.1) left one SRAM clock pin outside the clock plan's window:
``make check-clock-tree`` read the clock pin of ``u_quadrant_ne.g_bank[2].u_sram.u_macro`` at
60.7 ps ahead of the register mean at SS, against the window of 60 ps ahead to 10 ps behind. This
record gives the cause, the fix and the two runs that took it: the 1 GHz grade (r11) and the 850 MHz
grade (r10), both from the fix's commit b2d50d8.

- r10, ``make detail_route`` of the 850 MHz grade at commit 01c53e7 in a clean clone with an empty
  build folder, then ``make signoff GRADE=simtile THREADS=8 SIGNOFF_ARGS=--record`` in the same
  clone at commit b2d50d8. The stages up to detailed routing have the same inputs at both commits.
- r11, the same for the 1 GHz grade at seven threads (``GRADE=simtile_1ghz THREADS=7``), beside
  r10.

Cause
-----

The clock-tree stage hangs each SRAM clock pin on the ungated tree where the placement estimate
predicts it 30 ps ahead of the register mean at SS and 20 ps at FF, within a tolerance of 15 ps, in
up to three rounds, and keeps the round with the fewest misses (flow/cts.tcl). Its report of r11
(build/simtile_1ghz/reports/8_cts_srams.txt) shows that bank 2 of the north-east quadrant was
already the one miss there, fed from 73.2 um away:

.. code-block:: text

   register mean latency SS 342.4 ps, FF 206.8 ps
   round 3, stub delay 0.897 ps/um at SS, 0.608 at FF
   u_quadrant_ne.g_bank\[2\].u_sram.u_macro from sram_clock_feed_5_clock (200.6 ps, 73.2 um away): -57.3 ps at SS, -29.4 ps at FF from the mean
   u_quadrant_nw.g_bank\[0\].u_sram.u_macro from sram_clock_feed_7_clock (184.1 ps, 90.9 um away): -49.5 ps at SS, -25.1 ps at FF from the mean

The extracted wires of detailed routing then move the pin a few ps further ahead. The clock-tree
stage cannot see that, so the fix sits on the routed database, in the ECO stage.

Fix
---

The ECO stage (flow/eco.tcl) now measures every SRAM clock pin against the register mean on the
extracted wires of detailed routing, before any repair. A pin more than 55 ps ahead at either corner
(5 ps inside the window, flow/settings/eco.tcl) gets as many BUFx12 buffers ahead of it as its
deficit takes at the worse corner, placed beside the driver of its clock net, unless that would put
it within 5 ps of the late edge of the window at any corner. A pin beyond the late edge is reported
and left, since no buffer makes it earlier. The buffers go in before the hold repair, so that the
hold repair times the macro's inputs on the later clock, and they join the cells whose nets the ECO
routes again. The delay of one buffer, 22.5 ps at SS and 13.5 ps at FF, was measured on the
clock-tree database of r11 with the placement estimate: a scratch run of the new step with the window
narrowed to 40 ps put one or two buffers ahead of three pins and read the pins again.

Result
------

The ECO's report of r11 (build/simtile_1ghz/reports/10_eco_srams.txt), excerpt:

.. code-block:: text

   register mean 322.5 at SS, 193.6 at FF ps; window -60 to +10 ps, guard 5 ps
   u_quadrant_ne.g_bank[2].u_sram.u_macro/clk: -59.0 ps at SS, -30.2 ps at FF, 1 buffer ahead of the pin
   u_quadrant_nw.g_bank[0].u_sram.u_macro/clk: -56.0 ps at SS, -29.4 ps at FF, 1 buffer ahead of the pin
   2 buffers to add

The hold repair of the same ECO found 166 endpoints at FF (worst -5.4 ps, at a data input of bank 2
of the south-east quadrant, which got no clock buffer) and inserted 138 hold buffers; the ECO routed
277 nets again. ``make check-clock-tree`` on the routed database of r11:

.. code-block:: text

   SS: 8462 registers, insertion delay 284.7 min, 322.5 mean, 367.0 max ps, skew 82.3 ps
   FF: 8462 registers, insertion delay 167.2 min, 193.6 mean, 222.0 max ps, skew 54.8 ps
   u_quadrant_ne.g_bank[2].u_sram.u_macro/clk          -37.0   -17.1
   u_quadrant_nw.g_bank[0].u_sram.u_macro/clk          -34.0   -16.3
   PASS macro_latency: 0 of 40 offsets outside -60 to +10 ps

Every SRAM clock pin lies between 41.8 ps ahead and 6.9 ps ahead of the mean at SS and between
23.5 ps ahead and 0.6 ps behind at FF.

In r10 the ECO found no SRAM pin beyond 55 ps ahead (0 buffers to add; the earliest lies 47.0 ps
ahead at SS), so the 850 MHz grade took the ECO's unchanged path as before.

Stages of r11
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Note
   * - clock tree, after repair
     - +19.1 ps
     - +5.9 ps
     - as in r09
   * - global route, before and after repair
     - -27.6 ps, then -5.2 ps
     - -4.1 ps, then +2.3 ps
     - as in r09; no overflow
   * - detailed route
     - +28.9 ps
     - -5.4 ps
     - r09 read +29.3 and -5.2 ps here; the detailed route did not repeat r09's exactly
   * - ECO
     - +29.0 ps
     - +3.7 ps
     - 2 SRAM clock buffers, 138 hold buffers
   * - sign-off
     - +29.0 ps
     - +3.7 ps
     - see below

The final netlist of r11 has 56,353 placed cells without filler, taps and macros (r09: 56,339).

Sign-off
--------

r10: SIGNOFF PASS, 28 checks passed, ``rebuilt`` among them against the committed views of release
1.0 without copying them. The 18 figures that ``--record`` wrote equal those in runs/signoff.csv,
which did not change (setup +43.9 ps at SS, hold +4.4 ps at FF, 90.98 mW). All sixteen own checks
passed with every bad input rejected. r10 therefore reproduces r07 and r08, and the 850 MHz grade's
figures, views and integration notes stand.

r11: 27 checks passed and ``rebuilt`` failed, since handoff/1ghz/ held the views of r09; ``make
handoff-copy GRADE=simtile_1ghz`` then kept the views of r11. All sixteen own checks passed with
every bad input rejected, ``check-clock-tree`` included. The record (runs/signoff.csv):

.. code-block:: text

   bench_slice_cycles=16384 bench_dot_units=2 bench_cycles=51970 synth_cells=49929
   die_area_um2=38118 core_area_um2=36448 cell_area_um2=7810.9 wire_length_um=3.7739e+05
   power_mw=106.69 period_ns=1 setup_slack_ns=0.028979 hold_slack_ns=0.003668
   timed_endpoints=37194 exceptions=6 excepted_endpoints=4 max_delays_ns=11
   slice_cycles_at_four_units=8192 die_aspect=1.1047

The drop of r11 is 1.24% on VDD (8.68 mV) and 1.44% on VSS (10.1 mV). ``make check-site``: die,
pins and bump sites equal to release 1.0's, mean register insertion 9.9 ps shorter at SS and 7.0 ps
shorter at FF, inside the window of -40 to +10 ps.

Release runs
------------

``signoff run signoff/simtile.toml --release -j 7`` and ``signoff run signoff/simtile_1ghz.toml
--release -j 7``, side by side in the working tree at commit 666f4bf with build/simtile and
build/simtile_1ghz linked to the build folders of r10 and r11: SIGNOFF PASS for each grade, 30
checks passed (lock, record and rebuilt included), with the figures above.
