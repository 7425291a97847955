===============================
Chuxiong-SimTile design review
===============================

The tile as specified settles all the cases below. Each row is a fault that was shown by working a
concrete case through the tile's plan, with the change now in the specification and the testbench
run or flow run that covers it. Rows R1 to R9 came from the review of the first plan, and rows R10
to R13 from a second review of the plan after those fixes. Rows R14 to R18 came from the review
of release 1.0 for the 1 GHz grade of release 1.1, and row E1 from the review of the SRAM clock
gating of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - R1
     - The last pass of a ``row_last`` and ``col_last`` slice produces 18 words at 2 x 2 (two LOGIT
       records of 5, two ROW_LSE and two COLUMN_LSE records of 2). A 16-word FIFO cannot show 18
       free words, so the pass does not issue and the tile hangs at the end of each step, and at
       2 x 4 on each ``col_last`` slice.
     - high
     - The allocator reserves words, and the FIFO holds the largest pass plus three passes in
       flight, 32 words at 2 x 2 and 48 at 2 x 4.
     - backpressure (``res_ready`` toggling, then held low across the last pass of a ``row_last``
       and ``col_last`` slice), and the FIFO overflow assertion in every run
   * - R2
     - A temperature written for the next step while the last slice of a step computes reaches that
       slice's remaining row groups, so its LSE terms mix two temperatures. A memory initialization
       meets an LSE read or write-back on a single-port memory, and one of the two is lost.
     - high
     - A slice takes its temperature when its descriptor commits, and the value travels with each
       pass. MEMINIT waits at its header until both buffers are FREE and nothing is in flight.
     - gaps (a temperature written while slices compute, and a history initialization sent behind
       the operands of the next slice, which waits for idle)
   * - R3
     - Scale words for a pass were read during the pass before it. The first pass after reset, or
       the first after a descriptor that commits during the last pass of a slice, finds no scales
       read and uses stale ones, so four logits and their LSE terms are wrong.
     - high
     - Each pass reads its own R + C scale words in its first cycles, before block 0 is scaled, and
       a slice's first pass issues only after its descriptor has committed.
     - gaps and special (a descriptor taken at a drawn cycle from 40 cycles before to 4 cycles
       after the end of a slice, one sample in each run), reset (first slice after reset)
   * - R4
     - At 2 x 4 a pass needs six scale words but only four read cycles were reserved, so two columns
       use the previous pass's scales in each pass.
     - medium
     - R + C read cycles per pass, and SCALE writes wait on the same cycles.
     - workload at the built 1 x 2, with three scale words a pass. The six-word case of 2 x 4
       is run only when the bench is built at that size.
   * - R5
     - The tile is reset after word 10 of a 33-word VECTOR packet. The fabric is not reset and
       offers word 11, which the fresh decoder takes as a header, so it can commit a half-loaded
       buffer, overwrite the history or skip good packets. A record cut by the reset misframes the
       receiver.
     - high
     - ``ld_first`` and ``res_first`` mark headers, malformed framing is reported, and the receiver
       discards a record cut by a new ``res_first``. R11 adds the START rule.
     - reset (reset at drawn words of packets and of a record, and a START header in the first
       cycle after reset), errors (every error code)
   * - R6
     - With ``res_ready`` low and the FIFO filled up to the words reserved for a pass in flight, a
       malformed packet pushes an error record. A logit word of the pass is then dropped and the
       stream misframes.
     - high
     - One allocator serves passes and error records, and the decoder holds the load link until its
       record has a word.
     - backpressure (malformed packets with ``res_ready`` low and the FIFO at its reservation, more
       error records than the FIFO holds, and one word that raises two errors)
   * - R7
     - The macros alone put 12 mW in each bank row. Fed at one point per bump on a 50 um pitch, the
       drop scales to 2.2 to 2.4%, above the 2% limit, and no feed was defined.
     - medium
     - Bump sites on a 50 um pitch per rail, VDD and VSS staggered, each spread over a 16 um pad on
       M9 straps at least 1.6 um wide. The drop is checked on the first floorplan.
     - static IR analysis on the first placed database and at sign-off
   * - R8
     - The cell ceiling was taken as 1.5 x 48,000 = 72,000, which a 2 x 4 build of about 74,500
       cells would exceed.
     - none
     - No change. The locked ceiling is 96,000 cells, so synthesis may hold 144,000. The case read
       the planned size as the locked one.
     - the size check of each sign-off run
   * - R9
     - The macro areas were Liberty areas, about 2% below the LEF outlines.
     - low
     - The floorplan and the utilization use the LEF outlines (702, 361 and 1,404 um2, 14,065 um2 in
       all).
     - the utilization figure of the floorplan script, held by the floorplan check in CI
   * - R10
     - The host writes the temperature once after reset and streams slices 0 to 3. With one copy per
       buffer the write reaches buffer 0 only, so slices 1 and 3 run at the reset value, and each
       later change reaches alternate slices. The LSE terms are wrong and no error is reported.
     - high
     - TEMPERATURE is one persistent register. Each descriptor copies it into the context of the
       buffer that it commits, so all slices after a write use the new value.
     - gaps (one write, slices on both buffers, then one change), workload (one write, three
       slices across both buffers)
   * - R11
     - The tile alone is reset after 30 of a slice's 64 vectors. The fabric continues, and the
       decoder, framed again by ``ld_first``, accepts the remaining vectors, the scales and the
       descriptor. 256 passes then run on half-stale operands with the reset temperature and an
       undefined history, and send well-framed records.
     - high
     - After reset the decoder drops all packets, descriptors included, without effect or record
       until a START header, which the host sends ahead of its initialization.
     - reset (reset halfway through a slice load with the sender continuing, and no record of that
       slice), errors (traffic before START, descriptors included, dropped without a record)
   * - R12
     - A CONFIG waiting behind a computing buffer lands in that buffer's copy as soon as the
       sequencer moves on, while the slice's last pass is still in the dot-product pipeline. Its
       four logits take the next step's temperature and corrupt two row and two column sums.
     - high
     - The temperature travels in the pass tag from the slice context. A buffer returns to FREE only
       after its last pass has retired, and descriptors and operand writes wait for FREE. A CONFIG
       changes only the persistent register.
     - gaps (a temperature change sent right behind a descriptor taken in the last cycles of a
       slice)
   * - R13
     - A B vector with one NaN element makes the logits of its column NaN in all 32 rows. Their
       exponent field of 255 enters the history and stays the maximum for 16 slices, so the row
       scale is near 2^121 and finite logits near 1 are saved as zeros.
     - high
     - NaN and infinite values are left out of the row amax, and a row whose 32 values are all NaN
       or infinite keeps its history entry unchanged.
     - special (special values, one NaN slice followed by finite slices on the same rows)

   * - R14
     - With a second grade, the 850 MHz configuration's ``[[rebuilt]]`` patterns
       (``handoff/simtile_*.lib``, ``handoff/simtile_*.sdc``) would also match the grade's views if
       they were kept beside release 1.0's, and its rebuilt check would fail on four committed files
       against two built.
     - medium
     - Each grade keeps its views in a folder of its own (handoff/ for 850 MHz, handoff/1ghz/ for
       1 GHz), and signoff/simtile_1ghz.toml has its own ``[[rebuilt]]`` entries.
     - ``rebuilt`` in the release runs of both grades (runs r08 and r09, and again r10 and r11)
   * - R15
     - Taking the period by grade in the constraints and synthesis settings changes the input hash of
       every 850 MHz stage, so that grade is rebuilt, and a rebuild that differs would leave the
       release 1.0 record, views and integration figures without a database behind them.
     - medium
     - The 850 MHz grade was rebuilt from synthesis at the thread count of r07 and counts as unchanged
       only if its sign-off passes, its record equals runs/signoff.csv and ``rebuilt`` passes against
       the committed views without copying them.
     - run r08: SIGNOFF PASS, record unchanged, views byte-identical
   * - R16
     - The clock is part of the site. A chip balanced to release 1.0 sees a register mean of 332.4 ps
       at SS and 200.6 ps at FF. A grade whose insertion at FF is more than about 40 ps shorter or
       10 ps longer breaks hold at a link partner (43.5 ps of margin on ``res_data``, 11.4 ps on
       ``res_ready``), though every check of the tile alone passes.
     - high
     - The grade keeps release 1.0's tree construction, and ``make check-site`` holds its mean
       insertion within -40 to +10 ps of release 1.0's at SS and FF beside the pin comparison.
     - ``make check-site`` and its bad input (an FF mean 45 ps short), run r11: -9.9 ps at SS,
       -7.0 ps at FF (run r09: -9.6 and -6.8 ps)
   * - R17
     - At 1 GHz ``res_ready`` has 1000 - 530 - 35 = 435 ps inside the tile, and its path through the
       result FIFO's load term into the fill code and the enables of its clock gates, whose clocks
       run ahead of the register mean, used about 482 ps at 850 MHz (about -47 ps). Registering the
       port would change the handshake.
     - high
     - The handshake and the RTL stay. Placement and clock-tree repair, which time the ports against
       the built tree, swap and size that path (-66.0 ps once the tree is built in run t1, +19.1 ps
       after the tree's repair).
     - run r11: setup from ``res_ready`` +56.2 ps at SS on the routed database; sign-off slack and
       the backpressure run of the bench
   * - R18
     - VSS is fed at 12 bump sites against VDD's 16 and read 1.81% at 850 MHz. With about 18% more
       power at 1 GHz it would read about 2.1%, over the 2% limit, and no further VSS site fits on
       the 50 um pitch inside the die. Sign-off's power and drop also count the macros twice (their
       Liberty power and the specification's figures).
     - high
     - The bump sites and M9 stay. The 1 GHz grade's M8 straps stand twice as dense (6.25 um pitch).
       The integration notes give the macro power on each basis and the tile's power on each alone,
       and say that the drop counts both.
     - sign-off ir of run r11: 1.24% on VDD, 1.44% on VSS (run r09: 1.24%, 1.47%); ``make
       check-site`` (bump sites and M9 straps equal release 1.0's)
   * - R19
     - The clock-tree stage hangs each SRAM clock pin on the placement estimate, 30 ps ahead of the
       register mean at SS within 15 ps, and keeps the round with the fewest misses, so a pin can
       leave the stage beyond its tolerance, and the extracted wires move it further. In run r09 of
       the 1 GHz grade the clock pin of bank 2 of the north-east quadrant arrived 60.7 ps ahead at
       SS, outside the clock plan's window of 60 ps ahead to 10 ps behind, while sign-off's setup
       and hold of that bank passed.
     - medium
     - The ECO stage measures every SRAM clock pin on the extracted wires of detailed routing and
       puts BUFx12 buffers ahead of a pin more than 55 ps ahead, before the hold repair. A pin
       beyond the late edge is reported and left.
     - ``make check-clock-tree`` on run r11: every SRAM clock pin inside the window (-41.8 to
       -6.9 ps at SS, -23.5 to +0.6 ps at FF); run r10: no pin beyond 55 ps, the 850 MHz grade
       unchanged

Other cases were worked and held. No two reads of one cycle fall in one bank at 1 x 2, 2 x 2 or 2 x
4, and no bank is read and written within one slice. The four-cycle read path fits the period with
the SRAM's derated 240 ps access. The block sum is exact, and the 40-bit accumulator of the built
unit holds every sum of finite elements. The read-modify-write spacing of rows and columns holds
across passes, row groups and consecutive slices. The 2,181 load words of a slice hide within its
8,192 cycles at 2 x 2, and within 16,384 at the built 1 x 2. The bank rows and the middle band fit,
and the port budgets leave about 610 ps on inputs and 670 ps on outputs.

The testbench has six runs: workload, reset, backpressure, gaps, special and errors.

The plan for the SRAM clock gating of release 1.2, an ECO named ``eco1`` on the released routed
databases of both grades, was reviewed by working the kit's Liberty tables through the clock paths
of the SRAMs. One fault was shown, and the plan was changed as row E1 states.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - E1
     - A gate added between the SRAM's own ``BUFx12`` and the pin adds delay, because the buffer then
       drives only the gate's input and even ``ICGx8DC_ASAP7_75t_L`` takes 34.5 ps into the pin's
       25 fF at SS. Every SRAM clock pin moves about 22 ps later at SS and 12.5 ps at FF. The latest
       pins of release 1.1.1 (-8.6 ps at 850 MHz, -6.9 ps at SS and +0.6 ps at FF at 1 GHz, against
       the register mean) land at +13 to +15 ps, past the clock plan's late edge of +10 ps. The
       worst SRAM input hold at FF (+4.4 ps on bank 0 ``addr_in[7]`` of the north-east quadrant at
       850 MHz, +3.7 ps on ``wd_in[6]`` of the column partials at 1 GHz) turns to about -8 ps. The
       wrapper's ``ICGx1_ASAP7_75t_R`` would also drive a 385 ps slew into the pin, beyond the
       macro's 227 ps table.
     - high
     - The gate replaces the last buffer ahead of the pin: an ``ICGx8DC_ASAP7_75t_L`` on the
       buffer's input net, about 5 ps faster than the buffer into the pin, so the arrivals and the
       macros' hold stay as released. The ECO measures the window on its own extraction before its
       hold repair and buffers an early pin as the grade's ECO stage does. The 20 replaced buffers
       stand under ``except`` in the ``[frozen]`` table of each ECO level.
     - runs r13 to r16: ``make check-clock-tree`` after the gates (SRAM pins -50.1 to -8.7 ps at
       SS at 850 MHz in r13 and r15, -42.9 to -4.4 ps at 1 GHz in r14 and -43.6 to -5.0 ps in r16),
       sign-off hold at SS and FF (+6.4 ps at FF in r15, +6.1 ps in r16) and ``frozen`` (20 changes
       allowed, 0 others)

The review found sound the saving (about 3.3 of 20 macros enabled in a compute cycle, measured at
3.175 by ``make duty``), the function through reset, memory initialization and back-to-back
accesses, since a macro keeps ``rd_out`` on an edge with ``ce`` low, the timing of the gates'
enables, scan with ``scan_en`` opening every gate, the drop, and the free sites for 20 gates beside
the pins.

The plan for the derivative ``simtile_2x2`` of release 1.3, the tile at four dot-product units in
an outline of its own, was reviewed against the locked limits and the make flow of the released
levels. Two faults were shown, and the plan was changed as rows D1 and D2 state.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - D1
     - The plan raised the locked ``cells`` to 148,000, twice its own 2 x 2 estimate. The
       requirements' 48,000 cells were planned for four units, which is this derivative, and the
       size check already allows 1.5 times the locked figure (144,000 at 96,000). At 148,000 a
       synthesis could hold 222,000 cells, and a netlist of about 70,000 cells would be judged
       against a plan more than twice its size.
     - low
     - ``cells`` stays 96,000, as for the released levels. The derivative's first synthesis has
       67,657 standard cells (run r18), under the locked figure.
     - sign-off ``size`` of ``simtile_2x2`` (run r20)
   * - D2
     - The plan selected the derivative as a third speed grade, ``GRADE=simtile_2x2``, and also
       kept every released stage input unchanged. The kit settings stop on any grade but the two
       speed grades, the constraints and the synthesis settings look the period up by grade, and
       the core size is one fixed setting, so a third grade edits files that every stage of
       releases 1.0, 1.1.1 and 1.2 hashes. They would all be redone, and the 1 GHz grade does not
       rebuild byte for byte on every machine (run r16).
     - medium
     - The derivative is selected as the ``eco1`` levels are. ``GRADE=simtile_2x2`` names the
       configuration and the build folder, and the grade read by the constraints and the stages
       stays the 850 MHz grade. The shared stage scripts run through flow/2x2/level.tcl, which
       sources the derivative's own files in flow/2x2/after/ after the shared files they amend
       (the outline and the clock tree's SRAM gates). Those files are inputs
       of the derivative's stages only.
     - the prerequisites of every stage of the four released levels, printed by ``make -p``
       before and after the change and equal, and scripts/check_stage_hashes.sh at the release
       commit, which finds all 13 stage hashes of ``simtile`` and ``simtile_1ghz`` equal to those
       of their release build at commit 534e929 (record of runs r18 to r21)
