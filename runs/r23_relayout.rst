=====================================================
All five levels laid out again: runs r23 to r27
=====================================================

The RTL change of commit cc1f4bc (canonical NaN and subnormal state maxima) reaches every level
built from rtl/, so every level was laid out again with the flow of commit cb09667. Each run started
from an empty build folder in the working tree, on this machine (AMD EPYC, 15 cores) with OpenROAD
26Q2 and Yosys 0.69:

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Threads
     - Command
   * - r23
     - ``simtile``
     - 4
     - ``make handoff``, ``make handoff-copy``, ``make signoff SIGNOFF_ARGS=--record``
   * - r24
     - ``simtile_1ghz``
     - 4
     - the same
   * - r25
     - ``simtile_2x2``
     - 6
     - the same
   * - r26
     - ``simtile_eco1``
     - 3
     - the same, on the routed database of r23
   * - r27
     - ``simtile_1ghz_eco1``
     - 3, sign-off 8
     - the same, on the routed database of r24

``scripts/check_stage_hashes.sh LEVEL build`` at the release commit finds every stage hash of the
five levels (15 at each grade and the derivative, 5 at each ECO level) equal to that of the
checkout. An earlier build of the same levels, from commit adfe358, was lost with its machine
before it had landed. r24 repeats its setup, hold and power at sign-off to the reported digit.

Flow changes
------------

- The clock step (flow/eco_clock.tcl, stage 10_eco_clock) runs after detailed routing on every
  level. It measures every clock pin on the extracted wires, moves a register pin that is slow or
  far from the register mean to the leaf of its own branch that predicts the arrival nearest the
  mean, and hangs a late SRAM pin's feed on a tree net that predicts an arrival inside the window.
  The touched nets are routed and extracted again. This replaces the derivative's own step after
  the ECO stage of release 1.3, which now lies in eco/released/.
- The ECO stage compares hold slack with its margin, not with zero, and the margin is 8 ps at every
  level (the derivative had 8 ps, the grades 6 ps).
- Violations that two routes of the clock step leave pass to the ECO stage, which routes every net
  whose pins span them again and fails if any remain.

Results
-------

.. list-table:: Sign-off of runs r23 to r27 against the release runs before them
   :header-rows: 1

   * - Level
     - Before (run)
     - Setup at SS
     - Hold at FF
     - Power at TT
     - Sign-off
   * - ``simtile``
     - r07
     - +43.9 to +39.2 ps
     - +4.4 to +7.8 ps
     - 90.98 to 90.86 mW
     - SIGNOFF PASS, 29 passed
   * - ``simtile_1ghz``
     - r11
     - +29.0 to +30.7 ps
     - +3.7 to +5.1 ps
     - 106.69 to 106.59 mW
     - SIGNOFF PASS, 29 passed
   * - ``simtile_eco1``
     - r15
     - +43.8 to +39.2 ps
     - +6.4 to +8.0 ps
     - 52.28 to 52.16 mW
     - SIGNOFF PASS, 30 passed
   * - ``simtile_1ghz_eco1``
     - r16
     - +24.2 to +30.3 ps
     - +6.1 to +3.6 ps
     - 61.18 to 61.09 mW
     - SIGNOFF PASS, 30 passed (second sign-off, below)
   * - ``simtile_2x2``
     - r22
     - +47.8 to +38.0 ps
     - +8.0 to +6.1 ps
     - 62.08 to 61.97 mW
     - SIGNOFF PASS, 29 passed

All sixteen own checks passed at every level. Synthesis gave 49,618 standard cells at 1 x 2 and
68,020 at 2 x 2, and 49,770 for the patched RTL of the ECO levels.

Stage by stage (flow reports, worst slack at SS for setup and at FF for hold):

.. list-table::
   :header-rows: 1

   * - Stage
     - r23
     - r24
     - r25
   * - global route, after repair
     - +13.3, +5.8 ps
     - -2.1, +6.8 ps
     - +20.0, +7.7 ps
   * - ECO stage, before repair
     - hold -4.4 ps
     - hold -2.9 ps
     - hold -0.5 ps
   * - ECO repair
     - 64 hold buffers, 127 nets routed again
     - 27 hold buffers, 156 nets
     - 137 hold buffers, 277 nets
   * - final
     - +39.2, +7.8 ps
     - +30.7, +5.1 ps
     - +38.0, +6.1 ps

Detailed routing left no violation at any level. In r23 the clock step moved the clock pin of
``u_scale_store.ce_q_reg`` (83.7 ps of slew at SS) and left ``u_quadrant_se.read_data[6]_reg``
(50.1 ps), whose branch has no other leaf within 60 um. Its two routes left 31 violations on 7
nets, which the ECO stage's route cleared. In r24 it
moved one register (``u_quadrant_sw.bank_ce[1]_reg``, 56.6 ps of slew) and hung the feeds of two
SRAMs of the north-east quadrant again, which had arrived 22 ps behind the mean. In r25 it found
nothing to move.

What failed on the way
----------------------

- r25 stopped before its clock step, because flow/2x2/after/settings/eco.tcl was deleted from the
  working tree while the run was in detailed routing and make could not find the prerequisite. It
  was started again and went on from the saved detailed route.
- r26's first gate stage was killed by the kernel when memory ran short with five runs and two
  timing queries side by side. It was started again from the start.
- r23's first own checks failed ``check-site-bad``. Its bad clock log took 45 ps from the grade's
  own FF mean (206.1 ps), which left it 39.5 ps short of release 1.0's 200.6 ps, inside the window.
  The bad case now puts the mean 5 ps below the window (commit 27241e2), and r23's sign-off was
  run again. r24's own checks had run with the earlier bad case, which its mean of 193.8 ps fails.
- r27's first sign-off failed ``frozen``: its list of allowed changes named the two ECO buffers of
  release 1.1.1's start in place of ``sram_clock_buffer_5`` and ``sram_clock_buffer_7``, which the
  gates replace on the new start. With the list corrected, its second sign-off passed.

Open
----

Hold at FF of r24 (+5.1 ps) and r27 (+3.6 ps) lies under the 6 ps that the ECO margin is meant to
keep. r24's worst path runs from ``u_scale_store.wdata_q[57]_reg`` to the scale store's
``wd_in[57]``. A timing query (report_checks at FF, both corners' SPEF read by corner) gave +5.0 ps
on the extraction that the ECO stage reads (10_eco_clock.spef) and +5.1 ps on the final one.
The ECO's hold repair reported 89 endpoints under 8 ps, inserted 27 buffers and ended at +8.000 ps
by its own count, with none on that path. The cause was not found and the 1 GHz levels stand with
these figures. Sign-off's hold check, with 8 ps of uncertainty, passes at both.
