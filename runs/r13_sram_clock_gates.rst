=============================================
The SRAM clock gates of eco1: runs r12 to r17
=============================================

Release 1.1.1 clocks every SRAM in every cycle. Sign-off's power list of run r10 (TT, the
workload, 1.176 ns) puts 77.01 mW of the 90.98 mW in the 20 macros, 48.41 mW of it by the fakeram
Liberty and 28.60 mW by the specification's figures for the drop. The per-instance lines
(build/signoff/simtile/power/instances.tsv, total power in W) show the same figure for every
macro whatever its use:

.. code-block:: text

   u_lse_unit.u_column_partial.u_macro       fakeram7_128x64  0.0024213690776377916
   u_lse_unit.u_history.u_history.u_macro    fakeram_256x128  0.0024166801013052464
   u_lse_unit.u_row_state.u_macro            fakeram_256x64   0.002416442148387432
   u_quadrant_ne.g_bank[0].u_sram.u_macro    fakeram_256x64   0.0024209816474467516

The Liberty charges 1.345 pJ on each edge of a macro's clock pin with no condition on ``ce_in``,
2.287 mW a macro at 850 MHz, while ``make duty`` finds 3.175 of the 20 macros enabled in an average
cycle of the same run. The ECO ``eco1`` gates each macro's clock with its ``ce`` (the
specification, sections SRAM clock gating and ECO levels). Three runs developed it, and three more
made the release (see Release runs r15 to r17 below):

- r12, a trial of the ECO stages at commit 2178597 in the working tree, on the routed database of
  run r10, at four threads: ``make eco`` and ``make finish GRADE=simtile_eco1``, then sign-off's
  ``frozen`` and ``power`` checks and ``make check-clock-tree`` alone.
- r13, the 850 MHz level. In a clean clone of commit f6fac06 with an empty build folder, ``make
  finish GRADE=simtile THREADS=8`` built the start. The clone then moved to commit 2178597, which
  changes no input of the grade's stages, and ``make handoff GRADE=simtile_eco1 THREADS=8`` ran
  the ECO, finish, GDS and views. The views were kept at commit d6f337c, and ``make signoff
  GRADE=simtile_eco1 THREADS=8 SIGNOFF_ARGS=--record`` ran at that commit and again at commit
  274be4a (see below).
- r14, the 1 GHz level, the same at seven threads beside r13 (``GRADE=simtile_1ghz``, then
  ``GRADE=simtile_1ghz_eco1``), with its views kept at commit a710fc1 and ``make signoff`` at
  that commit.

Start databases
---------------

The starts of r13 and r14 equal the released databases. The corner reports of every stage from
the clock tree to the final database (8_cts, 9_global_route_before_repair, 9_global_route,
10_eco_before, 11_final) are byte for byte those of runs r10 and r11, and so are the final netlists
and DEF files. The 850 MHz start reads setup +43.9 ps at SS and hold +4.4 ps at FF, and the 1 GHz
start +29.0 ps and +3.7 ps, as released.

Gates
-----

flow/eco1_gates.tcl replaced the last buffer ahead of each of the 20 SRAM clock pins by an
``ICGx8DC_ASAP7_75t_L`` on the buffer's input net. At 850 MHz these were the 20 ``BUFx12``
buffers ``sram_clock_buffer_0`` to ``19`` of the clock-tree stage. At 1 GHz they were 18 of those
and the two ECO buffers ``eco_sram_clock_buffer_113490`` and ``eco_sram_clock_buffer_213491`` of
run r11, on bank 2 of the north-east quadrant and bank 0 of the north-west quadrant. The gates were
legalized with every start cell locked, within 7.3 um of the removed buffer at 850 MHz and 5.7 um
at 1 GHz, and 68 and 67 nets were routed again. Excerpt of build/simtile_eco1/reports/10_eco1_gates.txt:

.. code-block:: text

   u_lse_unit.u_row_state.u_macro: BUFx12_ASAP7_75t_L sram_clock_buffer_2 at (183.276, 43.740) replaced by eco1_sram_clock_gate_2, enable u_lse_unit.row_memory_enable, test enable net9146
   u_quadrant_ne.g_bank\[0\].u_sram.u_macro: BUFx12_ASAP7_75t_L sram_clock_buffer_3 at (107.946, 183.330) replaced by eco1_sram_clock_gate_3, enable u_quadrant_ne.bank_ce\[0\], test enable net9172
   eco1_sram_clock_gate_2 placed at (181.548, 44.010)
   eco1_sram_clock_gate_3 placed at (107.946, 183.330)

On the extraction of the gates' routing, every SRAM clock pin stood inside the clock plan's window
before any repair, so no pin took a buffer (10_eco1_srams.txt: "0 buffers to add" at both grades).
At 850 MHz the pins lay 50.1 to 8.7 ps ahead of the register mean at SS, against 47.1 to 8.6 ps
in release 1.0. Most moved by under 5 ps. Banks 0 and 1 of the north-west quadrant moved 10.7 and
14.8 ps earlier, since their gates' input net was routed again.

.. list-table:: Worst slack on each extraction (ps)
   :header-rows: 1

   * - Database
     - Setup SS, 850 MHz
     - Hold FF, 850 MHz
     - Setup SS, 1 GHz
     - Hold FF, 1 GHz
   * - start (release 1.1.1)
     - +43.9
     - +4.4
     - +29.0
     - +3.7
   * - gates routed, before repair
     - +43.8
     - +1.0
     - +24.1
     - +4.0
   * - final (after repair, fill and extraction)
     - +43.8
     - +6.4
     - +24.1
     - +6.0

At 850 MHz the worst hold after the gates, +1.0 ps at FF, was a register path inside the LSE unit
(``u_lse_unit.u_exp2.out_tag[5]_reg`` to ``u_lse_unit.product_step[0][5]_reg``), whose clock
branch lies beside the rerouted gate inputs of the row state and column partials. At 1 GHz the
worst setup path at SS after the gates is inside the LSE multiplier
(``u_lse_unit.product_merge[3]_reg`` to ``u_lse_unit.u_multiply.s1_sum[37]_reg``), 4.9 ps below
the start's worst. Its cause was not traced further, since it stays positive.

Repair
------

flow/eco1_repair.tcl repaired on the gates' extraction with the ECO stage's margins. At 850 MHz
it found one slew miss (one buffer) and 12 endpoints under the 6 ps hold margin (11 hold buffers),
and routed 24 nets again. At 1 GHz it found one slew miss (two buffers), no setup miss and 18
hold endpoints (15 hold buffers), and routed 33 nets again. No start cell was resized or moved.
Both repairs held at the final extraction, where hold at FF reads +6.4 and +6.0 ps, so both levels
now keep the 6 ps that the top's flat timing may take.

Trial and release run
---------------------

Run r12 at four threads and run r13 at eight threads produced the same final netlist and DEF, and
the same reports. In r12 sign-off's ``frozen`` check passed (6 of 6 items, "frozen.except allows
20 changes"), with the start's filler cells removed and new ones placed by the finish stage, and
its ``power`` check read 52.28 mW.

The first ``make signoff`` of r13 gave SIGNOFF PASS (29 passed), and 15 of the 16 own checks
passed. ``check-floorplan`` stopped with "Invalid method" at its check of the routing layers, the
first time that it read a routed database. It asked the router's wire for a list of shapes, which
the database's wire object does not have. The check now reads the wires through the wire decoder,
and its bad floorplan carries a signal wire on M8, which it reports as ``FAIL wires_below_m8``
(commit 274be4a). ``make signoff`` of r13 ran again at that commit. The clone moved to commit
a710fc1 while that run was timing, which added only the 1 GHz level's views.

After
-----

The same lines of the power list of r13, and two gates:

.. code-block:: text

   u_lse_unit.u_column_partial.u_macro       fakeram7_128x64      0.000401561293983832
   u_lse_unit.u_history.u_history.u_macro    fakeram_256x128      0.00014757565804757178
   u_lse_unit.u_row_state.u_macro            fakeram_256x64       0.00013466142991092056
   u_quadrant_ne.g_bank[0].u_sram.u_macro    fakeram_256x64       0.0008772296132519841
   eco1_sram_clock_gate_0                    ICGx8DC_ASAP7_75t_L  2.4411024241999257e-6
   eco1_sram_clock_gate_3                    ICGx8DC_ASAP7_75t_L  5.431773388409056e-6

.. list-table:: Power at TT on the workload (mW), sign-off's power check
   :header-rows: 1

   * - Part
     - r10 (850 MHz)
     - r13 (850 MHz, eco1)
     - r11 (1 GHz)
     - r14 (1 GHz, eco1)
   * - clock network
     - 3.99
     - 3.78
     - 4.62
     - 4.38
   * - flip-flops
     - 5.33
     - 5.33
     - 6.25
     - 6.25
   * - combinational cells
     - 4.65
     - 4.65
     - 5.58
     - 5.58
   * - macros, by the fakeram Liberty
     - 48.41
     - 9.93
     - 56.48
     - 11.22
   * - macros, by the specification's figures
     - 28.60
     - 28.60
     - 33.76
     - 33.76
   * - sign-off's total
     - 90.98
     - 52.28
     - 106.69
     - 61.19
   * - goal
     - \-
     - at most 60
     - \-
     - at most 70

.. list-table:: Other figures of the final databases
   :header-rows: 1

   * - Figure
     - r10 (850 MHz)
     - r13 (850 MHz, eco1)
     - r11 (1 GHz)
     - r14 (1 GHz, eco1)
   * - static drop, ``VDD`` and ``VSS``
     - 1.35%, 1.81%
     - 0.65%, 0.95%
     - 1.24%, 1.44%
     - 0.55%, 0.74%
   * - setup at SS, hold at FF (sign-off)
     - +43.9, +4.4 ps
     - +43.8, +6.4 ps
     - +29.0, +3.7 ps
     - +24.1, +6.0 ps
   * - placed cells, hold buffers
     - 55,280, 2,036
     - 55,292, 2,047
     - 56,353, 2,180
     - 56,370, 2,195
   * - mean register insertion SS, FF
     - 332.4, 200.6 ps
     - 332.6, 200.7 ps
     - 322.5, 193.6 ps
     - 323.1, 194.0 ps
   * - SRAM clock pins from the mean at SS
     - -47.1 to -8.6 ps
     - -50.1 to -8.7 ps
     - -41.8 to -6.9 ps
     - -42.9 to -4.4 ps
   * - bank table, worst stage
     - +580.6 ps
     - +580.5 ps
     - +433.7 ps
     - +431.9 ps

Sign-off's power of 52.28 mW at 850 MHz lies 0.36 mW under the prediction of the specification
(52.64 mW), and 61.19 mW at 1 GHz lies 0.40 mW under its prediction (61.59 mW). The macros' Liberty
part matches the prediction from the duty at both grades (9.93 and 11.22 mW).

Both levels gave SIGNOFF PASS with 29 checks passed and all sixteen own checks passing (r13 at
commit 274be4a, r14 at commit a710fc1, which holds the same flow and checks as 274be4a).

Not checked
-----------

The drop on either macro basis alone was not computed. Sign-off's figures still count both
parts. Flat timing with a chip was not run, so the 6 ps of hold margin is a figure of the block
alone.

Release runs r15 to r17
-----------------------

r15 and r16 ran side by side in one clean clone of commit 534e929 with an empty build folder:
``make signoff GRADE=simtile_eco1 THREADS=8 SIGNOFF_ARGS=--record`` (r15) and ``make signoff
GRADE=simtile_1ghz_eco1 THREADS=7 SIGNOFF_ARGS=--record`` (r16). Each built its grade's routed
database from the committed files on the way (about 45 minutes), then the ECO level and its views
(about 30 minutes) and its sign-off beside the own checks (about 25 minutes). ``make`` of the grades' LEF, Liberty and SDC views
(``GRADE=simtile`` and ``GRADE=simtile_1ghz``, two threads) then ran on the two starts, to compare
them with the views of release 1.1.1.

r15, 850 MHz. The start's five views equal those in handoff/ byte for byte, and its final corner
report reads +43.9 ps of setup at SS and +4.4 ps of hold at FF, as r10. ``make signoff`` gave
SIGNOFF PASS with 29 checks passed and all sixteen own checks passing. The 18 figures that
``--record`` wrote equal r13's, so runs/signoff.csv did not change for this level.

r16, 1 GHz. The start is not r11's. Its stages repeat r11's up to global route (clock tree +19.1
and +5.9 ps, global route -27.6 then -5.2 ps of setup, -4.1 then +2.3 ps of hold). Detailed routing
then read +29.3 ps of setup at SS and -5.2 ps of hold at FF, which are r09's figures, where r11
read +28.9 and -5.4 ps. The grade's ECO then took the same two SRAM clock buffers under the same
names, and found 165 hold endpoints (r11: 166), inserted 134 hold buffers (138) and routed 269
nets again (277). The start's final report reads +29.3 ps of setup at SS and +1.2 ps of hold at FF
(r11: +29.0 and +3.7 ps), with 56,349 placed cells (56,353). These are the final figures of r09
(release 1.1) too, whose route r16's repeats, though r09 had no SRAM clock buffers from the ECO. Its views differ from handoff/1ghz/:

- the LEF abstract in the top edge of its nine layer obstructions (184.067 um against 184.115 um);
  the pins are equal;
- the Liberty at SS and FF in about 2,350 table entries, by a median of 0.24 ps at SS and 0.05 ps
  at FF, and by up to 15.3 ps (SS) and 6.2 ps (FF) in the clock-to-output tables of ``res_data[12]``
  and ``res_data[33]``; pin capacitances differ by up to 0.15 fF;
- the shift SDC in the reference register of the port delays; the func SDC is equal.

The ECO level of r16 gave 28 checks passed and one failed, ``rebuilt``, since handoff/1ghz_eco1/
held r14's views. All sixteen own checks passed with every bad input rejected. ``make handoff-copy
GRADE=simtile_1ghz_eco1`` kept r16's views (commit 10d79b8), whose abstract equals that of r16's
own start. The ECO stages on r16's start:

.. list-table:: r16 against r14 (1 GHz eco1)
   :header-rows: 1

   * - Figure
     - r14
     - r16
   * - start, setup at SS and hold at FF (flow report)
     - +29.0, +3.7 ps
     - +29.3, +1.2 ps
   * - gates: nets routed again, largest move from the removed buffer
     - 67, 5.7 um
     - 67, 5.7 um
   * - gates routed, before repair
     - +24.1, +4.0 ps
     - +24.2, +2.8 ps
   * - repair: hold buffers, slew buffers, nets routed again
     - 15, 2, 33
     - 11, 2, 25
   * - sign-off setup at SS, hold at FF
     - +24.1, +6.0 ps
     - +24.2, +6.1 ps
   * - sign-off power at TT on the workload
     - 61.19 mW
     - 61.18 mW
   * - clock network, flip-flops, combinational, macros (mW)
     - 4.38, 6.25, 5.58, 44.98
     - 4.38, 6.25, 5.58, 44.98
   * - static drop ``VDD``, ``VSS``
     - 0.55%, 0.74%
     - 0.55%, 0.74%
   * - placed cells, hold buffers
     - 56,370, 2,195
     - 56,362, 2,187
   * - SRAM clock pins from the mean, SS
     - -42.9 to -4.4 ps
     - -43.6 to -5.0 ps
   * - SRAM clock pins from the mean, FF
     - -24.1 to +1.4 ps
     - -24.0 to +0.8 ps
   * - mean register insertion SS, FF; skew SS, FF
     - 323.1, 194.0; 82.4, 57.8 ps
     - 323.3, 194.2; 81.7, 57.4 ps
   * - bank table, worst stage
     - +431.9 ps
     - +431.8 ps
   * - port slack moved against the start (scripts/report_port_slack.tcl)
     - at most 3.0 ps
     - at most 2.9 ps

``signoff run signoff/simtile_eco1.toml --release`` and ``signoff run
signoff/simtile_1ghz_eco1.toml --release`` then ran on the builds of r15 and r16 at commit
10d79b8: SIGNOFF PASS with 31 checks passed each (``lock``, ``rebuilt`` and ``record`` among them).

r17 asked whether the 1 GHz detailed route repeats on one machine. In a second clone of commit
534e929 it took r16's databases up to global route and ran ``make
build/simtile_1ghz/10_detail_route.odb GRADE=simtile_1ghz THREADS=7`` beside r16's sign-off. The
router's log gave the same violation counts at every iteration, the same wire length (377,102 um)
and the same via count (553,703) as r16's, and the ECO stage's first reports (the corner report
before repair and the SRAM pin list) equal r16's byte for byte. r17 was stopped there. So the
route repeats on this machine, and r11 and r14's start, built from the same files at the same
thread count in earlier sessions, read otherwise. Its cause was not found. r15 to r17 ran with
OpenROAD 26Q2 on a 15-core AMD EPYC machine; the records of r09, r11 and r14 do not name the tool
version or the machine, so the two settings cannot be compared.

``signoff run signoff/simtile_1ghz.toml -j 7`` on r16's start (the 1 GHz grade as rebuilt here),
with ``--only drc,lvs`` once ``make build/simtile_1ghz/simtile.gds`` had made its GDS (the ECO level
needs none of the start), passed every check but ``rebuilt``: setup +29.3 ps at SS, hold +1.2 ps at
FF, 106.69 mW, 29 checks passed in the two runs. ``rebuilt`` failed against handoff/1ghz/, which
holds r11's views and stays as release 1.1.1 handed it off.

Not checked in the release runs: the drop on either macro basis alone, and flat timing with a chip.
