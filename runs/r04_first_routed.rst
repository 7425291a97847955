=====================================
First routed database and sign-off
=====================================

The global route of run r03 was detail-routed at 8 threads (``flow/detail_route.tcl``, 40 minutes),
finished with filler cells, extraction and the GDS, and given to the sign-off command in both modes.
The scripts were those of commit b7f6d6b, which differ from r03's only in comments.

Detailed routing converged to one violation in 64 iterations::

   iteration 0   13,479 violations
   iteration 1    1,786
   iteration 2    1,122
   iteration 3      527
   ...
   iteration 64       1   M4 spacing at the row state macro's pin column_memory_rdata[0]

Sign-off (``signoff run signoff/simtile.toml``, 40 minutes at ``-j 6``) gave SIGNOFF FAIL, with
23 checks passed and these failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - ir
     - VSS 5.6% (39.4 mV), VDD 2.9% (20.4 mV); limit 2%
     - 1.6 um M8 and M9 straps at 25 um, and no VSS bump within 50 um of the south and east edges
   * - rtl
     - 2,091 of 8,317 registers unpaired or different from the RTL
     - the flow mapped register arrays late, so an 8-word array of 11 bits came out as one
       88-bit register whose bits no longer carried the RTL's names
   * - slack
     - hold -16.5 ps at SS, -10.8 ps at FF, 17 endpoints at FF
     - shift paths (QN to the next SI) that passed at global route with a 5 ps margin
   * - electrical
     - 32 scan enable pins at 350 ps slew; limit 320 ps
     - the scan enable tree, repaired on global-route estimates without margin
   * - routing
     - one M4 spacing marker
     - the router's last violation
   * - record
     - no row in runs/signoff.csv
     - no run had been recorded

Setup passed with +40.0 ps at SS, on the LSE multiplier's first stage::

   Startpoint: u_lse_unit.forward_ready_reg
   Endpoint: u_lse_unit.u_multiply.s1_sum[24]_reg
   0.0400 slack (MET)

Clocks passed with a port-register skew of 49.3 ps and a clock-pin slew of 39.6 ps, and so did
lock, size, structure, design, equiv, placement, lvs, crossings, parasitics, corners, grid, power,
coverage, bench, exceptions, constrained, sdc, macros, gatesim, drc, mutants and goals. Power at the typical
corner was 90.7 mW, 77.0 mW of it in the macros.

The fixes went into the next run. Synthesis maps register arrays to flip-flops right after
elaboration, the top straps are 2 um wide at 12.5 um for each net with the bump lattice centred on
the die, and the repair at global route keeps 20 ps of hold margin and 20% of slew and capacitance
margin. A trial on this database with 4 um top straps brought VDD to within the limit and VSS to
3.5%, but 4 um breaks M8's largest width of 2 um, so the next run doubles the strap count instead.

The own checks ran on this database as a trial. SLVT was 4.4% of cells, the sixteen banks showed
the four-cycle read path with a worst slack of 522.8 ps, and the port registers of the result link
were 49.3 ps ahead of the register mean at SS, which the clock tree of the next run balances.
