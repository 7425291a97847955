# Chuxiong-SimTile

Chuxiong-SimTile (`simtile`) is the MXFP8 similarity and log-sum-exp tile of a contrastive training
accelerator. Each of the chip's 64 tiles scores 32 by 32 slices of the image-text similarity matrix
from E4M3 embeddings with E8M0 block scales, keeps the base-2 log-sum-exp terms of the loss for the
256 rows and 128 columns that it owns, and sends the E4M3 logits, scaled from a 16-step amax
history, to the backward buffer. It is built flat in ASAP7 at 850 MHz, with 20 SRAM macros around
a two-level bank crossbar.

![routed layout](runs/routed.png)

The picture is the routed database of run r07 (drawn by its finish stage; runs r08 and r10 rebuilt
it unchanged, and runs/routed_1ghz.png is that of the 1 GHz run r11): sixteen operand banks
in back-to-back pairs along the north and south edges, the scale store in the west beside the load
decoder, and the history, row state and column partials in the east beside the LSE unit. The
crossbar's buses run on M6 and M7 down the centre channel.

## Status

Release 1.1.1 holds two speed grades of one RTL in one site: `simtile` at 850 MHz (1.176 ns) and
`simtile_1ghz` at 1 GHz (1.000 ns). It is release 1.1 (tag v1.1, commit 01c53e7) with one change to
the flow: the ECO stage puts a buffer ahead of any SRAM clock pin that the extracted wires place more
than 55 ps ahead of the register mean (flow/eco.tcl, commit b2d50d8). That closes the one own-check
miss of release 1.1, an SRAM clock pin of the 1 GHz grade 60.7 ps ahead in run r09. Both grades were
built from empty build folders in clean clones, side by side: `make detail_route` at commit 01c53e7,
then `make signoff GRADE=simtile THREADS=8 SIGNOFF_ARGS=--record` (run r10) and `make signoff
GRADE=simtile_1ghz THREADS=7 SIGNOFF_ARGS=--record` (run r11) at commit b2d50d8. The stages up to
detailed routing have the same inputs at both commits. The commits after b2d50d8 change no stage
input, only the kept 1 GHz views, the records, the documents and CI. The record is in
runs/r11_sram_clock_eco.rst, and tag v1.1.1 marks the release.

- 850 MHz: run r10 reproduces runs r07 (release 1.0) and r08 (release 1.1). Its ECO found no SRAM
  pin to buffer. SIGNOFF PASS with 28 checks passed, the record equal to runs/signoff.csv, `rebuilt`
  passing against the committed views without copying them, and all sixteen own checks passing
  with each bad input rejected. The figures, views and integration notes of release 1.0 stand.
- 1 GHz: run r11 gave 27 checks passed, and `rebuilt` failed because handoff/1ghz/ held r09's
  views; `make handoff-copy GRADE=simtile_1ghz` then kept r11's. Setup +29.0 ps at SS, hold
  +3.7 ps at FF, drop 1.24% on VDD and 1.44% on VSS. All sixteen own checks pass with every bad
  input rejected, `check-clock-tree` included: the ECO buffered two SRAM clock pins, and every pin
  now lies 41.8 to 6.9 ps ahead of the mean at SS. The grade's die, pins, M9 straps and bump sites
  equal release 1.0's, and its mean register insertion is 9.9 ps (SS) and 7.0 ps (FF) shorter than
  release 1.0's, inside the window that the link partners' hold allows (`make check-site`). The
  first run's failing classes and the fixes are in runs/r09_1ghz.rst, the SRAM clock fix in
  runs/r11_sram_clock_eco.rst, and the grade's integration figures in doc/integration.rst, section
  "The 1 GHz grade".
- `signoff run signoff/simtile.toml --release` and `signoff run signoff/simtile_1ghz.toml
  --release`, run side by side in the working tree at commit 666f4bf (the views and record of r11) on
  the databases of r10 and r11: SIGNOFF PASS for each grade with 30 checks passed (lock, record
  and rebuilt included).

Open:

- Both grades: hold at FF is +4.4 ps (850 MHz) and +3.7 ps (1 GHz) after the ECO's 6 ps margin,
  and the top's flat timing can read hold inside a block 4 to 6 ps worse. In sign-off's endpoint
  lists, the endpoints under 6 ps at FF are, at 1 GHz, one in `func` (`wd_in[6]` of the column
  partials' SRAM, +3.7 ps) and one in `shift`; at 850 MHz, four in `func` (two SRAM address
  inputs of the north-east quadrant and two scan inputs, +4.4 to +5.9 ps) and four in `shift`.
  The ECO repairs to its margin on the extraction of detailed routing, before its own routing,
  and no stage repairs hold on the final extraction.
- Both grades: sign-off's power and drop count the macros twice (their Liberty power and the
  specification's figures). doc/integration.rst gives the tile's power on each basis alone; the
  drop on either basis alone has not been computed, and lies below sign-off's figures, which carry
  the current of both parts.
- 1 GHz: the detailed route of r11 did not repeat r09's exactly (+28.9 against +29.3 ps of setup
  before the ECO), though the figures of every stage before it equal r09's. Runs r08 and r10 of the 850 MHz grade
  repeated r07 exactly.

### RTL freeze

The RTL is frozen at commit 747bf4c (rtl/ and models/ have not changed since), and the outline was
frozen with it: a core of 200.880 by 181.440 um in a die of 205.200 by 185.760 um (38,118 um2,
aspect 1.105:1), derived from the synthesis of run r05 at a starting utilization of 56%. The
floorplan takes it as a fixed setting. Synthesized by flow/synth.tcl in run r07, the RTL has 49,949
standard cells and 20,257 um2 of Liberty area with the 20 macros, a starting utilization of
56.42%. The derivation is in doc/specification.rst under area and utilization. No run has asked for
an RTL change: the proof against the RTL failed in r04 and r05 on synthesis, which recoded state
machines and dropped registers that only load a constant.

## Targets

Figures at sign-off (`make signoff`): the 850 MHz grade from run r07 (release 1.0, reproduced by
runs r08 and r10), the 1 GHz grade from run r11, unless a check is named. The limits are the same for both
grades except the period.

| Target | Limit | 850 MHz (r07, r08, r10) | 1 GHz (r11) | Source |
| --- | --- | --- | --- | --- |
| setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | WNS >= 0 | +43.9 ps, TNS 0 | +29.0 ps, TNS 0 | signoff slack |
| hold at SS, TT and FF, 8 ps uncertainty | >= 0 | +4.4 ps at FF (worst) | +3.7 ps at FF (worst) | signoff slack |
| port budgets and port-register skew | 5% of the period or 30 ps | budgets met | budgets met | signoff clocks, sdc |
| slew, capacitance | Liberty and SDC | no miss | no miss | signoff electrical |
| SLVT share | at most 35% of cells | 5.0% | 9.6% | make check-vt-share |
| cells | about 48,000 (ceiling 96,000) | 49,949 at synthesis; 55,280 placed | 49,949 at synthesis; 56,353 placed | flow/synth.tcl, placed cells without filler and taps |
| outline | die at most 38,118 um2, aspect at most 1.5:1 | 205.200 x 185.760 um, 1.105:1 | the same | signoff goals, make check-outline |
| site | die, pins, bump sites of release 1.0; mean insertion -40 to +10 ps of 332.4 (SS), 200.6 ps (FF) | equal; +0.0, +0.0 ps | equal; -9.9, -7.0 ps | make check-site |
| throughput | 8,192 cycles a slice at four units | 16,384 at two units (19.3 us) | 16,384 at two units (16.4 us) | signoff goals |
| bank read latency | equal for all 16 banks, at most 5 cycles | 4 cycles, worst stage +580.6 ps | 4 cycles, worst stage +433.7 ps | make bank-paths |
| running-maximum compare and select | one cycle | one cycle | one cycle (same RTL) | bench |
| static IR drop | at most 2% per rail | 1.35% VDD, 1.81% VSS | 1.24% VDD, 1.44% VSS | signoff ir |
| routing layers | signals on M1 to M7 | M2 to M7 | M2 to M7 | signoff routing |
| DRC, LVS | no class beyond a stock block's | pass | pass | signoff drc, lvs |
| equivalence | proved | pass | pass | signoff equiv, rtl |
| testbench, coverage | pass; 90% lines and branches | pass | pass (bench at 1.0 ns) | signoff bench, coverage |
| mutants | 85% over all modules, 70% in control | 26 of 30 (86.7%), 20 of 20 | pass | signoff mutants |
| scan shift through every chain | pass | 8 chains, 1,122 shifts | pass | make scan-shift |
| no unknown control output after reset (Icarus) | none | none | none | make xcheck |
| clock plan | insertion at most 400 ps, skew at most 100 ps, SRAM pins 60 ps ahead to 10 ps behind the mean | 363.0 ps, 71.3 ps; every SRAM pin inside | 367.0 ps, 82.3 ps; every SRAM pin inside (41.8 to 6.9 ps ahead at SS) | make check-clock-tree |
| hold buffers (figure only) | | 2,036 | 2,180 | final netlist |
| power at TT (figure only) | | 90.98 mW by sign-off (62.38 mW with the macros by Liberty, 42.57 mW by the specification's figures) | 106.69 mW by sign-off (72.93 mW, 50.21 mW) | signoff power, doc/integration.rst |

Sign-off items that fail stand in tb/pending with their figures; it is empty.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module per file, package `simtile_pkg` with `DOT_ROWS` and `DOT_COLS` |
| models/ | behavioural models of the three fakeram macros (a write replaces the word) |
| tb/ | reference model package, the self-checking testbench and the pending list (locked) |
| constraints/ | SDC by mode (func, shift) |
| flow/ | Yosys and OpenROAD scripts, one a stage, settings by stage in flow/settings/ |
| scripts/ | the project's own checks, the exp2 table generator, the bump sites and the LEF pin order |
| signoff/ | sign-off configuration and locked limits of each grade (simtile, simtile_1ghz) |
| doc/ | specification, interface, integration notes, design review |
| handoff/ | the LEF abstract, Liberty at SS and FF, and the SDC of each mode, generated by `make handoff`; the 1 GHz grade's in handoff/1ghz/ |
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
| `bash .ci/run` | the test command: sign-off function groups, the flow through global placement, the early sign-off run, the floorplan, outline and four-state checks |
| `make gds THREADS=8 [GRADE=simtile_1ghz]` | every stage into build/GRADE/ (build/simtile/ by default, the 850 MHz grade): synthesis, floorplan, power grid, scan-flop swap, placement, scan stitching, clock tree, global and detailed route, ECO, finish and GDS |
| `make handoff [GRADE=...]` | into build/GRADE/handoff/: the GDS, the final netlist with and without supplies, SPEF, the LEF abstract in port order, Liberty for SS and FF (one corner a session), and the SDC of each mode |
| `make handoff-copy` | copies the built LEF, Liberty and SDC into handoff/, which sign-off's `rebuilt` check holds equal to the views just built |
| `make hold-estimate-error` | the placement and global-route estimates of hold and setup slack against the extracted wires, by endpoint class |
| `make signoff THREADS=8 [GRADE=...]` | all of the above, then `signoff run signoff/GRADE.toml` in every mode and corner beside the own checks (summary in build/GRADE/own_checks.txt) |
| `make check-site GRADE=simtile_1ghz` | the grade's LEF abstract against handoff/simtile.lef (die, pins, supply shapes), its bump sites against release 1.0's, and its mean register insertion against release 1.0's; `check-site-bad` must fail |
| `make failing-classes FAILING_DB=... [CLOCK_TREE_BUILT=0]` | failing setup endpoints at SS of a stage database by path class and unit |
| `make xcheck`, `scan-shift`, `check-vt-share`, `check-outline`, `check-clock-tree`, `bank-paths` | one own check; each has a `-bad` twin that must fail on its bad input |
| `make power-sources` | prints the bump sites that signoff/simtile.toml lists |

A stage is redone when the hash of its inputs changes. build/ may be a link to a folder elsewhere.
