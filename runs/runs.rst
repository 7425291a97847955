====
Runs
====

Each row is one run of the flow from a clean build folder. Timing is at the SS corner with 5% OCV,
35 ps setup uncertainty and estimated parasitics (clock wires on M5), with ideal clocks until the
clock tree exists. Hold is on ideal clocks. Area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Revision
     - Size
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - r01_first_synthesis
     - 747bf4c (RTL at 2 x 2)
     - 2 x 2
     - synthesis
     - -89.2
     - -1,177
     - not run
     - not run
     - not run
     - 72,363
     - 9,102
   * - r02_placement_1x2
     - 8888bbc
     - 1 x 2
     - synthesis
     - -120.9
     - -241.8
     - not run
     - not run
     - not run
     - 48,838
     - 6,381
   * - r02_placement_1x2
     - 8888bbc
     - 1 x 2
     - global placement
     - -33.7
     - -152.0
     - not run
     - not run
     - not run
     - 56,133
     - 7,333
   * - r02_placement_1x2
     - 8888bbc
     - 1 x 2
     - detailed placement
     - +22.2
     - 0
     - +12.3
     - not run
     - not run
     - 56,149
     - 7,336

   * - r03_scan_cts_global_route
     - c353e90
     - 1 x 2
     - clock tree (propagated, SS and FF)
     - +21.8
     - 0
     - +3.3 (FF)
     - not run
     - not run
     - not counted
     - not counted
   * - r03_scan_cts_global_route
     - c353e90
     - 1 x 2
     - global route
     - +10.7
     - 0
     - +0.3 (FF)
     - 0
     - not run
     - not counted
     - 8,178

   * - r04_first_routed
     - b7f6d6b
     - 1 x 2
     - sign-off (extracted, SS; hold worst of SS, TT, FF)
     - +40.0
     - 0
     - -16.5 (SS)
     - 0
     - 1 router marker
     - 60,197
     - 8,023

   * - r05_signoff
     - 8774b0f
     - 1 x 2
     - sign-off (extracted, SS; hold worst of SS, TT, FF)
     - +42.8
     - 0
     - +9.6 (FF)
     - 0
     - 1 router marker
     - 61,020
     - 8,084

   * - r06 (stopped in its ECO stage, see r07_closure)
     - 7ffc41d
     - 1 x 2
     - detailed route
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router markers
     - not counted
     - not counted

   * - r07_closure
     - 7c1ad4b to 0ffdcf3
     - 1 x 2
     - sign-off (extracted, SS; hold worst of SS, TT, FF), SIGNOFF PASS
     - +43.9
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 55,280
     - 7,720

   * - t1 (1 GHz, scripts of release 1.0, see r09_1ghz)
     - 6d5b127
     - 1 x 2
     - global placement (ideal clock)
     - -165.8
     - -5,765
     - not run
     - not run
     - not run
     - not counted
     - not counted
   * - t1 (1 GHz)
     - 6d5b127
     - 1 x 2
     - clock tree (propagated, SS and FF)
     - +19.1
     - 0
     - +5.9 (FF)
     - not run
     - not run
     - not counted
     - not counted

   * - r08_rebuild_850
     - 85e98cd
     - 1 x 2
     - sign-off (extracted, SS; hold worst of SS, TT, FF), SIGNOFF PASS, equal to r07; --release 30 passed
     - +43.9
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 55,280
     - 7,720

   * - r09_1ghz (1.000 ns)
     - 85e98cd
     - 1 x 2
     - global route, after repair
     - -5.2
     - -5.7
     - +2.3 (FF)
     - 0
     - not run
     - not counted
     - not counted
   * - r09_1ghz (1.000 ns)
     - 85e98cd
     - 1 x 2
     - sign-off (extracted, SS; hold worst of SS, TT, FF), SIGNOFF PASS with --release (30 passed)
     - +29.3
     - 0
     - +1.2 (FF)
     - 0
     - 0
     - 56,339
     - 7,810
   * - r10 (850 MHz, see r11_sram_clock_eco)
     - 01c53e7, ECO on b2d50d8
     - 1 x 2
     - sign-off (extracted, SS; hold worst of SS, TT, FF), SIGNOFF PASS, equal to r07; --release 30 passed
     - +43.9
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 55,280
     - 7,720
   * - r11_sram_clock_eco (1.000 ns)
     - 01c53e7, ECO on b2d50d8
     - 1 x 2
     - sign-off (extracted, SS; hold worst of SS, TT, FF), every SRAM clock pin inside the window; SIGNOFF PASS with --release (30 passed)
     - +29.0
     - 0
     - +3.7 (FF)
     - 0
     - 0
     - 56,353
     - 7,811
   * - r12 (850 MHz eco1 trial, see r13_sram_clock_gates)
     - 2178597, on the database of r10
     - 1 x 2
     - ECO stages and finish at four threads; frozen, power (52.28 mW) and check-clock-tree pass
     - +43.8
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 55,292
     - not counted
   * - r13_sram_clock_gates (850 MHz eco1)
     - f6fac06 (start), 2178597 (ECO), signed off at 274be4a
     - 1 x 2
     - sign-off (extracted, SS; hold worst of SS, TT, FF), SIGNOFF PASS, power 52.28 mW; development run, repeated by r15
     - +43.8
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 55,292
     - 7,731
   * - r14 (1 GHz eco1, see r13_sram_clock_gates)
     - f6fac06 (start), 2178597 (ECO), signed off at a710fc1
     - 1 x 2
     - sign-off (extracted, SS; hold worst of SS, TT, FF), SIGNOFF PASS, power 61.19 mW; development run, its views replaced by r16's
     - +24.1
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 56,370
     - 7,822
   * - r15 (850 MHz eco1 release, see r13_sram_clock_gates)
     - 534e929, clean clone, start built on the way
     - 1 x 2
     - sign-off (extracted, SS; hold worst of SS, TT, FF), SIGNOFF PASS, figures equal to r13; --release 31 passed at 10d79b8
     - +43.8
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 55,292
     - 7,731
   * - r16 (1 GHz eco1 release, see r13_sram_clock_gates)
     - 534e929, clean clone, start built on the way
     - 1 x 2
     - sign-off (extracted, SS; hold worst of SS, TT, FF), 28 passed and rebuilt failed against r14's views; views kept at 10d79b8, then --release 31 passed; start differs from r11 from detailed route on
     - +24.2
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 56,362
     - 7,821
   * - r17 (1 GHz detailed route again, see r13_sram_clock_gates)
     - 534e929, on r16's global route
     - 1 x 2
     - detailed route and the grade's ECO reports before repair, equal to r16's; stopped there
     - +29.3
     - 0
     - -5.2 (FF)
     - 0
     - 0
     - not counted
     - not counted
   * - r18 (2 x 2 development, see r18_derivative_2x2)
     - da8f5c6 to cfe6f46, working tree
     - 2 x 2
     - synthesis, placement trial, four clock-tree attempts, route, ECO, finish and views; flow report
     - +38.4
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - not counted
     - not counted
   * - r19 (2 x 2 in a clean clone, see r18_derivative_2x2)
     - cfe6f46, clean clone
     - 2 x 2
     - stopped in the ECO stage: its route departed from r18's after two cells were mirrored otherwise
     - +43.4 (ECO, before repair)
     - 0
     - not counted
     - 0
     - not counted
     - not counted
     - not counted
   * - r20 (2 x 2 release build, see r18_derivative_2x2)
     - e570d1e, clean clone
     - 2 x 2
     - sign-off (extracted, SS; hold worst of SS, TT, FF), 27 passed and clocks failed on one pin's slew
     - +47.8
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 72,676
     - 10,075
   * - r21 (2 x 2 rebuilt from the clock tree, see r18_derivative_2x2)
     - d02a78f, working tree
     - 2 x 2
     - views, equal to r20's byte for byte
     - +47.8
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 72,676
     - not counted
   * - r22 (2 x 2 release, see r18_derivative_2x2)
     - 6ad1400, working tree from the ECO stage
     - 2 x 2
     - sign-off (extracted, SS; hold worst of SS, TT, FF), SIGNOFF PASS with 29 checks, --release 30
     - +47.8
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 72,676
     - 10,075
   * - r23 (850 MHz, see r23_relayout)
     - cb09667, working tree
     - 1 x 2
     - sign-off (extracted, SS; hold worst of SS, TT, FF), SIGNOFF PASS
     - +39.2
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 55,146
     - 7,703
   * - r24 (1 GHz, see r23_relayout)
     - cb09667, working tree
     - 1 x 2
     - sign-off (extracted, SS; hold worst of SS, TT, FF), SIGNOFF PASS
     - +30.7
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 56,056
     - 7,786
   * - r25 (2 x 2, see r23_relayout)
     - cb09667, working tree
     - 2 x 2
     - sign-off (extracted, SS; hold worst of SS, TT, FF), SIGNOFF PASS
     - +38.0
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 73,025
     - 10,108
   * - r26 (eco1 at 850 MHz, see r23_relayout)
     - cb09667, working tree
     - 1 x 2
     - sign-off (extracted, SS; hold worst of SS, TT, FF), SIGNOFF PASS
     - +39.2
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 55,152
     - 7,713
   * - r27 (eco1 at 1 GHz, see r23_relayout)
     - cb09667, working tree
     - 1 x 2
     - sign-off (extracted, SS; hold worst of SS, TT, FF), SIGNOFF PASS
     - +30.3
     - 0
     - +3.6 (FF)
     - 0
     - 0
     - 56,115
     - 7,800

Cells and area at placement include 5,335 tap and end-cap cells and the buffers that repair added.
The sign-off row counts placed cells without filler, as the sign-off placement check does.
Rows r23 to r27 count the standard cells of the final netlist without filler and tap cells, and give
sign-off's cell area.
