# Chuxiong-SimTile

Chuxiong-SimTile (`simtile`) is the MXFP8 similarity and log-sum-exp tile of a contrastive training
accelerator. Each of the chip's 64 tiles scores 32 by 32 slices of the image-text similarity matrix
from E4M3 embeddings with E8M0 block scales, keeps the base-2 log-sum-exp terms of the loss for the
256 rows and 128 columns that it owns, and sends the E4M3 logits, scaled from a 16-step amax
history, to the backward buffer. It is built flat in ASAP7 at 850 MHz, with 20 SRAM macros around
a two-level bank crossbar.

![routed layout](runs/routed.png)

The picture is the routed database of run r23 (drawn by its finish stage; runs/routed_1ghz.png is
that of the 1 GHz run r24, runs/routed_eco1.png that of the ECO level of run r26, and
runs/routed_2x2.png that of the derivative of run r25): sixteen operand banks in back-to-back pairs
along the north and south edges, the scale store in the west beside the load decoder, and the
history, row state and column partials in the east beside the LSE unit. The crossbar's buses run on
M6 and M7 down the centre channel.

## Status

Release 1.4 is the commit that brings this paragraph. Its figures come from runs r23 to r27, which
built all five levels from the RTL and flow of commit cb09667 in empty build folders of the
working tree, not in clean clones (record: runs/r23_relayout.rst). The RTL changed at commit cc1f4bc:
a NaN maximum that the host writes into the row state or the column partials loads as the canonical
NaN, and the running-maximum compare takes a subnormal as a zero of its sign. The flow changed in
the clock step after detailed routing (flow/eco_clock.tcl), which moves late or slow register
clock pins to a leaf of their own branch and hangs late SRAM feeds again, and in the ECO stage,
which repairs hold to 8 ps whenever a corner reads less.

| Level | Run | Sign-off | Setup at SS | Hold at FF | Power at TT |
| --- | --- | --- | --- | --- | --- |
| `simtile` | r23 | SIGNOFF PASS, 29 passed | +39.2 ps | +7.8 ps | 90.86 mW |
| `simtile_1ghz` | r24 | SIGNOFF PASS, 29 passed | +30.7 ps | +5.1 ps | 106.59 mW |
| `simtile_eco1` | r26 | SIGNOFF PASS, 30 passed | +39.2 ps | +8.0 ps | 52.16 mW |
| `simtile_1ghz_eco1` | r27 | SIGNOFF PASS, 30 passed | +30.3 ps | +3.6 ps | 61.09 mW |
| `simtile_2x2` | r25 | SIGNOFF PASS, 29 passed | +38.0 ps | +6.1 ps | 61.97 mW |

All sixteen of the project's own checks pass at every level, and every bad input is rejected. The
bank read-path table of each level, from its routed database, is in doc/integration.rst: all
sixteen banks read in four cycles with positive slack at every level.

Open:

- Hold at FF of `simtile_1ghz` (+5.1 ps) and `simtile_1ghz_eco1` (+3.6 ps) lies under the 6 ps
  that a top's flat timing can read worse inside a block. The worst paths end at SRAM write-data
  pins (`u_scale_store.u_sram.u_macro/wd_in[57]` in r24, the history's `wd_in[0]` in r27). In r24
  that path read +5.0 ps on the extraction that the ECO stage times, and the stage's hold repair to
  8 ps ended with every endpoint at 8 ps or more by its own count and put no buffer on it. The cause
  was not found. Sign-off's hold, with its 8 ps uncertainty, passes at both levels.
- The runs were built in the working tree, not in clean clones. scripts/check_stage_hashes.sh finds
  every stage hash of the five levels equal to those of the current checkout.
- `simtile_2x2`: the drop on the placed database (`make placed-drop`) is an estimate at a toggle
  rate of 0.1, not the workload.
- Sign-off's power and drop count the macros twice (their Liberty power and the specification's
  figures). doc/integration.rst gives the tile's power on each basis alone. The drop on either
  basis alone has not been computed, and lies below sign-off's figures.
- Mutants: 26 of 30 at 1 x 2. Of the four survivors, the clock gate's inverted clock, the dot
  unit's exponent test and the sequencer's issue limit were present before; the adder's `inf_a`
  bit 2 decides no result that a test can see.

Earlier releases stand as recorded: release 1.3 (commit 012ed3f, run r22), 1.2 (commit dc9b42f,
runs r15 and r16), 1.1.1 (commit f6fac06, runs r10 and r11) and 1.0 (commit 0ffdcf3, run r07).
Their views in handoff/ are replaced by those of runs r23 to r27. The derivative's clock-pin step of
release 1.3 is kept as eco/released/2x2_after_eco.tcl, outside the build and CI, and runs at commit
6ad1400.

### RTL

The RTL last changed at commit cc1f4bc. The outline stays as frozen at release 1.0: a core of
200.880 by 181.440 um in a die of 205.200 by 185.760 um (38,118 um2, aspect 1.105:1), derived from
the synthesis of run r05 at a starting utilization of 56%. Synthesized by flow/synth.tcl in run
r23, the RTL has 49,618 standard cells. The derivation is in doc/specification.rst under area and
utilization.

## Targets

Figures at sign-off (`make signoff`) of runs r23 to r27 unless a check is named. The limits are the
same for all levels except the period, the ECO levels add the power goal, and the derivative has its
own outline and throughput goals.

| Target | Limit | `simtile` (r23) | `simtile_1ghz` (r24) | `simtile_eco1` (r26) | `simtile_1ghz_eco1` (r27) | `simtile_2x2` (r25) | Source |
| --- | --- | --- | --- | --- | --- | --- | --- |
| setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | WNS >= 0 | +39.2 ps, TNS 0 | +30.7 ps, TNS 0 | +39.2 ps, TNS 0 | +30.3 ps, TNS 0 | +38.0 ps, TNS 0 | signoff slack |
| hold at SS, TT and FF, 8 ps uncertainty | >= 0 | +7.8 ps at FF | +5.1 ps at FF | +8.0 ps at FF | +3.6 ps at FF | +6.1 ps at FF | signoff slack |
| power at TT on the workload | ECO levels: at most 60 mW (850 MHz), 70 mW (1 GHz) | 90.86 mW | 106.59 mW | 52.16 mW | 61.09 mW | 61.97 mW (no goal) | signoff power, goals |
| port budgets and port-register skew | 5% of the period or 30 ps | met | met | met | met | met | signoff clocks, sdc |
| slew, capacitance | Liberty and SDC | no miss | no miss | no miss | no miss | no miss | signoff electrical |
| frozen start (ECO levels) | ports, pins, pin order, outline, placement; 20 buffers excepted | | | 0 changes | 0 changes |  | signoff frozen |
| SLVT share | at most 35% of cells | 4.7% | 9.7% | 4.7% | 9.7% | 4.5% | make check-vt-share |
| cells | about 48,000 (ceiling 96,000) | 55,146 placed | 56,056 placed | 55,152 placed | 56,115 placed | 73,025 placed | final netlist without filler and taps |
| outline | die at most 38,118 um2, aspect at most 1.5:1 | 205.200 x 185.760 um, 1.105:1 | the same | the same | the same | 205.200 x 207.360 um, 42,550 um2, 1.011:1 (limit 45,000 um2) | signoff goals, make check-outline |
| site | die, pins, bump sites of release 1.0; mean insertion -40 to +10 ps of 332.4 (SS), 200.6 ps (FF) | equal; +4.0, +5.5 ps | equal; -12.6, -6.8 ps | equal; +4.6, +5.8 ps | equal; -12.3, -6.6 ps | not applicable | make check-site |
| throughput | 8,192 cycles a slice at four units | 16,384 at two units | the same | the same | the same | 8,192 at four units | signoff goals |
| bank read latency | equal for all 16 banks, at most 5 cycles | 4 cycles, worst stage +587.8 ps | 4 cycles, +399.1 ps | 4 cycles, +586.5 ps | 4 cycles, +399.2 ps | 4 cycles, +498.0 ps | make bank-paths |
| static IR drop | at most 2% per rail | 1.35% VDD, 1.81% VSS | 1.24%, 1.47% | 0.69%, 0.87% | 0.62%, 0.72% | 0.79%, 1.27% | signoff ir |
| routing layers | signals on M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | signoff routing, make check-floorplan |
| DRC, LVS | no class beyond a stock block's | pass | pass | pass | pass | pass | signoff drc, lvs |
| equivalence | proved | pass | pass | pass, to the patched RTL | pass, to the patched RTL | pass, to the patched RTL | signoff equiv, rtl |
| testbench, coverage | pass; 90% lines and branches | pass | pass | pass (patched RTL) | pass (patched RTL) | pass (patched RTL) | signoff bench, coverage |
| mutants | 85% over all modules, 70% in control | 26 of 30 | pass | pass | pass | pass | signoff mutants |
| scan shift through every chain | pass | 8 chains, 1,122 shifts | pass | 1,122 shifts | 1,122 shifts | pass | make scan-shift |
| no unknown control output after reset (Icarus) | none | none | none | none | none | none | make xcheck |
| clock plan | insertion at most 400 ps, skew at most 100 ps, SRAM pins 60 ps ahead to 10 ps behind the mean | 378.2, 74.9 ps; pins -49.7 to -10.7 ps at SS | 351.2, 72.4 ps; pins -46.0 to -7.4 ps | 378.2, 75.1 ps; pins -49.1 to -11.2 ps | 351.3, 72.4 ps; pins -54.1 to -13.4 ps | 369.9, 73.1 ps; pins -51.2 to -16.2 ps | make check-clock-tree |

Sign-off items that fail stand in tb/pending with their figures; it is empty.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module per file, package `simtile_pkg` with `DOT_ROWS` and `DOT_COLS` |
| models/ | behavioural models of the three fakeram macros (a write replaces the word) |
| tb/ | reference model package, the self-checking testbench and the pending list (locked) |
| constraints/ | SDC by mode (func, shift) |
| flow/ | Yosys and OpenROAD scripts, one a stage, settings by stage in flow/settings/; the derivative's package patch and its amendments in flow/2x2/ |
| scripts/ | the project's own checks, the exp2 table generator, the bump sites and the LEF pin order |
| signoff/ | sign-off configuration and locked limits of each level (simtile, simtile_1ghz, simtile_eco1, simtile_1ghz_eco1, simtile_2x2) |
| eco/ | the RTL patch of the ECO eco1, which make applies to a copy of rtl/ |
| doc/ | specification, interface, integration notes, design review |
| handoff/ | the LEF abstract, Liberty at SS and FF, and the SDC of each mode, generated by `make handoff`; the other levels' in handoff/1ghz/, handoff/eco1/, handoff/1ghz_eco1/ and handoff/2x2/ |
| runs/ | run table, run records and pictures |
| tests/cases/ | bad inputs that each own check must reject |

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout with its
Python module, GNU make and Python 3, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7`.

## Commands

| Command | Effect |
| --- | --- |
| `bash .ci/run` | the test command, on a clean clone: the sign-off function groups of `simtile` (lock, design, bench, coverage, mutants); `simtile` through scan stitching with `signoff run --early`, the floorplan and scan-chain check (and its bad input), the outline and four-state checks on that database; `simtile_2x2` through global placement (`make ci-place`, with the floorplan check there) and scan stitching, with its floorplan and scan-chain check and `signoff run --early` on the stitched database, and its design and bench groups; `simtile_1ghz`, `simtile_eco1` and `simtile_1ghz_eco1` synthesized, each with `signoff run --early` on its netlist; the 1 GHz grade's site check on the committed views; the design and bench groups of `simtile_eco1` |
| `make gds THREADS=8 [GRADE=simtile_1ghz]` | every stage into build/GRADE/ (build/simtile/ by default, the 850 MHz grade): synthesis, floorplan, power grid, scan-flop swap, placement, scan stitching, clock tree, global and detailed route, the clock step (register and SRAM clock pins that miss the clock plan move on the tree) and its extraction, ECO, finish and GDS |
| `make handoff [GRADE=...]` | into build/GRADE/handoff/: the GDS, the final netlist with and without supplies, SPEF, the LEF abstract in port order, Liberty for SS and FF (one corner a session), and the SDC of each mode |
| `make handoff-copy` | copies the built LEF, Liberty and SDC into handoff/, which sign-off's `rebuilt` check holds equal to the views just built |
| `make hold-estimate-error` | the placement and global-route estimates of hold and setup slack against the extracted wires, by endpoint class |
| `make signoff THREADS=8 [GRADE=...]` | all of the above, then `signoff run signoff/GRADE.toml` in every mode and corner beside the own checks (summary in build/GRADE/own_checks.txt) |
| `make check-site GRADE=simtile_1ghz` | the grade's LEF abstract against handoff/simtile.lef (die, pins, supply shapes), its bump sites against release 1.0's, and its mean register insertion against release 1.0's; `check-site-bad` must fail |
| `make failing-classes FAILING_DB=... [CLOCK_TREE_BUILT=0]` | failing setup endpoints at SS of a stage database by path class and unit |
| `make xcheck`, `scan-shift`, `check-vt-share`, `check-outline`, `check-clock-tree`, `bank-paths` | one own check; each has a `-bad` twin that must fail on its bad input |
| `make check-floorplan CHECKED_DB=build/GRADE/7_scan.odb` | the floorplan and scan targets, with every chain traced from `scan_in` to `scan_out`; `check-chains-bad` must fail on a cut chain |
| `python3 scripts/bank_table.py build/GRADE/reports/bank_paths.txt CAPTION` | the bank read-path table of `make bank-paths` as a table for the integration notes |
| `make signoff THREADS=8 GRADE=simtile_eco1` (or `simtile_1ghz_eco1`) | builds the grade's routed database if needed, then the ECO into build/GRADE/: the patched RTL and its synthesis, the gate stage, its extraction, the repair stage, finish, GDS and views, and signs it off |
| `make eco-rtl GRADE=simtile_eco1` | the patched copy of rtl/ and its design description in the level's build folder |
| `make signoff THREADS=8 GRADE=simtile_2x2` | every stage of the derivative into build/simtile_2x2/, from its patched RTL to the GDS and views, then its sign-off and own checks |
| `make patched-rtl GRADE=simtile_2x2` | the derivative's copy of rtl/ (eco1 gates and the 2 x 2 package) and its design description |
| `make placed-drop GRADE=...` | static drop on the placed database from the level's bump sites; `placed-drop-bad` must fail |
| `make congestion-map GRADE=...` | the global route's demand against the tracks left per gcell, as a picture and a table |
| `scripts/check_stage_hashes.sh LEVEL BUILD` | each stage's input hash from this checkout against those stored in a build folder |
| `make duty` | the enable duty of every SRAM on the workload run of the RTL, in build/duty/duty.txt |
| `make power-sources` | prints the bump sites that signoff/simtile.toml lists |

A stage is redone when the hash of its inputs changes. build/ may be a link to a folder elsewhere.
