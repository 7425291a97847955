======================================
The 1 GHz grade: first run and closure
======================================

The 1 GHz grade (``simtile_1ghz``) is the RTL of release 1.0 built at a functional period of
1.000 ns in the outline, pins and bump sites of release 1.0. Two runs of the flow made it:

- t1, the scripts of release 1.0 with the period taken by grade (commit 6d5b127), ``make cts
  GRADE=simtile_1ghz THREADS=3`` from an empty build folder, through placement and the clock tree;
- r09, ``make signoff GRADE=simtile_1ghz THREADS=7 SIGNOFF_ARGS=--record`` in a clean clone of
  commit 85e98cd with an empty build folder, beside the 850 MHz rebuild r08 at eight threads.

The RTL did not change. Synthesis of both runs gave the same netlist (49,949 cells, 20,257 um2 with
the macros) as release 1.0, since ABC's script maps for delay at either period.

First run: failing endpoints before any fix
-------------------------------------------

``make failing-classes`` on the global placement of t1 (ideal clock, parasitics estimated from
placement, SS with 5% OCV and 35 ps of uncertainty), report excerpt:

.. code-block:: text

   80 failing endpoints at SS

   class                            endpoints  worst ps   total ps
   LSE multiply and rescale                57    -165.8    -5595.0
   LSE other                               23     -17.8     -170.4

   unit of the endpoint             endpoints  worst ps   total ps
   u_lse_unit.u_multiply                   48    -165.8    -5516.4
   u_lse_unit                              23     -17.8     -170.4
   u_lse_unit.u_quantizer                   1     -13.5      -13.5
   u_lse_unit.u_history                     8     -11.6      -65.1

No endpoint of the exp2 unit, the dot-unit accumulators, the crossbar, the SRAM paths, the ports or
the clock-gate enables failed at global placement. The classes that the routed database of release
1.0 would fail at 1.000 ns are therefore those that its wires and clock skew add, and the stages
of t1 show where they appear:

.. list-table::
   :header-rows: 1

   * - Stage of t1
     - Worst setup at SS
     - Failing class
   * - global placement (ideal clock)
     - -165.8 ps, TNS -5,765 ps
     - LSE multiply and rescale (57), LSE other (23)
   * - placement, after repair
     - +21.5 ps
     - none
   * - clock tree built, before repair
     - -66.0 ps
     - ports: ``res_ready`` to the enable of the result FIFO's output clock gate
       (``u_result_fifo.u_out_gate.u_icg``); next -30.1 ps
   * - clock tree, after repair
     - +19.1 ps, hold +22.4 ps at SS and +5.9 ps at FF
     - none

Fixes, each with its before and after
-------------------------------------

The LSE multiplier (-165.8 ps at global placement). The product_merge to ``s1_sum`` cone is the
deepest of the tile, and at 1.176 ns it met timing in RVT and LVT cells. Placement repair swaps the
cells of failing cones to faster flavors by slack, with the margin of 20 ps and the SLVT limit of
35% that flow/settings/place.tcl gives, and sizes them. At 1.000 ns it took the cone from -165.8 to
+21.5 ps with 2,353 swaps, and the SLVT share rose from 5.0% (release 1.0) to 8.4% at placement and
9.6% in the final netlist (``make check-vt-share``). No extra pipeline stage was needed, so the
RTL, the pipeline and the latencies of the interface document stand.

``res_ready`` (-66.0 ps once the tree is built). The port feeds the result FIFO's load term and
the enables of its read and output clock gates, which the tree clocks ahead of the register mean.
The clock-tree stage's repair, which times the ports against the built tree, sized and swapped that
path to +19.1 ps worst over the tile. In the routed database of r09 the setup slack from
``res_ready`` is +55.4 ps at SS, against the 435 ps that the port leaves inside the tile. The
handshake is unchanged, and no layout or RTL change was needed.

The drop (VSS 1.81% in release 1.0 at 850 MHz; about 2.1% expected at 1 GHz). No VSS bump site
fits on the 50 um pitch inside the die, so the grid changed only below M9: the 1 GHz grade's M8
straps stand twice as dense, 2 um wide at a 6.25 um pitch with 1.125 um between straps
(flow/settings/pdn.tcl). M8 carries no signal, since routing ends at M7. The grade's M9 straps,
pins and bump sites are those of release 1.0 (``make check-site``). At sign-off of r09, with the
workload at 1.0 ns, the drop is 1.24% on VDD and 1.47% on VSS.

Setup after global route (-5.2 ps on two endpoints, the LSE multiplier's operand select from the
forward-ready and temperature registers). The ECO stage of this grade repairs setup ahead of hold
(flow/settings/eco.tcl). In r09 detailed routing left +29.3 ps of setup at SS, so the setup repair
found nothing to do; the ECO repaired hold at FF (165 endpoints, -5.2 ps) with 50 hold buffers.

The clock tree kept release 1.0's construction. Its mean register insertion is 322.8 ps at SS and
193.8 ps at FF, 9.6 and 6.8 ps earlier than release 1.0's, inside the window of -40 to +10 ps that
the link partners' hold allows (``make check-site``), and the register skew is 81.6 ps at SS and
54.6 ps at FF against the limit of 100 ps. A shallower tree below a designed trunk was not tried.

Stages of r09
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold
     - Other
   * - synthesis
     - -135.4 ps (ideal clock)
     - not run
     - 49,949 cells
   * - placement
     - +21.5 ps
     - not run
     - L 25.6%, R 66.1%, SL 8.4% of cells
   * - clock tree, after repair
     - +19.1 ps
     - +22.4 ps at SS, +5.9 ps at FF
     - register latency 283.9 to 387.5 ps at SS (estimate, macros included)
   * - global route, before and after repair
     - -27.6 ps (TNS -453.1 ps), then -5.2 ps (TNS -5.7 ps)
     - +23.0 ps at SS, +2.3 ps at FF
     - no overflow
   * - detailed route
     - +29.3 ps
     - -5.2 ps at FF
     - extracted
   * - ECO
     - +29.3 ps
     - repaired with 50 hold buffers
     -
   * - sign-off
     - +29.3 ps
     - +1.2 ps at FF
     - see below

Sign-off
--------

``make signoff GRADE=simtile_1ghz THREADS=7 SIGNOFF_ARGS=--record`` gave 27 checks passed and
``rebuilt`` failed, because handoff/1ghz/ held no views yet. ``make handoff-copy
GRADE=simtile_1ghz`` then copied the views that run built, and ``signoff run
signoff/simtile_1ghz.toml --release`` on the same database gave SIGNOFF PASS with 30 checks passed (lock, record and rebuilt included). The
figures of the record (runs/signoff.csv):

.. code-block:: text

   bench_slice_cycles=16384 bench_dot_units=2 bench_cycles=51970 synth_cells=49929
   die_area_um2=38118 core_area_um2=36448 cell_area_um2=7809.5 wire_length_um=3.7732e+05
   power_mw=106.67 period_ns=1 setup_slack_ns=0.02928 hold_slack_ns=0.001202
   timed_endpoints=37194 exceptions=6 excepted_endpoints=4 max_delays_ns=11
   slice_cycles_at_four_units=8192 die_aspect=1.1047

The final netlist has 56,339 placed cells without filler, taps and macros (55,280 in release 1.0),
7,810 um2 of cell area (7,720), and 2,168 hold buffers (2,036).

Own checks of the same ``make signoff``:

.. code-block:: text

   PASS  check-floorplan        PASS  check-floorplan-bad
   PASS  xcheck                 PASS  xcheck-bad
   PASS  scan-shift             PASS  scan-shift-bad
   PASS  check-vt-share         PASS  check-vt-share-bad
   PASS  check-outline          PASS  check-outline-bad
   FAIL  check-clock-tree       PASS  check-clock-tree-bad
   PASS  bank-paths             PASS  bank-paths-bad
   PASS  check-site             PASS  check-site-bad

``check-clock-tree`` fails on one of 40 SRAM offsets: the clock pin of
``u_quadrant_ne.g_bank[2].u_sram.u_macro`` arrives 60.7 ps ahead of the register mean at SS, 0.7 ps
beyond the clock plan's window of 60 ps ahead to 10 ps behind (31.6 ps ahead at FF, inside). Sign-off
times that bank's address and read paths with positive slack (bank table, stage 2 of bank 6:
+579.4 ps; hold is met at every corner), so the miss is of the project's clock plan, not of a
timing check. It was listed as open in release 1.1. The fix that closed it went into the ECO stage
instead of the clock-tree stage, a buffer ahead of the pin on the routed database: see
runs/r11_sram_clock_eco.rst (run r11, every SRAM clock pin inside the window).

``make check-site``:

.. code-block:: text

   PASS die: 205.2 x 185.76 um, release 1.0 205.2 x 185.76 um
   PASS pin_names: 155 pins; missing none; not in release 1.0 none
   PASS pin_shapes: 155 pins with equal direction, use, layers and rectangles
   PASS bump_sites: VDD 80, VSS 60 source points, against release 1.0's list
   PASS bump_straps: every bump site lies on a supply pin of its net
   PASS insertion_SS: mean 322.8 ps, release 1.0 332.4 ps, difference -9.6 ps, window -40 to +10 ps
   PASS insertion_FF: mean 193.8 ps, release 1.0 200.6 ps, difference -6.8 ps, window -40 to +10 ps
   0 failed
