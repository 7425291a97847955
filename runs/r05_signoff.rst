===============================
Frozen RTL, routed and signed
===============================

Run r05 is the whole flow from a clean build folder (``make gds THREADS=8``, then ``make signoff
THREADS=8 SIGNOFF_ARGS=--record``) at commit 8774b0f, with the RTL of commit 747bf4c. It carries the
fixes of r04: register arrays mapped before synthesis renames them, 2 um top straps at 12.5 um for
each net with a centred bump lattice, the SRAM clocks hung ahead of the register mean, the port
registers balanced, and the ECO stage, which repairs hold, slew and capacitance on the extracted
wires.

Two runs were stopped on the way. The first, from the r03 scan database with the new clock tree,
was stopped at global route when the rtl and ir failures of r04 called for a new synthesis and grid.
The second, from a clean folder, was stopped after 55 minutes of hold repair at global route with a
20 ps margin, which had met 8,292 endpoints. In r05 the clock-tree stage repairs hold with 15 ps on
placement estimates (8,662 buffers), global route with 8 ps (38 buffers), and the ECO stage with
10 ps on the extracted wires.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 48,915 cells, 20,140 um2 with macros, SLVT 7.4%
   * - floorplan
     - core 200.880 x 181.440 um, utilization 56.1%
   * - scan
     - eight chains of 1,042 or 1,043 flops
   * - clock tree
     - register latency at SS 302.3 to 393.6 ps (mean 354.0), at FF 182.6 to 247.4 ps (mean 214.4);
       SRAM clock pins 0.3 to 47.1 ps ahead of the mean at SS, 26.9 ps ahead to 8.2 ps behind at FF;
       port registers within 39.6 ps of the mean, all on placement estimates
   * - global route
     - no overflow, 14.9% of the capacity (M2 32.5%, M3 27.5%, M4 19.4%); setup +14.4 ps at SS,
       hold +21.8 ps at SS and +6.2 ps at FF on global-route estimates
   * - detailed route
     - 43 minutes at 8 threads, 14,015 violations after the first iteration, one left after 64
   * - ECO
     - on the extracted wires: setup +42.8 ps at SS, hold +10.6 ps at SS and -6.6 ps at FF, two slew
       misses; repair added 61 hold buffers and 2 buffers, and 126 nets were routed again

Sign-off
--------

``make signoff`` built the hand-off views and ran ``signoff run signoff/simtile.toml`` (24 minutes
at ``-j 8``) beside the own checks. The verdict is SIGNOFF FAIL, with 26 checks passed and two
failed, both listed in signoff/pending:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - rtl
     - 1,875 of 8,352 registers and 15 of 1,562 macro inputs unpaired or different
     - bits of unpacked register arrays that synthesis does not infer as memories keep flat
       indices in the netlist (``read_data[69]`` for ``read_data[1][5]``), so the proof cannot pair
       them; equiv, gatesim and the bench on both netlists pass
   * - routing
     - one M4 spacing marker at 186.312, 44.184 um
     - the column partials macro stands on the row state macro with no gap, so the wire to its
       lowest read-data pin passes too close to the row state's obstruction

The other targets, as sign-off measured them:

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - setup slack at SS (func)
     - +40.0 ps
     - +42.8 ps
   * - hold slack, worst corner
     - -16.5 ps (SS)
     - +9.6 ps (FF)
   * - slew misses
     - 32 pins
     - none
   * - static IR drop, worst rail
     - 5.6% (VSS)
     - 1.81% (12.7 mV)
   * - port-register skew
     - 49.3 ps
     - 27.1 ps
   * - register clock skew, latency
     - 105.8 ps, 355.2 ps
     - 85.9 ps, 340.2 ps
   * - clock-pin slew at TT
     - 39.6 ps
     - 42.7 ps
   * - power at TT
     - 90.7 mW
     - 90.9 mW (77.0 mW in the macros)
   * - placed cells, cell area
     - 60,197, 8,023 um2
     - 61,020, 8,084 um2
   * - wire length, vias
     - 367,166 um, 564,784
     - 364,573 um, 562,323

The worst setup path is again in the LSE multiplier's first stage, from ``u_lse_unit.forward_ready_reg``
to ``u_lse_unit.u_multiply.s1_sum`` through 30 cells, and the worst hold path at FF is a shift path
into a scan input. Global routing used 14.9% of the capacity with no overflow; the busiest layer is
M2 at 32.5%, and the crossbar's buses fill the centre channel on M6 and M7, as the picture
(runs/routed.png, drawn by the finish stage) shows.

Own checks
----------

In the ``make signoff`` run the bank table's bad case failed to fail: moving bank 0 to the far corner
no longer cost the stage its slack on this database. The case now also puts 60 buffers on one read
bit of that bank, and rerun alone (``make bank-paths-bad``) the table rejects it for slack and for
latency. All other checks pass, and each rejects its bad input, except the clock plan's SRAM window: the history macro's
clock pin is 13.3 ps behind the register mean at SS and 17.3 ps at FF, against 10 ps. SLVT is 4.8%
of cells. Starting utilization is 56.10% and the die aspect 1.105:1. The scan shift simulation passed
all eight chains (1,107 shifts), and the four-state simulation found no unknown control output in
630 cycles after reset. On the clock tree, the register insertion delay is 380.2 ps at most at SS
(target 400 ps) and the skew 85.9 ps (target 100 ps).

The read-path table from the routed database, by scripts/report_bank_paths.tcl (worst setup slack
over SS and FF in ps, with the routed length of the stage's nets in um)::

   bank quadrant stages  read um  stage 1 ps / um  stage 2 ps / um  stage 3 ps / um  stage 4 ps / um  worst ps
   0    nw            4     70.8    639.1 / 169.4    707.5 /  65.5    708.4 /  70.7    863.6 /  69.7 639.1
   1    nw            4     68.9    639.1 / 169.4    707.6 /  65.5    707.8 /  67.5    863.6 /  69.7 639.1
   2    nw            4     27.7    639.1 / 169.4    779.0 /  13.9    829.2 /  26.3    863.6 /  69.7 639.1
   3    nw            4     29.4    604.5 / 358.3    779.6 /  13.9    832.0 /  29.4    863.6 /  69.7 604.5
   4    ne            4     62.9    708.7 / 107.7    846.2 /   7.2    801.3 /  57.7    803.8 /  72.0 708.7
   5    ne            4     63.3    708.7 / 107.7    820.6 /   8.1    809.4 /  58.6    789.3 /  70.8 708.7
   6    ne            4    111.8    708.7 / 107.7    791.1 /  78.3    759.6 /  94.7    803.8 /  72.0 708.7
   7    ne            4    106.9    708.7 / 107.7    791.0 /  78.3    763.4 / 101.9    789.3 /  70.8 708.7
   8    sw            4    149.9    673.1 / 174.3    770.0 /  67.7    620.0 / 147.4    827.0 /  63.1 620.0
   9    sw            4    148.0    671.1 / 401.4    770.2 /  67.7    619.1 / 145.6    827.0 /  63.1 619.1
   10   sw            4     98.5    673.1 / 174.3    833.0 /  18.2    737.4 /  83.8    827.0 /  63.1 673.1
   11   sw            4    100.1    673.1 / 174.3    838.3 /   6.3    738.8 /  87.0    827.0 /  63.1 673.1
   12   se            4    102.0    663.9 / 138.5    775.3 /  35.0    696.2 /  95.3    799.3 /  92.9 663.9
   13   se            4    103.8    663.9 / 138.5    770.7 /  35.0    686.0 / 100.8    781.9 / 103.2 663.9
   14   se            4    140.0    623.4 / 372.3    790.8 /  65.0    687.5 / 135.8    799.3 /  92.9 623.4
   15   se            4    149.2    619.1 / 384.7    791.4 /  65.0    669.2 / 148.7    781.9 / 103.2 619.1

Stage 1 runs from the sequencer's address register to the quadrant's address register, stage 2 to
the SRAM pins, stage 3 from the SRAM's read data to the quadrant's read register, and stage 4 to the
operand register at the array.

Next
----

A gap between the row state and the column partials in the floorplan removes the routing marker.
Naming the bits of register arrays by word in synthesis, or writing those arrays as memories, lets
the proof pair them. The history macro needs a feed of its own from the free tree's trunk. The
clock-tree stage's hold margin of 15 ps added 8,662 hold buffers, about twice the 4,401 that 5 ps
added in the first stopped run. In a trial on the r03 scan database, 2,328 of 5,063 hold buffers
drove a scan input, so ordering each chain so that a flop's successor shares its leaf clock should
remove many of them.

