==================================
Chuxiong-SimTile integration notes
==================================

Chuxiong-SimTile (``simtile``) is delivered to the chip as a routed hard block, which the chip
places 64 times. These notes give what the chip needs to place, connect, clock, reset, test and
power the tile. The ports and their behaviour are specified in the Chuxiong-SimTile interface
document, and the design in the Chuxiong-SimTile specification.

The tile is handed off at five levels. Each is built by make into build/<level>/ and signed off
with its own configuration in signoff/. The sections up to the bank read paths describe the
850 MHz grade, and the last three sections give what differs at the other levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Built from
     - Views
     - Run
   * - ``simtile``
     - 850 MHz
     - the RTL
     - handoff/
     - r23
   * - ``simtile_1ghz``
     - 1 GHz
     - the RTL
     - handoff/1ghz/
     - r24
   * - ``simtile_eco1``
     - 850 MHz
     - the routed database of ``simtile`` (run r23)
     - handoff/eco1/
     - r26
   * - ``simtile_1ghz_eco1``
     - 1 GHz
     - the routed database of ``simtile_1ghz`` (run r24)
     - handoff/1ghz_eco1/
     - r27
   * - ``simtile_2x2``
     - 850 MHz
     - the RTL at four dot-product units
     - handoff/2x2/
     - r25

Each figure names the run that made it. Runs r23 to r27 were built with the flow scripts of commit
cb09667, each in an empty build folder of the working tree and not from a clean checkout. ``make
signoff`` gave SIGNOFF PASS for runs r23, r24 and r25, each with 29 checks passed and five not
applicable, and for runs r26 and r27, each with 30 checks passed and four not applicable. All
sixteen of the project's own checks passed at every level.


Hand-off views
==============

``make handoff`` writes every view from the routed database (build/simtile/11_final.odb) into
build/simtile/handoff/. The LEF abstract, the two Liberty views and the two SDC files are also kept
in handoff/ in the repository, each beginning with a line that says ``make handoff`` generates it.
``make handoff-copy`` (scripts/copy_handoff.sh) copies them there, and the sign-off check
``rebuilt`` compares the kept copies with the views just built. The other levels write the same
views into their own build folders and keep them in their own folders of handoff/.

.. list-table::
   :header-rows: 1
   :widths: 16 26 10 48

   * - View
     - File
     - Kept
     - Made from
   * - layout
     - simtile.gds
     - no
     - the routed DEF, streamed with the kit's cell GDS. The 20 fakeram macros have no layout in
       the kit and stand in the GDS as empty cells.
   * - netlist
     - simtile.v
     - no
     - the routed database, without supply pins, filler and tap cells
   * - netlist with supplies
     - simtile_pg.v
     - no
     - as simtile.v, with ``VDD`` and ``VSS`` on every cell
   * - LEF abstract
     - simtile.lef
     - yes
     - ``write_abstract_lef``, pins in the order of the port table, obstructions on M1 to M9
   * - Liberty
     - simtile_SS.lib, simtile_FF.lib
     - yes
     - ``write_timing_model`` in ``func``, one corner in each session
   * - parasitics
     - simtile_SS.spef, simtile_TT.spef, simtile_FF.spef
     - no
     - one extraction with the kit's rules. The rules hold a single RC corner, so the three files
       are the same extraction.
   * - constraints
     - simtile_func.sdc, simtile_shift.sdc
     - yes
     - each mode's SDC as read on the routed database and its parasitics

The SDC files refer input and output delays to the clock pin of one register, the one whose arrival
is nearest the mean of all registers, so they hold only with the netlist of the same run. They need
no script of their own. Read with the netlist and parasitics of run r23, simtile_func.sdc gives the
sign-off slack of that run (setup +39.2 ps at SS, hold +7.8 ps at FF).

The Liberty views are written from the ``func`` constraints with every driving cell removed,
because ``write_timing_model`` would otherwise count the link driver's delay into every arc. The
pins are given the slew that the link's ``BUFx2_ASAP7_75t_R`` drives into them in sign-off, 15 ps
at SS and 8 ps at FF. The arcs carry no derate, so the chip's own derates apply to them as to any
cell. ``scan_en`` is held low in ``func`` and has no arc.


Outline and pins
================

The outline, the pins and the supply straps are fixed by the floorplan. The figures below were read
again on the power grid database of run r23.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Figure
     - Value
     - Source
   * - outline (die)
     - 205.200 x 185.760 um, 38,118 um2
     - run r23
   * - core
     - 200.880 x 181.440 um, 2.160 um inside the outline on every side
     - run r23
   * - placement grid
     - 0.432 um in x, 2.160 um in y
     - run r23
   * - signal pins
     - 153, all on M4, 0.240 x 0.024 um at the outline, 0.288 um apart
     - run r23
   * - supply pins
     - 16 ``VDD`` and 16 ``VSS`` straps on M9
     - run r23

The outline is a whole number of grid steps (475 by 86), and the grid is where the tile's sites,
rows and M4 and M5 tracks repeat. The pin centres lie on the tile's M4 tracks at
y = 0.012 + n x 0.048 um. The pin sides below hold for the orientation R0.

The outline is frozen. It was derived once at RTL freeze, and the floorplan takes the core as a
fixed setting, so a later run of the flow cannot move the die. Sign-off holds the die to at most
38,118 um2 and an aspect of at most 1.5:1 (1.105:1).

.. list-table::
   :header-rows: 1
   :widths: 10 50 24 16

   * - Edge
     - Pins, north to south
     - Pin centres (y)
     - Source
   * - west
     - ``ld_valid``, ``ld_first``, ``ld_data[63:0]``, ``ld_ready``, ``clk``, ``rst_n``,
       ``scan_en``, ``scan_in[7:0]`` (78 pins)
     - 103.980 to 81.804 um
     - run r23
   * - east
     - ``res_valid``, ``res_first``, ``res_data[63:0]``, ``res_ready``, ``scan_out[7:0]`` (75 pins)
     - 103.548 to 82.236 um
     - run r23

Layers
------

Signals route on M2 to M7. The sign-off routing check measures 371,041 um of signal wire on the
routed database of run r23.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 58

   * - Layer
     - Direction
     - Pitch (um)
     - Use in the tile
   * - M1
     - vertical
     - 0.036
     - cell pins, supply rails
   * - M2
     - horizontal
     - 0.036
     - signals, supply rails
   * - M3
     - vertical
     - 0.036
     - signals
   * - M4
     - horizontal
     - 0.048
     - signals, tile pins, macro signal and supply pins
   * - M5
     - vertical
     - 0.048
     - signals, supply straps of 0.12 um every 5.4 um
   * - M6
     - horizontal
     - 0.064
     - signals and the crossbar buses, supply straps of 0.288 um every 5.4 um
   * - M7
     - vertical
     - 0.064
     - signals and the crossbar buses, supply straps of 0.544 um every 10.8 um
   * - M8
     - horizontal
     - 0.080
     - supply straps of 2 um every 12.5 um for each net
   * - M9
     - vertical
     - 0.080
     - supply straps of 2 um every 12.5 um for each net, the tile's supply pins

Pin order
---------

The LEF abstract lists the pins in the order of the port table of the interface document, each bus
from its most significant bit, with the supplies last.

.. list-table::
   :header-rows: 1

   * - Position
     - Pins
   * - 1 to 3
     - ``clk``, ``rst_n``, ``scan_en``
   * - 4 to 11
     - ``scan_in[7]`` to ``scan_in[0]``
   * - 12, 13
     - ``ld_valid``, ``ld_first``
   * - 14 to 77
     - ``ld_data[63]`` to ``ld_data[0]``
   * - 78 to 80
     - ``ld_ready``, ``res_valid``, ``res_first``
   * - 81 to 144
     - ``res_data[63]`` to ``res_data[0]``
   * - 145
     - ``res_ready``
   * - 146 to 153
     - ``scan_out[7]`` to ``scan_out[0]``
   * - 154, 155
     - ``VDD``, ``VSS``


Port timing
===========

The external delays of the interface document are referred to the tile's own registers. Every
input and output delay counts from the clock at the register whose arrival is nearest the mean
arrival of all registers, not from the ``clk`` pin. The budget inside the tile is the period less
the external delay and the 35 ps setup uncertainty. Hold is checked against external delays of
0 ps with 8 ps of uncertainty.

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - External delay
     - Budget inside the tile
   * - ``func`` (1.176 ns)
     - all inputs
     - 530 ps
     - 611 ps
   * - ``func`` (1.176 ns)
     - all outputs
     - 470 ps
     - 671 ps
   * - ``shift`` (10 ns)
     - all ports
     - 4,000 ps (40% of the period)
     - 5,965 ps

The slack left at the ports below is from the routed database of run r23 and its extraction, timed
in ``func`` one corner in each session with the 5% OCV derate (scripts/report_port_slack.tcl). Every
port table in these notes is timed in this way, with the flow's constraints. These are the mode's
SDC as the flow reads it, with ``scan_en`` left unconstrained for the hold repair, and not the
hand-off SDC, which holds ``scan_en`` low by case analysis. ``rst_n`` has a maximum delay of one
period to the first synchronizer stage and no hold check (see reset). ``scan_en`` is not tabled.

.. list-table:: Port slack in ``func``, run r23
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Ports
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Setup at FF (ps)
     - Hold at FF (ps)
   * - ``ld_valid``, ``ld_first``, ``ld_data``
     - +231.8
     - +120.4
     - +430.9
     - +37.6
   * - ``res_ready``
     - +142.2
     - +59.4
     - +376.9
     - +15.6
   * - ``rst_n`` (maximum delay)
     - +245.9
     - not timed
     - +409.2
     - not timed
   * - ``scan_in``
     - +310.4
     - +20.0
     - +472.6
     - +14.9
   * - ``ld_ready``
     - +347.8
     - +163.2
     - +503.1
     - +85.4
   * - ``res_valid``, ``res_first``, ``res_data``
     - +333.5
     - +104.8
     - +472.2
     - +52.2
   * - ``scan_out``
     - +436.3
     - +113.6
     - +546.7
     - +55.9

``res_ready`` is the tightest port for setup, because it feeds the result FIFO's fill count
directly. Every other port goes straight to or from a register beside its pin.

The ports in ``shift`` are not tabled. Sign-off's worst slack of run r23 in that mode, over every
path of the tile, is +5,499.7 ps for setup at SS and +7.8 ps for hold at FF.


Clock
=====

``clk`` runs at 850 MHz (1.176 ns) in ``func`` and at 100 MHz (10 ns) in ``shift``, with 35 ps of
setup and 8 ps of hold uncertainty in both modes. A BUFx12 beside the pin drives one tree of BUFx12
buffers to 8,462 flip-flops, 82 clock gates and the 20 macros. A clock gate whose registers the tree
clocks more than 20 ps ahead of the register mean at both corners gets BUFx12 buffers ahead of its
clock pin, and in run r23 three gates have four such buffers. Each SRAM clock pin hangs on the
ungated tree behind a buffer of its own, at the point where its clock is predicted to arrive 30 ps
ahead of the register mean at SS and 20 ps ahead at FF.

The tree is built on the placement estimate, so two stages correct it on the extracted wires of the
detailed route. The clock step (``10_eco_clock``) moves every register clock pin whose edge is
slower than 50 ps at SS, or whose clock arrives more than 50 ps from the register mean at SS, to the
leaf net of its own branch, within 60 um, whose nearest register arrives nearest the mean. It hangs
the feed of each SRAM clock pin that arrives behind the clock plan's window on the tree net of its
branch that predicts an arrival inside the window, within 40 um. The nets it touches are routed
again and extracted. The ECO stage then puts a BUFx12 ahead of each SRAM clock pin that arrives more
than 55 ps ahead of the register mean, 5 ps inside the window, and repairs setup and hold on that
extraction. Hold is repaired to a margin of 8 ps, to keep on the final extraction the 6 ps that the
chip's flat timing may take inside the block (run r23: +7.8 ps at FF). The 1 GHz levels fall short
of it, as their sections say. In run r23 the clock step moved the
clock pin of ``u_scale_store.ce_q_reg``, whose edge took 83.7 ps at SS, to another leaf of its
branch. It left ``u_quadrant_se.read_data[6]_reg`` (50.1 ps) where it was, since that register's
branch has no other leaf within 60 um. No SRAM clock pin arrived late, and the ECO stage found none
more than 55 ps ahead of the mean, so no feed was hung again and no buffer was added.

The figures below count from the ``clk`` pin on the routed database of run r23. Those of ``make
check-clock-tree`` take the pin driven by ``BUFx2_ASAP7_75t_R`` as the SDC gives it, and those of
the hand-off Liberty views take the pin's slew alone.

.. list-table:: Clock tree of run r23
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - SS
     - FF
   * - register insertion delay, least, mean, most
     - 303.3, 336.4, 378.2 ps
     - 186.8, 206.1, 239.0 ps
   * - register skew
     - 74.9 ps
     - 52.2 ps
   * - port registers (101 behind inputs, 66 before outputs), from the register mean
     - -4.1 to +30.2 ps
     - -4.9 to +21.9 ps
   * - SRAM clock pins (20), from the register mean
     - -49.7 to -10.7 ps
     - -27.9 to -4.9 ps
   * - worst clock-pin slew
     - 50.1 ps
     - 43.5 ps
   * - clock-tree path in the Liberty view, earliest and latest sink (rise)
     - 279.3, 378.3 ps
     - 174.1, 239.6 ps
   * - ``clk`` pin capacitance in the Liberty view
     - 1.33 fF
     - 1.56 fF

A negative offset means that the pin is clocked ahead of the mean. The SRAM clock pins must arrive
between 60 ps ahead of and 10 ps behind the register mean. In run r23 every one of them is inside
that window at both corners, and ``make check-clock-tree`` passes.

The tiles exchange no signals with one another, so the chip's tree balances each tile only against
its own link partners, the embedding fabric on the west and the backward buffer on the east. The
port budgets hold when a partner's registers are clocked at the tile's register mean, which is 336.4
ps after the edge at the ``clk`` pin at SS and 206.1 ps at FF (run r23). The chip's tree must
therefore reach the tile's ``clk`` pin earlier than the partners' registers by that much at both
corners. A partner that launches into the tile later than the mean, or captures from it earlier,
uses up part of the external delay. One that launches earlier, or captures later, uses up the hold
margin at the pins, which is the hold slack above. The tile's delay falls to 0.61 of its SS figure
at FF, and a chip tree of other cells may scale differently, so the balance must be checked at both
corners.

The edge at the pin should be no slower than the one that the Liberty views assume (15 ps at SS,
8 ps at FF), since a slower edge adds to the delay of the pin buffer and so to every insertion
delay above.


Reset
=====

``rst_n`` is active low and asynchronous at the pin. The two flip-flops of ``u_reset_sync``
(``meta_n_reg`` and ``rst_sync_n_reg``) sample it without a clear, and the second one's output is
the synchronous reset of every other register. Neither flip-flop is on a scan chain. ``rst_n`` must
stay low for at least two cycles of a running ``clk``.

The pin has no hold check, and its setup is a maximum delay of 1,176 ps from the pin to the first
stage, regardless of clock latency, with the slack given under port timing. The chip can therefore
route ``rst_n`` to the 64 tiles as an ordinary asynchronous net. Tiles whose synchronizers resolve
in different cycles leave reset up to one cycle apart. This is harmless, because each tile's links
are paced by its own ``ld_ready`` and ``res_valid``, and a tile starts only on its own START packet.

At the ports, a word can still move at the first two edges at which ``rst_n`` is sampled low (A0
and A1 in the interface document), and at no edge from then until the third edge at which it is
sampled high again (D2). ``ld_ready`` and ``res_valid`` are low from A1 until after D2, and the
first load word can move at D3. ``res_data`` is undefined while ``res_valid`` is low. A record cut
by a reset is not completed, and the receiver discards it at the next ``res_first``. The edge by
edge behaviour and the state after reset are tabled in the interface document, section Reset.

After reset the load decoder drops every word, without a record, until a header of type START
(0x1). Traffic left in the embedding fabric from before the reset therefore cannot start a slice.
The host then sends, in this order:

1. START,
2. CONFIG, when the temperature is not the reset value,
3. MEMINIT of the amax history, and of the row state and column partials when the sums of a step
   are to be continued,
4. the operands, scales and descriptor of each slice.

The memories are not cleared by reset, so a MEMINIT of the history must precede the first slice of
each row.


Scan
====

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. They hold every flip-flop except the two
of the reset synchronizer. The chains are first stitched by placement, and once the clock tree is
built they are stitched again by clock leaf, so that most shift links join two flip-flops on the
same leaf and need no hold buffers. The order of the flip-flops is therefore settled only at the
clock-tree stage, and its chain report (build/simtile/reports/8_cts_scan_chains.txt) gives each
flip-flop's position and polarity. Test patterns must be made from the report of the run that is
delivered. ``SDFHx1`` has only a ``QN`` output, so every stage inverts, and a chain of odd length
delivers the complement of what was shifted in.

.. list-table::
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Flip-flops, run r23
     - ``scan_out`` inverted
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 1,057
     - yes
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 1,058
     - no
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 1,057
     - yes
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 1,058
     - no
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 1,057
     - yes
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 1,058
     - no
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 1,057
     - yes
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 1,058
     - no

The chains shift at 100 MHz with ``scan_en`` high, which also opens every clock gate. The tester
drives and samples every port within 40% of the shift period. A capture cycle is a functional cycle
with ``scan_en`` low. ``make scan-shift`` shifted a pseudo-random sequence through all eight chains
of the final netlist of run r23 (1,122 shifts) and matched every ``scan_out``.

``scan_en`` is constant in both modes, so no path from it is timed. The flow repairs hold on the
shift paths that it selects, but times nothing from ``scan_en`` itself. It must therefore change
only while ``clk`` is stopped, and must have settled at every tile before the next edge. In
``func``, ``scan_out`` carries the state of the last flip-flop of each chain and toggles with it,
and ``scan_in`` must be driven to a defined level although it has no effect while ``scan_en`` is
low.


Power
=====

The tile has one supply, ``VDD``, and one ground, ``VSS`` (0.63 V at SS, 0.7 V at TT, 0.77 V at
FF). Both are reached only at the M9 straps, which run the full height of the core from
y = 2.151 um to 183.609 um.

.. list-table::
   :header-rows: 1

   * - Net
     - M9 straps, run r23
     - Left edges
   * - ``VDD``
     - 16, 2 um wide
     - x = 12.41 + 12.5 n um, n = 0 to 15
   * - ``VSS``
     - 16, 2 um wide
     - x = 6.16 + 12.5 n um, n = 0 to 15

The static drop analysis fed each rail only at bump sites on a 50 um pitch, 16 for ``VDD`` and 12
for ``VSS``. Each bump was modelled as five feed points 3.5 um apart along 14 um of one M9 strap,
under a pad of 16 um. The sign-off configuration of each level lists every point. The chip's bumps
must stand over the same sites, in tile coordinates, or the drop must be analysed again.

.. list-table::
   :header-rows: 1

   * - Net
     - Bump columns (x)
     - Bump rows (y, centre of the feed points)
   * - ``VDD``
     - 25.91, 75.91, 125.91, 175.91 um
     - 17.88, 67.88, 117.88, 167.88 um
   * - ``VSS``
     - 32.16, 82.16, 132.16, 182.16 um
     - 42.88, 92.88, 142.88 um

The limit of 2% for each rail belongs wholly to the tile, measured from ideal supplies at the bump
sites. Any drop in the chip's bumps and package adds to the figures below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 30 20

   * - Figure
     - Value
     - Place
     - Source
   * - static drop on ``VDD``
     - 1.35% (9.42 mV)
     - column partials macro (194.66, 55.06 um)
     - run r23, signoff ir
   * - static drop on ``VSS``
     - 1.81% (12.69 mV)
     - row state macro (194.66, 22.94 um)
     - run r23, signoff ir

Power is from the workload run of the testbench on the final netlist, in ``func`` at 1.176 ns and
TT, with the activity of every pin (signoff power, run r23). It does not count glitches.

.. list-table::
   :header-rows: 1

   * - Part
     - Power at TT, run r23
   * - clock network
     - 3.92 mW
   * - flip-flops
     - 5.32 mW
   * - combinational cells
     - 4.61 mW
   * - macros, by the fakeram Liberty (estimate)
     - 48.41 mW
   * - macros, by the specification's figures (estimate)
     - 28.60 mW
   * - sign-off's total, both macro parts added
     - 90.86 mW
   * - 64 tiles, sign-off's total
     - 5.82 W

Sign-off's power check adds the specification's figures for the macros (``power.macro_mw``: 1.5 mW
for each of the 18 macros of 256x64 or 256x128 and 0.8 mW for each of the two of 128x64, 28.60 mW in
all) to the 48.41 mW that the fakeram Liberty gives the same 20 macros (the sum of their rows in
sign-off's instance power list). Both parts estimate the same macros, so the total of 90.86 mW
counts them twice. The standard cells draw 13.85 mW (clock network, flip-flops and combinational
cells). The tile's power on one basis at a time, run r23 at TT and 1.176 ns:

.. list-table::
   :header-rows: 1

   * - Basis for the macros
     - Macros
     - Tile
     - 64 tiles
   * - fakeram Liberty (internal and leakage power of its tables, with the workload's activity)
     - 48.41 mW
     - 62.26 mW
     - 3.98 W
   * - the specification's figures (a fixed figure per macro, independent of activity)
     - 28.60 mW
     - 42.45 mW
     - 2.72 W

The static drop above comes from sign-off's IR analysis, which takes the same power and so counts
the macros twice as well. Its figures are pessimistic by the current of one of the two parts. The
drop on one basis alone has not been computed.


Keep-outs, halos and routing blockages
======================================

The abstract of run r23 obstructs M1 to M9 from x = 0 to 205.200 um and from y = 0.445 to 184.163
um, the extent of the tile's own shapes. The chip routes nothing across the tile. It reaches the
signal pins on M4 from outside the west and east edges, and the supplies only at the M9 straps.

The core stands 2.160 um inside the outline on every side and holds every cell, so the tile asks for
no halo of its own beyond the chip's usual spacing to a hard block. Inside the tile, the 20 macros
carry halos of 2 um that keep standard-cell rows off them. The column partials macro stands
0.096 um above the row state macro, one M4 track beyond the spacing from the row state's
obstruction, so that the wire to its lowest read-data pin can be routed. Beyond the obstructions of
the abstract, the tile asks for no placement or routing blockage in the chip.


Estimates
=========

The kit's fakeram views are typical only and serve SS, TT and FF alike. The constraints therefore
give the macros a derate of 10% in place of 5%, and every figure that depends on the macros is an
estimate:

- setup and hold of the paths that start or end at an SRAM, among them stages 2 and 3 of the bank
  read paths below,
- the SRAM clock window, which was set to meet the macros' hold requirement of 50 ps, the same at
  every corner in the typical views,
- the power of the 20 macros, 48.41 mW by their Liberty or 28.60 mW by the specification's figures
  at TT in run r23 (see power, where sign-off's total adds both),
- the static drop, which follows from that power and counts both parts.

The fakeram macros have no layout in the kit, so the GDS holds them as empty cells. The chip's DRC
and LVS see only their abstracts.


Bank read paths
===============

``make bank-paths`` writes build/<level>/reports/bank_paths.txt from the routed database and its
parasitics. It has a row for each of the sixteen operand banks, with the routed length and worst
setup slack, over SS and FF, of each register stage of the read path. The stages are:

1. the sequencer's address register to the quadrant's address register,
2. the quadrant's address register to the SRAM pins, where the address is captured,
3. the SRAM's read data to the quadrant's read register,
4. the quadrant's read register to the operand register at the array.

The read length is the longest route from a data-out pin of the bank to its first register. Lengths
count the routed wire of every net on the way, branches to other loads included. Each stage cell
gives the worst setup slack and then the routed length. The tables of every level are made by
scripts/bank_table.py from that report, and stages 2 and 3 rest on the typical-only SRAM models. The
table of run r23 shows all sixteen banks at four cycles, against the limit of five, with positive
slack at every stage.

.. csv-table:: Bank read paths, run r23 (slack in ps, length in um)
   :header: "Bank", "Quadrant", "Stages", "Read length", "Stage 1", "Stage 2", "Stage 3", "Stage 4", "Worst slack"

   0, nw, 4, 71.1, +650.1 / 167.9, +821.2 / 61.0, +701.5 / 71.1, +887.6 / 45.3, +650.1
   1, nw, 4, 69.2, +650.1 / 167.9, +820.0 / 61.0, +702.2 / 69.2, +887.6 / 45.3, +650.1
   2, nw, 4, 27.7, +650.1 / 167.9, +819.2 / 18.0, +793.5 / 27.7, +887.6 / 45.3, +650.1
   3, nw, 4, 30.2, +650.1 / 167.9, +800.5 / 47.3, +802.5 / 30.2, +887.6 / 45.3, +650.1
   4, ne, 4, 37.1, +675.1 / 154.6, +828.6 / 17.8, +768.4 / 33.0, +917.6 / 23.9, +675.1
   5, ne, 4, 38.2, +679.0 / 137.9, +825.8 / 17.8, +771.5 / 35.9, +917.6 / 23.9, +679.0
   6, ne, 4, 80.3, +678.1 / 157.3, +742.6 / 139.3, +811.2 / 69.6, +917.6 / 23.9, +678.1
   7, ne, 4, 98.7, +679.0 / 137.9, +742.7 / 139.3, +810.0 / 80.3, +917.6 / 23.9, +679.0
   8, sw, 4, 159.7, +686.6 / 98.6, +806.4 / 76.6, +587.8 / 126.1, +842.9 / 66.7, +587.8
   9, sw, 4, 157.8, +686.6 / 98.6, +805.7 / 76.6, +587.9 / 124.3, +842.9 / 66.7, +587.9
   10, sw, 4, 108.0, +686.6 / 98.6, +804.1 / 36.7, +685.4 / 82.7, +842.9 / 66.7, +685.4
   11, sw, 4, 108.8, +686.6 / 98.6, +797.9 / 36.7, +695.5 / 85.7, +842.9 / 66.7, +686.6
   12, se, 4, 124.4, +711.7 / 72.1, +803.1 / 31.4, +683.4 / 121.2, +802.3 / 133.6, +683.4
   13, se, 4, 125.5, +711.7 / 72.1, +803.5 / 31.4, +681.3 / 120.0, +802.3 / 133.6, +681.3
   14, se, 4, 163.0, +711.7 / 72.1, +799.3 / 72.3, +689.4 / 160.9, +802.3 / 133.6, +689.4
   15, se, 4, 175.3, +711.7 / 72.1, +798.0 / 72.3, +686.1 / 172.2, +802.3 / 133.6, +686.1

The worst stage of any bank is stage 3 of bank 8 (+587.8 ps), and the longest read is that of bank
15 (175.3 um).


The 1 GHz grade
===============

``simtile_1ghz`` is a second speed grade of the same RTL, at a functional period of 1.000 ns. It is
built with ``make gds GRADE=simtile_1ghz`` into build/simtile_1ghz/ and signed off with
signoff/simtile_1ghz.toml, and its views are kept in handoff/1ghz/ (the same five files as
handoff/). Its figures come from run r24. Everything in the sections above holds for the grade
except what this section gives. The outline, the pins (name, layer, position), the M9 straps and the
bump sites are those of the 850 MHz grade. The grade differs below M9 only, where its M8 straps
stand at a 6.25 um pitch in place of 12.5 um.

``make check-site GRADE=simtile_1ghz`` compares the grade's abstract with handoff/simtile.lef and
its bump sites with those of signoff/simtile.toml, and holds its mean register insertion within 40
ps shorter and 10 ps longer than the site's reference of 332.4 ps at SS and 200.6 ps at FF. In run
r24 the die, the pin names and shapes and the bump sites match, and the mean is 319.8 ps at SS and
193.8 ps at FF, so the check passes.

The throughput in cycles is unchanged. A slice takes 16,384 cycles at the two built units, 16.4 us
at 1 GHz against 19.3 us at 850 MHz. The shift mode is unchanged (10 ns). Read with the netlist and
parasitics of run r24, the grade's simtile_func.sdc gives the sign-off slack of that run (setup
+30.7 ps at SS, hold +5.1 ps at FF). Hold at FF thus keeps 0.9 ps less than the 6 ps that the chip's
flat timing may take inside the block, although the ECO stage repaired it to a margin of 8 ps.

Period and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - External delay
     - Budget inside the tile
   * - ``func`` (1.000 ns)
     - all inputs
     - 530 ps
     - 435 ps
   * - ``func`` (1.000 ns)
     - all outputs
     - 470 ps
     - 495 ps

The port slack below is from the routed database of run r24 and its extraction, timed as the port
timing table of the 850 MHz grade is, with the flow's constraints.

.. list-table:: Port slack in ``func``, run r24
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Ports
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Setup at FF (ps)
     - Hold at FF (ps)
   * - ``ld_valid``, ``ld_first``, ``ld_data``
     - +128.4
     - +82.6
     - +288.4
     - +20.0
   * - ``res_ready``
     - +48.2
     - +91.2
     - +230.1
     - +37.1
   * - ``rst_n`` (maximum delay)
     - +86.4
     - not timed
     - +244.2
     - not timed
   * - ``scan_in``
     - +186.2
     - +21.8
     - +320.0
     - +10.9
   * - ``ld_ready``
     - +192.1
     - +158.8
     - +336.5
     - +83.3
   * - ``res_valid``, ``res_first``, ``res_data``
     - +163.2
     - +114.2
     - +291.2
     - +52.6
   * - ``scan_out``
     - +280.3
     - +114.3
     - +376.9
     - +54.4

``res_ready`` stays the tightest input. Its path to the result FIFO and the enables of its clock
gates is the same logic as at 850 MHz, in faster cells. The handshake is unchanged.

Clock
-----

The grade's tree is built and corrected as the 850 MHz grade's is. No clock gate of run r24 needed
buffers ahead of its clock pin. In run r24 the clock step moved the clock pin of
``u_quadrant_sw.bank_ce[1]_reg``, whose edge took 56.6 ps at SS, to another leaf of its branch. It
also hung again the feeds of banks 4 and 5 (north-east quadrant), whose clocks arrived 22.1 and 21.5
ps behind the register mean at SS, outside the window. On the routed database they arrive 44.2 and
44.7 ps ahead of it. The ECO stage found no SRAM clock pin more than 55 ps ahead of the mean and
added no buffer. The figures count from the ``clk`` pin on the routed database of run r24.

.. list-table:: Clock tree of run r24
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - SS
     - FF
   * - register insertion delay, least, mean, most
     - 278.9, 319.8, 351.2 ps
     - 169.8, 193.8, 223.2 ps
   * - register skew
     - 72.4 ps
     - 53.4 ps
   * - port registers (101 behind inputs, 66 before outputs), from the register mean
     - -3.9 to +21.9 ps
     - -7.0 to +19.4 ps
   * - SRAM clock pins (20), from the register mean
     - -46.0 to -7.4 ps
     - -21.8 to +1.6 ps
   * - worst clock-pin slew
     - 44.4 ps
     - 33.3 ps
   * - clock-tree path in the Liberty view, earliest and latest sink (rise)
     - 265.9, 353.5 ps
     - 164.2, 223.6 ps
   * - ``clk`` pin capacitance in the Liberty view
     - 1.40 fF
     - 1.63 fF

Every SRAM clock pin lies inside the clock plan's window of 60 ps ahead to 10 ps behind the register
mean, and ``make check-clock-tree`` passes. The mean register insertion is 16.6 ps shorter than the
850 MHz grade's at SS and 12.3 ps shorter at FF (run r23). In a chip whose tree is balanced to the
850 MHz grade, the registers of the grade are clocked 16.6 ps (SS) and 12.3 ps (FF) ahead of the
link partners'. That much comes off the hold slack of its outputs, at least +52.6 ps at FF, and off
the setup slack of its inputs, at least +48.2 ps at SS, so the chip takes the grade without
balancing its tree again.

Power and drop
--------------

Power is from the workload run of the testbench on the final netlist of run r24 in ``func`` at
1.000 ns and TT (signoff power). For the drop, sign-off takes the specification's macro figures
scaled by 1000/850 and rounded up (1.77 mW for each 256x64 or 256x128, 0.95 mW for each 128x64,
33.76 mW for the 20 macros), and adds them to the macros' Liberty power, as at 850 MHz.

.. list-table::
   :header-rows: 1

   * - Part
     - Power at TT, run r24 (1 GHz)
     - Run r23 (850 MHz)
   * - standard cells
     - 16.35 mW
     - 13.85 mW
   * - macros, by the fakeram Liberty (estimate)
     - 56.48 mW
     - 48.41 mW
   * - macros, by the specification's figures (estimate)
     - 33.76 mW
     - 28.60 mW
   * - tile, macros by the Liberty
     - 72.83 mW
     - 62.26 mW
   * - tile, macros by the specification's figures
     - 50.11 mW
     - 42.45 mW
   * - sign-off's total, both macro parts added
     - 106.59 mW
     - 90.86 mW

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r24 (1 GHz)
     - Run r23 (850 MHz)
   * - static drop on ``VDD``
     - 1.24% (8.67 mV)
     - 1.35% (9.42 mV)
   * - static drop on ``VSS``
     - 1.47% (10.30 mV)
     - 1.81% (12.69 mV)

Like the 850 MHz grade's, the drop counts both macro parts.

Bank read paths
---------------

``make bank-paths GRADE=simtile_1ghz`` on the routed database of run r24 shows all sixteen banks at
four cycles, against the limit of five, with positive slack at every stage at 1.000 ns.

.. csv-table:: Bank read paths, run r24 (slack in ps, length in um)
   :header: "Bank", "Quadrant", "Stages", "Read length", "Stage 1", "Stage 2", "Stage 3", "Stage 4", "Worst slack"

   0, nw, 4, 72.6, +407.5 / 233.3, +669.6 / 60.7, +525.3 / 59.1, +687.6 / 62.0, +407.5
   1, nw, 4, 69.9, +404.1 / 240.2, +661.6 / 65.7, +521.6 / 56.1, +687.6 / 62.0, +404.1
   2, nw, 4, 27.1, +399.1 / 240.5, +660.4 / 20.1, +647.3 / 27.1, +687.6 / 62.0, +399.1
   3, nw, 4, 29.8, +413.9 / 252.2, +664.5 / 50.4, +644.1 / 29.8, +687.6 / 62.0, +413.9
   4, ne, 4, 39.5, +403.6 / 250.3, +538.6 / 28.2, +619.5 / 35.1, +724.0 / 37.1, +403.6
   5, ne, 4, 37.6, +401.1 / 252.2, +538.6 / 28.2, +619.0 / 36.5, +724.0 / 37.1, +401.1
   6, ne, 4, 87.5, +404.8 / 252.6, +541.6 / 105.1, +632.8 / 69.8, +724.0 / 37.1, +404.8
   7, ne, 4, 82.3, +406.9 / 250.0, +574.9 / 105.1, +605.8 / 80.0, +724.0 / 37.1, +406.9
   8, sw, 4, 162.3, +473.4 / 192.0, +575.0 / 73.8, +445.5 / 146.0, +647.8 / 72.4, +445.5
   9, sw, 4, 160.5, +473.4 / 192.0, +592.9 / 73.8, +435.6 / 144.1, +647.8 / 72.4, +435.6
   10, sw, 4, 107.7, +466.0 / 327.0, +669.2 / 8.9, +547.4 / 86.2, +647.8 / 72.4, +466.0
   11, sw, 4, 108.9, +473.4 / 192.0, +671.4 / 21.2, +550.8 / 88.6, +647.8 / 72.4, +473.4
   12, se, 4, 119.0, +509.6 / 163.1, +612.5 / 25.0, +498.4 / 113.9, +632.9 / 146.9, +498.4
   13, se, 4, 121.2, +509.6 / 163.1, +638.9 / 29.2, +494.1 / 112.7, +632.9 / 146.9, +494.1
   14, se, 4, 159.3, +509.6 / 163.1, +564.9 / 72.0, +506.1 / 154.1, +632.9 / 146.9, +506.1
   15, se, 4, 170.8, +509.6 / 163.1, +563.6 / 72.0, +512.5 / 165.8, +632.9 / 146.9, +509.6

The worst stage of any bank is stage 1 of bank 2 (+399.1 ps), and the longest read is that of bank
15 (170.8 um).

Scan
----

The grade's chains are those of the 850 MHz grade in length and polarity, and their order is given
by its own chain report (build/simtile_1ghz/reports/8_cts_scan_chains.txt). ``make scan-shift``
shifted a pseudo-random sequence through all eight chains of the final netlist of run r24 (1,122
shifts) and matched every ``scan_out``.


The ECO levels
==============

``simtile_eco1`` and ``simtile_1ghz_eco1`` hand off the ECO ``eco1`` of each grade, with views in
handoff/eco1/ and handoff/1ghz_eco1/ (the same five files as handoff/). Each is its grade's routed
database, as make builds it, with a clock gate in place of the last buffer ahead of every SRAM
clock pin, so that a macro is clocked only in cycles in which its ``ce`` is high. The figures come
from run r26, made on the routed database of run r23, and run r27, made on that of run r24. The
figures in brackets below are those of the start.

What does not change
--------------------

The abstract of each ECO level is byte for byte that of its start, so the outline, the pins (name,
layer, position, order), the obstructions, the M9 straps and the bump sites are those of its grade,
and ``make check-site`` passes at both levels. No cell of the start database moved or changed size.
Sign-off's ``frozen`` check confirms this against the start at both levels, with the 20
replaced buffers as the only cells of the start that changed. The mean
register insertion moved by at most 0.6 ps, and the port slack of the flow's constraints
(scripts/report_port_slack.tcl, one corner a session) by at most 0.7 ps at 850 MHz and 4.6 ps at 1
GHz, so a chip balanced to the grades takes the ECO levels without a change to its tree or its
budgets.

.. list-table:: Mean register insertion from the ``clk`` pin (``make check-clock-tree``)
   :header-rows: 1

   * - Level
     - SS
     - FF
   * - ``simtile_eco1``, run r26 (run r23)
     - 337.0 ps (336.4)
     - 206.4 ps (206.1)
   * - ``simtile_1ghz_eco1``, run r27 (run r24)
     - 320.1 ps (319.8)
     - 194.0 ps (193.8)

The func SDC of each ECO level names another register as the reference pin of the port delays,
because the register whose arrival lies nearest the mean is now a different one. The delays and the
mean they stand for are the same.

What changes
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``simtile_eco1``, r26 (r23)
     - ``simtile_1ghz_eco1``, r27 (r24)
   * - SRAM clock pins from the register mean, SS
     - -49.1 to -11.2 ps (-49.7 to -10.7)
     - -54.1 to -13.4 ps (-46.0 to -7.4)
   * - SRAM clock pins from the register mean, FF
     - -27.7 to -5.8 ps (-27.9 to -4.9)
     - -28.6 to -3.6 ps (-21.8 to +1.6)
   * - setup at SS, worst
     - +39.2 ps (+39.2)
     - +30.3 ps (+30.7)
   * - hold at FF, worst
     - +8.0 ps (+7.8)
     - +3.6 ps (+5.1)
   * - static drop on ``VDD``, ``VSS``
     - 0.69%, 0.87% (1.35%, 1.81%)
     - 0.62%, 0.72% (1.24%, 1.47%)
   * - placed cells
     - 55,152 (55,146)
     - 56,115 (56,056)

The gates keep every SRAM clock pin inside the clock plan's window of 60 ps ahead to 10 ps behind
the register mean. At 1 GHz the repair stage put one buffer ahead of the gate of the amax history,
whose clock arrived 57.1 ps ahead of the register mean at SS, and on the routed database it arrives
38.8 ps ahead. The repair stage repaired hold to a margin of 8 ps on the extraction of the gates'
routing. At 850 MHz hold at FF keeps the 6 ps that the chip's flat timing may take inside the block,
but at 1 GHz it keeps only +3.6 ps.

Power
-----

Power at TT on the workload, sign-off's power check:

.. list-table::
   :header-rows: 1

   * - Part
     - ``simtile_eco1``, r26 (r23)
     - ``simtile_1ghz_eco1``, r27 (r24)
   * - standard cells
     - 13.63 mW (13.85)
     - 16.10 mW (16.35)
   * - macros, by the fakeram Liberty (estimate)
     - 9.93 mW (48.41)
     - 11.23 mW (56.48)
   * - macros, by the specification's figures (estimate)
     - 28.60 mW (28.60)
     - 33.76 mW (33.76)
   * - tile, macros by the Liberty
     - 23.56 mW (62.26)
     - 27.33 mW (72.83)
   * - tile, macros by the specification's figures
     - 42.23 mW (42.45)
     - 49.86 mW (50.11)
   * - sign-off's total, both macro parts added
     - 52.16 mW (90.86)
     - 61.09 mW (106.59)

Over 64 tiles the ECO saves 2.48 W at 850 MHz and 2.91 W at 1 GHz on sign-off's basis. The
specification's fixed macro figures do not follow the enables, so on that basis the saving is only
that of the standard cells. The drop counts both macro parts, as at the grades.

Bank read paths
---------------

``make bank-paths`` on the routed databases of runs r26 and r27 shows all sixteen banks at four
cycles, against the limit of five, with positive slack at every stage.

.. csv-table:: Bank read paths, run r26 (slack in ps, length in um)
   :header: "Bank", "Quadrant", "Stages", "Read length", "Stage 1", "Stage 2", "Stage 3", "Stage 4", "Worst slack"

   0, nw, 4, 71.1, +650.1 / 167.9, +819.1 / 61.0, +701.2 / 71.1, +887.6 / 45.3, +650.1
   1, nw, 4, 69.2, +650.1 / 167.9, +817.7 / 54.5, +701.6 / 69.2, +887.6 / 45.3, +650.1
   2, nw, 4, 27.7, +650.1 / 167.9, +817.7 / 18.0, +792.8 / 27.7, +887.6 / 45.3, +650.1
   3, nw, 4, 30.2, +650.1 / 167.9, +795.4 / 47.9, +801.6 / 30.2, +887.6 / 45.3, +650.1
   4, ne, 4, 37.1, +675.1 / 154.6, +814.9 / 17.8, +780.9 / 33.0, +917.6 / 23.9, +675.1
   5, ne, 4, 38.2, +678.5 / 137.9, +819.7 / 17.8, +775.5 / 35.9, +917.6 / 23.9, +678.5
   6, ne, 4, 80.3, +678.1 / 157.3, +739.3 / 139.3, +812.5 / 69.6, +917.6 / 23.9, +678.1
   7, ne, 4, 98.7, +678.5 / 137.9, +742.3 / 139.3, +807.4 / 80.3, +917.6 / 23.9, +678.5
   8, sw, 4, 159.7, +686.5 / 98.6, +804.6 / 76.6, +587.3 / 126.1, +842.9 / 66.7, +587.3
   9, sw, 4, 157.8, +686.5 / 98.6, +804.8 / 76.6, +586.5 / 124.3, +842.9 / 66.7, +586.5
   10, sw, 4, 108.0, +686.5 / 98.6, +802.7 / 36.7, +684.6 / 82.7, +842.9 / 66.7, +684.6
   11, sw, 4, 108.8, +686.5 / 98.6, +796.4 / 36.7, +694.8 / 85.7, +842.9 / 66.7, +686.5
   12, se, 4, 124.4, +711.7 / 72.1, +801.3 / 31.4, +682.8 / 121.2, +802.3 / 133.6, +682.8
   13, se, 4, 125.5, +711.7 / 72.1, +802.2 / 31.4, +680.7 / 120.0, +802.3 / 133.6, +680.7
   14, se, 4, 163.0, +711.7 / 72.1, +797.3 / 72.3, +688.2 / 160.9, +802.3 / 133.6, +688.2
   15, se, 4, 175.3, +711.7 / 72.1, +794.4 / 72.3, +687.5 / 172.2, +802.3 / 133.6, +687.5

The worst stage of any bank at 850 MHz is stage 3 of bank 9 (+586.5 ps), and the longest read is
that of bank 15 (175.3 um).

.. csv-table:: Bank read paths, run r27 (slack in ps, length in um)
   :header: "Bank", "Quadrant", "Stages", "Read length", "Stage 1", "Stage 2", "Stage 3", "Stage 4", "Worst slack"

   0, nw, 4, 72.6, +407.7 / 233.3, +665.2 / 60.7, +528.7 / 59.1, +687.6 / 62.0, +407.7
   1, nw, 4, 69.9, +404.2 / 240.2, +660.6 / 65.7, +527.2 / 56.1, +687.6 / 62.0, +404.2
   2, nw, 4, 27.1, +399.2 / 240.5, +660.3 / 20.1, +645.1 / 27.1, +687.6 / 62.0, +399.2
   3, nw, 4, 29.8, +413.9 / 252.2, +660.9 / 50.4, +645.7 / 29.8, +687.6 / 62.0, +413.9
   4, ne, 4, 39.5, +403.6 / 250.3, +527.8 / 28.2, +627.9 / 35.1, +724.2 / 37.1, +403.6
   5, ne, 4, 37.6, +401.2 / 252.2, +528.4 / 28.2, +626.6 / 36.5, +724.2 / 37.1, +401.2
   6, ne, 4, 87.5, +404.9 / 252.6, +538.7 / 105.1, +632.0 / 69.8, +724.2 / 37.1, +404.9
   7, ne, 4, 82.3, +407.0 / 250.0, +566.2 / 105.1, +608.5 / 80.0, +724.2 / 37.1, +407.0
   8, sw, 4, 162.3, +474.6 / 192.0, +568.8 / 73.8, +443.7 / 146.0, +647.8 / 72.4, +443.7
   9, sw, 4, 160.5, +474.6 / 192.0, +588.9 / 73.8, +431.9 / 144.1, +647.8 / 72.4, +431.9
   10, sw, 4, 107.7, +466.3 / 327.0, +667.0 / 8.9, +547.7 / 86.2, +647.8 / 72.4, +466.3
   11, sw, 4, 108.9, +474.6 / 192.0, +667.6 / 22.1, +549.4 / 88.6, +647.8 / 72.4, +474.6
   12, se, 4, 119.0, +509.7 / 163.1, +615.5 / 25.0, +492.7 / 113.9, +632.7 / 146.9, +492.7
   13, se, 4, 121.2, +509.7 / 163.1, +639.1 / 29.2, +491.3 / 112.7, +632.7 / 146.9, +491.3
   14, se, 4, 159.3, +509.7 / 163.1, +565.8 / 72.0, +501.5 / 154.1, +632.7 / 146.9, +501.5
   15, se, 4, 170.8, +509.7 / 163.1, +564.1 / 72.0, +508.5 / 165.8, +632.7 / 146.9, +508.5

The worst stage of any bank at 1 GHz is stage 1 of bank 2 (+399.2 ps), and the longest read is that
of bank 15 (170.8 um).

Scan and test
-------------

The gates take their test enable from ``scan_en``, so every SRAM clock runs in shift. The scan
chains are those of the start. ``make scan-shift`` shifted a pseudo-random sequence through all
eight chains of the final netlists of runs r26 and r27 (1,122 shifts each) and matched every
``scan_out``.


The derivative at four units
============================

``simtile_2x2`` is the tile at four dot-product units (2 x 2), in an outline of its own. It scores a
32 by 32 slice in 8,192 cycles, twice the rate of the 1 x 2 tile, with the same ports, link
protocols, modes, clock and port budgets, and the SRAM clock gates built in. Its views are kept in
handoff/2x2/ (the same five files as handoff/), and its figures come from run r25. Read with the
netlist and parasitics of run r25, its simtile_func.sdc gives the sign-off slack of that run (setup
+38.0 ps at SS, hold +6.1 ps at FF).

Outline and pins
----------------

The figures of the derivative were read again on the power grid database of run r25.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``simtile_2x2``
     - 1 x 2 tile
   * - die
     - 205.200 x 207.360 um, 42,550 um2
     - 205.200 x 185.760 um, 38,118 um2
   * - core
     - 200.880 x 203.040 um
     - 200.880 x 181.440 um
   * - pins
     - the same names, layer (M4), pitch and order, mid-height on the west and east edges
     - as in the table under outline and pins
   * - pin centres (y), west and east
     - 114.780 to 92.604 um, 114.348 to 93.036 um
     - 103.980 to 81.804 um, 103.548 to 82.236 um
   * - bump sites
     - 16 for VDD and 12 for VSS on the 50 um lattice, centred on the taller die
     - 16 and 12

The pins stand 10.8 um higher than on the 1 x 2 tile, since they are centred on an edge that is
21.6 um taller. The derivative does not take the 1 x 2 tile's site, and the chip places it in a site
of its own.

Port timing
-----------

The port budgets are those of the 850 MHz grade (530 ps in, 470 ps out), and the func SDC refers
the port delays to the register nearest the mean, as at the other levels. The slack below is from
the routed database of run r25 and its extraction, timed as the port timing table of the 850 MHz
grade is, with the flow's constraints.

.. list-table:: Port slack in ``func``, run r25
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Ports
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Setup at FF (ps)
     - Hold at FF (ps)
   * - ``ld_valid``, ``ld_first``, ``ld_data``
     - +328.5
     - +78.4
     - +475.9
     - +13.5
   * - ``res_ready``
     - +101.7
     - +61.0
     - +356.3
     - +16.5
   * - ``rst_n`` (maximum delay)
     - +246.9
     - not timed
     - +414.2
     - not timed
   * - ``scan_in``
     - +362.2
     - +36.8
     - +498.1
     - +7.7
   * - ``ld_ready``
     - +374.0
     - +144.0
     - +510.4
     - +79.5
   * - ``res_valid``, ``res_first``, ``res_data``
     - +399.2
     - +104.8
     - +499.4
     - +55.8
   * - ``scan_out``
     - +412.0
     - +87.6
     - +523.9
     - +44.2

Clock
-----

The derivative's tree is built and corrected as the 850 MHz grade's is, with the SRAM clock gates in
place of the SRAM clock buffers. In run r25 four clock gates have six buffers ahead of their clock
pins. The clock step of run r25 found no register clock pin to move and no late SRAM clock pin. The
ECO stage put one buffer ahead of the clock pin of the amax history and one ahead of that of bank 10
(south-west quadrant), which both arrived 56.0 ps ahead of the register mean at SS. On the routed
database they arrive 37.6 and 38.2 ps ahead of it. The figures count from the ``clk`` pin on the
routed database of run r25.

.. list-table:: Clock tree of run r25
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - SS
     - FF
   * - register insertion delay, least, mean, most
     - 296.8, 333.7, 369.9 ps
     - 180.0, 202.9, 235.9 ps
   * - register skew
     - 73.1 ps
     - 55.9 ps
   * - port registers (101 behind inputs, 66 before outputs), from the register mean
     - -14.5 to +14.7 ps
     - -9.8 to +14.0 ps
   * - SRAM clock pins (20), from the register mean
     - -51.2 to -16.2 ps
     - -26.1 to -4.4 ps
   * - worst clock-pin slew
     - 49.0 ps
     - 38.6 ps
   * - clock-tree path in the Liberty view, earliest and latest sink (rise)
     - 273.1, 369.8 ps
     - 171.0, 236.4 ps
   * - ``clk`` pin capacitance in the Liberty view
     - 1.34 fF
     - 1.57 fF

Every SRAM clock pin lies inside the clock plan's window, and ``make check-clock-tree`` passes. The
mean insertion is 2.7 ps at SS and 3.2 ps at FF below that of the 850 MHz grade (336.4 and 206.1 ps,
run r23). In a chip whose tree is balanced to the 850 MHz grade, the registers of the derivative are
clocked 2.7 ps (SS) and 3.2 ps (FF) ahead of the link partners'. That much comes off the hold slack
of its outputs, at least +44.2 ps at FF, and off the setup slack of its inputs, at least +101.7 ps
at SS, so the chip takes the derivative without balancing its tree again.

Power and drop
--------------

Sign-off's power at TT on the workload of run r25 is 61.97 mW. Of that, the clock network draws 4.80
mW, the flip-flops 7.77 mW, the combinational cells 8.53 mW and the macros 40.86 mW. The macro part
adds the fakeram Liberty (12.26 mW) and the specification's figures (28.60 mW), so the tile draws
33.37 mW with the macros by their Liberty and 49.71 mW with the macros by the specification's
figures. The static drop at that power is 0.79% (5.54 mV) on ``VDD`` and 1.27% (8.86 mV) on ``VSS``,
against the limit of 2%. On the placed database of run r25, ``make placed-drop`` reads 0.49% on
``VDD`` and 0.64% on ``VSS``.

Bank read paths
---------------

``make bank-paths GRADE=simtile_2x2`` on the routed database of run r25 shows all sixteen banks at
four cycles, against the limit of five, with positive slack at every stage.

.. csv-table:: Bank read paths, run r25 (slack in ps, length in um)
   :header: "Bank", "Quadrant", "Stages", "Read length", "Stage 1", "Stage 2", "Stage 3", "Stage 4", "Worst slack"

   0, nw, 4, 85.5, +498.0 / 293.5, +804.3 / 63.6, +771.7 / 82.0, +866.5 / 49.8, +498.0
   1, nw, 4, 79.0, +564.5 / 246.2, +748.5 / 58.9, +793.7 / 76.2, +866.5 / 49.8, +564.5
   2, nw, 4, 39.0, +564.6 / 246.3, +852.7 / 18.4, +816.1 / 39.0, +866.5 / 49.8, +564.6
   3, nw, 4, 38.9, +539.3 / 246.0, +839.6 / 6.7, +818.6 / 36.4, +866.5 / 49.8, +539.3
   4, ne, 4, 44.1, +548.4 / 245.7, +799.8 / 21.6, +781.9 / 39.8, +856.8 / 49.9, +548.4
   5, ne, 4, 44.5, +601.1 / 195.9, +844.7 / 48.9, +780.6 / 37.8, +856.8 / 49.9, +601.1
   6, ne, 4, 84.6, +523.6 / 241.3, +787.1 / 116.8, +789.0 / 77.2, +856.8 / 49.9, +523.6
   7, ne, 4, 87.7, +513.2 / 244.5, +758.2 / 116.8, +799.0 / 80.9, +856.8 / 49.9, +513.2
   8, sw, 4, 109.8, +643.0 / 261.6, +775.6 / 69.4, +760.7 / 104.4, +783.4 / 124.9, +643.0
   9, sw, 4, 96.7, +673.2 / 148.2, +796.6 / 69.4, +760.6 / 94.6, +783.4 / 124.9, +673.2
   10, sw, 4, 58.5, +673.2 / 148.2, +820.1 / 48.4, +802.2 / 46.7, +783.4 / 124.9, +673.2
   11, sw, 4, 58.2, +673.2 / 148.2, +805.7 / 29.6, +790.1 / 49.0, +783.4 / 124.9, +673.2
   12, se, 4, 88.4, +667.8 / 87.5, +789.1 / 35.5, +672.7 / 87.2, +774.9 / 140.4, +667.8
   13, se, 4, 89.9, +667.8 / 87.5, +797.0 / 35.5, +695.3 / 89.2, +774.9 / 140.4, +667.8
   14, se, 4, 127.2, +667.8 / 87.5, +777.8 / 72.8, +692.6 / 127.2, +774.9 / 140.4, +667.8
   15, se, 4, 140.5, +667.8 / 87.5, +780.5 / 72.8, +680.6 / 138.9, +774.9 / 140.4, +667.8

The worst stage of any bank is stage 1 of bank 0 (+498.0 ps), and the longest read is that of bank
15 (140.5 um).

Scan
----

The eight chains of the derivative hold 1,325 flip-flops each, the last 1,326, against 1,057 and
1,058 at 1 x 2, and shift at 100 MHz as before. Chains 0 to 6 have odd length, so their ``scan_out``
is inverted, and chain 7 is not (build/simtile_2x2/reports/8_cts_scan_chains.txt). ``make
scan-shift`` shifted a pseudo-random sequence through all eight chains of the final netlist of run
r25 (1,390 shifts) and matched every ``scan_out``.

What differs from the 1 x 2 tile
--------------------------------

- Four dot-product units, a second A port on the crossbar and a second row of logits in each LSE
  pass. A slice takes 8,192 cycles (workload test of the testbench) against 16,384.
- A taller die and a site of its own, pins 10.8 um higher, two more bus lanes down the centre.
- The SRAM clock gates are in the RTL and built into the one tree, as the ``eco1`` levels have
  them.
