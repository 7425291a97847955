==============================
Chuxiong-SimTile specification
==============================

Chuxiong-SimTile (top module ``simtile``) is the similarity and log-sum-exp tile of a contrastive
training accelerator. Each of the chip's 64 tiles computes 32 by 32 slices of the image-text
similarity matrix from MXFP8 embeddings. For the 256 rows and 128 columns that it owns, it keeps the
base-2 log-sum-exp (LSE) terms of the loss. Each logit is also quantized to E4M3 with a row scale
taken from earlier steps and is sent east to the backward buffer. The tile is built flat in ASAP7 at
850 MHz.

A vector is 256 E4M3 elements in 32 words of 64 bits, with eight E8M0 block scales in one more word.
A slice holds the logits of 32 image vectors (A, the rows) against 32 text vectors (B, the columns).
The tile owns eight row blocks and four column blocks of 32, and a slice descriptor names one of
each. One slice is one step of the scale feedback. Packets, records and port behaviour are specified
in the Chuxiong-SimTile interface document, and this document refers to them by name.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Unit
     - Modules
     - Function
   * - Load path
     - ``simtile_load_skid``, ``simtile_load_decoder``
     - Pin registers, two-entry skid buffer, packet framing, configuration register, operand and
       scale writes, memory initialization, descriptor commit, error records
   * - Sequencer
     - ``simtile_sequencer``
     - Buffer states, slice contexts, pass walk, bank and scale read addresses, pass tags, FIFO
       requests
   * - Operand store
     - ``simtile_bank_quadrant`` (four), ``simtile_write_path``, ``simtile_scale_store``
     - Sixteen 256x64 banks in four quadrants, write broadcast, 128x64 scale store
   * - Crossbar
     - ``simtile_crossbar``
     - Centre buffer multiplexers and the operand registers at the array
   * - Dot-product array
     - ``simtile_dot_array``, ``simtile_dot_unit``
     - ``DOT_ROWS`` x ``DOT_COLS`` units, eight E4M3 products per unit and cycle
   * - LSE unit
     - ``simtile_lse_unit``, ``simtile_exp2``
     - Temperature, running maxima, row and column merges, row state (256x64) and column
       partials (128x64)
   * - Scale feedback
     - ``simtile_amax_history``, ``simtile_logit_quantizer``
     - Amax history (256x128), row scale, E4M3 logits
   * - Result path
     - ``simtile_result_packer``, ``simtile_word_allocator``, ``simtile_result_fifo``
     - Record stream, FIFO word reservation, FIFO driving the result link
   * - Shared
     - ``simtile_fp32_add``, ``simtile_fp32_mul``, ``simtile_clock_gate``,
       ``simtile_reset_sync``, SRAM wrappers
     - Pipelined FP32 operators, clock gate, reset synchronizer, macro wrappers

The SRAMs sit behind wrappers (``simtile_sram_256x64``, ``simtile_sram_128x64``,
``simtile_sram_256x128``). Read data is valid in the cycle after the edge that captures the address.
A write replaces the word and returns the old word on the read port, and a cycle without chip enable
leaves the read port unchanged. Contents are undefined after power-up and after reset.


Array size
==========

The array has ``DOT_ROWS`` (R) by ``DOT_COLS`` (C) dot-product units, set in package
``simtile_pkg``. R and C divide 4. A slice has NRG = 32 / R row groups and NCG = 32 / C column
groups, and one pass computes the R x C logits of one row group against one column group in 32
cycles. The tile is built at 1 x 2, with two units.

.. list-table::
   :header-rows: 1

   * - R x C
     - Units
     - NRG
     - NCG
     - Passes per slice
     - Cycles per slice
     - FIFO words
   * - 1 x 2 (built)
     - 2
     - 32
     - 16
     - 512
     - 16,384
     - 32
   * - 2 x 2
     - 4
     - 16
     - 16
     - 256
     - 8,192
     - 32
   * - 2 x 4
     - 8
     - 16
     - 8
     - 128
     - 4,096
     - 48

R x C logits complete in each 32-cycle pass, so throughput is in proportion to the number of units.
A slice takes 16,384 cycles at the built size, which is the 8,192 cycles of four units scaled to
two. The RTL also supports the accepted sizes 2 x 2 and 2 x 4, which are selected by the two
package parameters alone.

The size was fixed at the first synthesis as the accepted size whose cell count comes nearest to
48,000 cells. That synthesis, at 2 x 2, gave 72,363 cells. From it a dot-product unit takes about
6,400 to 8,000 cells and the LSE logic about 17,000 to 20,000, which puts 1 x 2 near 56,000 cells
and 2 x 4 near 104,000. The nearest size is therefore 1 x 2, and its synthesis gave 48,838 standard cells (run r02).
Both counts were made by flow/synth.tcl on the RTL of this revision, the first with the package
set to 2 x 2. The cell mix and the areas are given under area and utilization.


Dataflow
========

Data moves west to east. Load packets enter on the west edge, pass the pin registers and the skid
buffer, and are decoded. Operands and scales are written into the buffer that is not computing. The
sequencer reads the computing buffer, and the operands cross the crossbar to the dot-product array
in the centre. Logits continue east into the LSE unit and the logit quantizer, and records leave on
the east edge through the result FIFO.


Operand store
=============

Banks and buffers
-----------------

Sixteen single-port ``fakeram_256x64`` banks form two buffers of eight. Word k (0 to 31) of vector v
(0 to 31) of kind K (0 for A, 1 for B) in buffer b is stored at::

    bank    = 8 b + 4 K + (v mod 4)
    address = 32 (v div 4) + k

Buffer 0 is banks 0 to 7 and buffer 1 is banks 8 to 15. The first four banks of a buffer hold A and
the last four hold B. A pass reads R consecutive A vectors starting at a multiple of R and C
consecutive B vectors starting at a multiple of C. Because R and C divide 4, the reads of one cycle
fall in distinct banks of one quadrant per kind, all at the same address, and compute reads do not
contend. Only the R A banks and the C B banks that a pass reads get chip enable, and the other banks
of the computing buffer stay idle. The load writes only the buffer that is not computing, so within
a slice a bank is either read or written.

Scale store
-----------

The block scales sit in one ``fakeram7_128x64`` with one word per vector at address 64 b + 32 K + v.
Bits [8n+7:8n] of the word hold the E8M0 scale of block n (elements 32n to 32n+31). The store is
single port. In cycles 0 to R + C - 1 of each pass the sequencer reads it, in cycle i (i < R) for A
port i and in cycle R + j for B port j. A scale write from the load path waits while such a read is
made.

The scale word of port p reaches the array's next-scale register for that port before the pass's
first block is scaled. It moves to the port's current-scale register when block 0 of the pass
reaches the scaling stage, so the blocks of the previous pass still in the pipeline keep their own
scales. Counted in array cycles (cycle k holds word k of the pass in the operand registers), the
current scale of every port loads at the end of cycle 6 of a pass. The next-scale register of a port
therefore accepts its word from cycle 7 of the previous pass through cycle 5 of its own pass. The
first pass of a slice issues only after the slice's descriptor has committed, so its scales are
always those of the slice.

Crossbar
--------

The sixteen banks form four quadrants.

.. list-table::
   :header-rows: 1

   * - Quadrant
     - Banks
     - Buffer
     - Kind
     - Read registers
   * - NW
     - 0 to 3
     - 0
     - A
     - R
   * - NE
     - 4 to 7
     - 0
     - B
     - C
   * - SW
     - 8 to 11
     - 1
     - A
     - R
   * - SE
     - 12 to 15
     - 1
     - B
     - C

In each quadrant a 4:1 multiplexer per array port of the quadrant's kind selects bank
(v mod 4) and feeds a quadrant read register. At the centre a 2:1 multiplexer per array port selects
the computing buffer (NW or SW for an A port, NE or SE for a B port) and feeds the operand register
at the array. Only 2(R + C) buses of 64 bits reach the centre, R + C from each bank row, rather than
sixteen bank buses. That is six buses at 1 x 2 and eight at 2 x 2.

The write path is a 64-bit broadcast register followed by one write register in each quadrant, with
a write enable per bank. A quadrant's address register carries the sequencer's read address while
its buffer computes and the write path's address while its buffer loads.

Read latency
------------

The bank read path has four register stages after the sequencer, equal for all sixteen banks. The
requirement allows five, and the fifth cycle is kept in reserve for the floorplan. Cycle n below is
the cycle in which the named register holds word k of the pass, counted from the cycle in which the
sequencer's address register holds it (cycle 0).

.. list-table::
   :header-rows: 1

   * - Stage
     - Register or element
     - Place
   * - 0
     - sequencer address register
     - west of centre, beside the sequencer
   * - 1
     - quadrant address register, drives the SRAM pins
     - the quadrant's channel
   * - 2
     - SRAM read (address captured at the edge that starts cycle 2)
     - the bank
   * - 3
     - quadrant read register, after the 4:1 multiplexer
     - the quadrant's channel
   * - 4
     - operand register, after the centre 2:1 multiplexer
     - the array

.. list-table::
   :header-rows: 1

   * - Bank
     - Quadrant
     - Buffer and kind
     - v mod 4
     - Quadrant address
     - SRAM read
     - Quadrant read
     - Operand
   * - 0, 1, 2, 3
     - NW
     - 0, A
     - 0, 1, 2, 3
     - 1
     - 2
     - 3
     - 4
   * - 4, 5, 6, 7
     - NE
     - 0, B
     - 0, 1, 2, 3
     - 1
     - 2
     - 3
     - 4
   * - 8, 9, 10, 11
     - SW
     - 1, A
     - 0, 1, 2, 3
     - 1
     - 2
     - 3
     - 4
   * - 12, 13, 14, 15
     - SE
     - 1, B
     - 0, 1, 2, 3
     - 1
     - 2
     - 3
     - 4

The hand-off table of read paths has one row for each of the sixteen banks with the same stages, and
gives the routed length and worst slack of each stage from the routed database.


Sequencer
=========

Buffers and slices
------------------

Each buffer is FREE, COMMITTED or COMPUTING, and each has a slice context of row block, column
block, the four flags ``row_first``, ``row_last``, ``col_first`` and ``col_last``, the slice tag and
the temperature.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - From
     - To
     - Event
   * - FREE
     - COMMITTED
     - a descriptor commits the loading buffer and fills its context
   * - COMMITTED
     - COMPUTING
     - the sequencer starts the slice (the oldest committed buffer first)
   * - COMPUTING
     - FREE
     - the last pass of the slice retires from the LSE unit

The loading buffer is buffer 0 after reset and changes at each descriptor. The sequencer starts a
committed slice when no slice is computing, or, when the next buffer is already committed, with no
gap after the last pass of the current slice has issued. A buffer returns to FREE only after its
last pass has retired, so no operand write, scale write or descriptor can reach a buffer or context
that a pass in flight still uses.

Pass order
----------

Passes run with the row group outer and the column group inner, so pass (rg, cg) has index
p = rg x NCG + cg. In cycle k (0 to 31) of pass (rg, cg) the sequencer's address register holds
word k of A vectors rg x R + i (i = 0 to R - 1) and of B vectors cg x C + j (j = 0 to C - 1).

Each pass carries a tag down the pipeline to the LSE unit.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - buffer
     - 1
     - buffer that the pass reads
   * - rg, cg
     - 5, 5
     - row group and column group
   * - row_block, col_block
     - 3, 2
     - from the slice context
   * - row_first, row_last, col_first, col_last
     - 1 each
     - from the slice context
   * - slice_tag
     - 8
     - from the slice context
   * - temperature
     - 32
     - FP32, from the slice context
   * - last_pass
     - 1
     - the pass is the last of its slice

Issue rule
----------

A pass issues only when the result FIFO's word allocator grants all the words that the pass will
produce::

    W(pass) = [cg = NCG-1] x (5R + [row_last] x 2R) + [rg = NRG-1] x [col_last] x 2C

The first term counts the logit records (five words per row) and the row LSE records (two words per
row), and the second the column LSE records (two words per column). Most passes produce no words and
issue at once. When the grant is refused the sequencer waits between passes and does not issue part
of a pass. The dot-product array and the LSE unit do not stall, because each word of an issued pass
has a FIFO word reserved for it.

.. list-table::
   :header-rows: 1

   * - cg = NCG - 1
     - ``row_last``
     - rg = NRG - 1 and ``col_last``
     - W at 1 x 2
     - W at 2 x 2
   * - no
     - either
     - no
     - 0
     - 0
   * - no
     - either
     - yes
     - 4
     - 4
   * - yes
     - no
     - no
     - 5
     - 10
   * - yes
     - yes
     - no
     - 7
     - 14
   * - yes
     - no
     - yes
     - 9
     - 14
   * - yes
     - yes
     - yes
     - 11
     - 18

A pass retires when all its record words have been pushed into the FIFO and the row state, column
partial and history write-backs that it causes are done. The sequencer keeps at most four passes
between issue and retirement (``PASSES_IN_FLIGHT``), and a pass held by that limit does not ask the
allocator for words. The records of an issued pass never wait, so the time from issue to
retirement is bounded. It is not fixed, because it varies with the number of record words of the
pass and its neighbours. Passes issue with no gap as long as each retires within 126 cycles of its
issue, and the figures under pass latency keep every size within that bound. The FIFO depth and the
LSE unit's storage for pass tags are sized on four passes in flight.

The limit never holds a pass at the built size, so its term in the issue rule is always true. It
could hold one only if a pass took longer than those 126 cycles to retire. At 1 x 2 a pass retires
within three pass slots (96 cycles) of its issue, and no more than three passes are ever in flight.
The limit stays because the FIFO depth and the pass tag storage rest on it. With it the bound of
four is a property of the sequencer, and not of retirement times, which are measured and vary with
the record words of a pass.

A descriptor that commits in the last cycle before the next pass slot costs one idle cycle before
the slice's first pass, because the sequencer settles its next pass one cycle ahead of the request.


Number formats
==============

Elements are E4M3 as the MXFP8-E4M3 Floating-Point Format document defines them in section 1. The
byte is S.EEEE.MMM with a sign bit, a four-bit exponent with bias 7 and a three-bit mantissa.
Exponents 1 to 14 are normal, and exponent 0 holds zero (M = 0) and the subnormals. Exponent 15 is
never finite. With M = 0 it encodes an infinity of sign S, and with M other than 0 it is a NaN. The
largest finite magnitude is therefore 240 (S.1110.111). The tile follows this encoding, not the
variant without infinities whose largest value is 448, so a producer must quantize elements to at
most 240.

For a finite element the significand is sig = 8 x [E != 0] + M (0 to 15) and the effective exponent
is Eeff = max(E, 1), so that::

    value = (-1)^S x sig x 2^(Eeff - 10)

Scales are 8-bit E8M0 block exponents shared by 32 elements, as the Microscaling (MX) Formats
document describes in section 1. A code X stands for 2^(X - 127), the biased form sb = expX + 127 of
the MXFP8-E4M3 Floating-Point Format document, section 2, whose clamp yields codes 0 to 254 only.
The tile treats code 255 (0xFF) as NaN. Block n of a vector holds elements 32n to 32n+31, which are
payload words 4n to 4n+3.

FP32 values are IEEE 754 binary32.


Dot-product arithmetic
======================

Each unit takes one word (eight elements) of its A port and one of its B port per cycle. One logit
is formed from eight blocks as follows.

1. Each product of two finite elements is exact. In units of 2^-18 it is the non-negative integer
   sigA x sigB x 2^(EeffA + EeffB - 2), which is below 2^34, with the sign SA xor SB.
2. The 32 signed products of block n are summed exactly into S_n, a 40-bit two's-complement
   accumulator in units of 2^-18. A finite element is at most 240 in magnitude (E at most 14), so
   each product is below 2^34 and S_n stays below 2^39 in magnitude. Forty bits therefore hold
   every block sum exactly, and a wider accumulator gives the same bits.
3. The block value S_n x 2^-18 is rounded once to FP32, round to nearest even. S_n = 0 gives +0.
   No block value is below 2^-18 in magnitude, so this step cannot underflow.
4. The scales are applied by adding (XA_n - 127) + (XB_n - 127) to the exponent of the rounded
   value. This is exact while the biased exponent stays within 1 to 254.
5. The logit is accumulated in a fixed order, acc = +0, then acc = fp32_add(acc, block n) for
   n = 0 to 7. The logit is the final acc.

The order of step 5 is part of the definition, so a reference model that follows it agrees with the
RTL on every bit. The special cases of these steps are listed under special values.

Dot-product pipeline
--------------------

Each unit runs a fixed schedule without a valid bit and never stalls. Array cycle k is the cycle in
which the operand registers hold word k of the pass. The last word of block b (0 to 7) is word
4b + 3, and the block then moves through the stages below.

.. list-table::
   :header-rows: 1

   * - Array cycle
     - Stage
   * - k
     - eight products of word k, with their special-value flags
   * - k + 1
     - carry-save tree, adding the products to the running block sum
   * - 4b + 5
     - carry-propagate add of the block sum
   * - 4b + 6
     - magnitude and leading-zero count
   * - 4b + 7
     - normalization and the scale exponent add
   * - 4b + 8, 4b + 9
     - rounding to FP32, in two halves
   * - 4b + 10 to 4b + 13
     - FP32 add of the block value to the logit accumulator
   * - 4b + 14
     - the sum returns to the adder together with block b + 1

The FP32 add takes exactly the four cycles between blocks, so the accumulation loop closes without
a stall and ``FP32_ADD_LATENCY`` cannot exceed 4. Block 7 leaves the adder in cycle 42, in which
``logit_valid`` is high. The operand registers hold word 31 in cycle 31, so ``DOT_LATENCY`` is 11
cycles.

A block sum of zero gives +0. A block whose scaled exponent falls below 1 is flushed to a zero that
keeps the block's sign. A NaN block gives 0x7FC00000, and NaN takes priority over zero, overflow
and flush.

The rounding stage has a case of its own for a scaled exponent of exactly 0 before rounding
(``scaled_lowest``). It gives the smallest normal of the block's sign when the rounding carries
into the exponent, and a zero of the block's sign otherwise. The case changes no logit. With a
carry the general case gives the same bits, and without one it would give a value with exponent
field 0, which the accumulating ``fp32_add`` reads as a zero of its sign. The case stays so that
every block value is a zero, a normal number, an infinity or a NaN, and the flush rule above holds
at the adder's input and not only in the logit.


FP32 operations
===============

``fp32_add`` and ``fp32_mul`` serve the dot-product array and the LSE unit. Both are pipelined
with a latency of 4 cycles (``FP32_ADD_LATENCY`` and ``FP32_MUL_LATENCY``), and the LSE unit
requires the two latencies to be equal.

- The exact result is rounded to a 24-bit significand, round to nearest even, at unbounded exponent.
- A rounded result with biased exponent above 254 becomes an infinity of its sign.
- A rounded result with biased exponent below 1 becomes a zero of the exact result's sign (flush to
  zero). No operation produces a subnormal.
- The exact sum of two nonzero operands that cancel is +0. (-0) + (-0) is -0, and (+0) + (-0) is +0.
- Subtraction a - b is ``fp32_add`` with the sign bit of b inverted.

The NaN and subnormal input rules are listed under special values.


LSE unit
========

Temperature
-----------

The temperature register holds log2(e) / tau as FP32. Each logit is multiplied by the temperature
of its slice, which travels in the pass tag, y = fp32_mul(logit, temperature). The tile works in
base 2 from here on, and every later step works on y, the running maxima, the saved E4M3 logits and
the row amax included. For a row or column with final state (m, s), the natural-log LSE of
logit / tau is (m + log2 s) x ln 2.

Running maximum
---------------

The logits of a pass reach the LSE unit serialized by row, so the C logits of one row arrive in
consecutive cycles (index i x C + j for row i and column j). Each row and each column of the pass
has a maximum register, updated by a compare and select in one cycle, so one row's logits update it
back to back. For state m and logit y the new value is the larger of the two by IEEE numeric order.
On equality, including -0 against +0, the register keeps its value.

Merges
------

A row or column merges once per pass. The logits y_0 to y_(n-1) of the pass arrive in order, which
is the C logits of columns j = 0 to C - 1 for a row and the R logits of rows i = 0 to R - 1 for a
column. From state (m, s)::

    m'  = running maximum of m, y_0, ..., y_(n-1)
    s0  = fp32_mul(s, exp2(m - m'))
    s_t+1 = fp32_add(s_t, exp2(y_t - m'))     for t = 0 .. n-1
    s'  = s_n

If m' is -infinity, s' = s. The initial state is m = -infinity (0xFF800000) and s = +0. Since
exp2(-infinity) is +0, the first merge from the initial state gives s0 = +0. The sum of a row merges
once in 32 cycles, so its pipeline may be deep. Only the running maximum is a one-cycle
recurrence.

In the adder that forms s_t+1 the second operand is an exp2 result, which is +0, a NaN or a
positive value of at most 1. The adder's test for an infinite first operand therefore decides no
result there, because an infinite s_t plus such an operand rounds to the same infinity without it.
The test stays because ``fp32_add`` is one module for the dot-product array and the LSE unit, and
the logit accumulation and the subtraction of the maxima need it, since both their operands can be
infinite.

Exact exp2
----------

``exp2(d)`` takes an FP32 value d that is at most 0, which holds because d is always a value less
the running maximum that includes it. For a finite d above -128::

    F = floor(d x 2^23)         exact integer
    i = F >> 23                 floor(d), -128 to 0
    f = F mod 2^23
    j = f >> 17                 0 to 63
    r = f mod 2^17
    M = T[j] + floor((T[j+1] - T[j]) x r / 2^17)
    E = i + 127

The result is +0 when E is below 1, and otherwise the FP32 word {0, E[7:0], M[22:0]}. M always lies
in [2^23, 2^24). The table is T[j] = round(2^(j/64) x 2^23) for j = 0 to 64, with T[0] = 2^23 and
T[64] = 2^24. No entry is a tie. Its values in hexadecimal are below (T[64] = 0x1000000). The
table in the RTL is generated with integer arithmetic only (scripts/exp2_table.py), so no
floating-point library rounding enters it.

.. list-table::
   :header-rows: 1

   * - j
     - +0
     - +1
     - +2
     - +3
     - +4
     - +5
     - +6
     - +7
   * - 0
     - 800000
     - 8164D2
     - 82CD87
     - 843A29
     - 85AAC3
     - 871F62
     - 88980F
     - 8A14D5
   * - 8
     - 8B95C2
     - 8D1ADF
     - 8EA43A
     - 9031DC
     - 91C3D3
     - 935A2B
     - 94F4F0
     - 96942D
   * - 16
     - 9837F0
     - 99E046
     - 9B8D3A
     - 9D3EDA
     - 9EF532
     - A0B051
     - A27043
     - A43516
   * - 24
     - A5FED7
     - A7CD94
     - A9A15B
     - AB7A3A
     - AD583F
     - AF3B79
     - B123F6
     - B311C4
   * - 32
     - B504F3
     - B6FD92
     - B8FBAF
     - BAFF5B
     - BD08A4
     - BF179A
     - C12C4D
     - C346CD
   * - 40
     - C5672A
     - C78D75
     - C9B9BE
     - CBEC15
     - CE248C
     - D06334
     - D2A81E
     - D4F35B
   * - 48
     - D744FD
     - D99D16
     - DBFBB8
     - DE60F5
     - E0CCDF
     - E33F89
     - E5B907
     - E8396A
   * - 56
     - EAC0C7
     - ED4F30
     - EFE4BA
     - F28177
     - F5257D
     - F7D0DF
     - FA83B3
     - FD3E0C

Row state
---------

The maximum and sum of each of the 256 rows sit in a ``fakeram_256x64`` as {FP32 m [63:32], FP32 s
[31:0]} at address row block x 32 + rg x R + i. At the start of a row group the group's R rows are
initialized when the slice has ``row_first``, or read from the memory otherwise. The read is made
when the tag of the group's first pass reaches the LSE unit at issue, well ahead of the logits, into
one of two register sets chosen by the parity of rg. The history entries of the group are read at
the same time into the matching set. The rows are held in their set for the group's NCG passes,
merged once per pass, and written back at the group's end in all cases, while the next group loads
into the other set. In a ``row_last`` slice the last pass of the group (cg = NCG - 1) also sends a
ROW_LSE record for each of its rows.

A row is used again at the earliest one slice later, so its write-back and its next read do not
meet.

Column partials
---------------

The state of the 128 columns sits in a ``fakeram7_128x64`` in the same format at address column
block x 32 + cg x C + j. For each pass the C columns are initialized when the slice has
``col_first`` and rg = 0, or read from the memory otherwise, then merged and written back. In a
``col_last`` slice the passes of the last row group (rg = NRG - 1) also send a COLUMN_LSE record for
each of their columns.

The column partials of a pass are read when the pass's logits arrive, one column a cycle. The next
access to a column comes NCG passes later, at least 256 cycles, which is more than the 126-cycle
bound on a pass from issue to retirement, so a read always sees the previous write-back.

Memory ports
------------

The row state, column partials and history are single port, and each serves a MEMINIT write first.
The row state and column partials then serve loads ahead of write-backs. The history serves the
write of a shifted entry ahead of group loads, and group loads ahead of the read that starts a
shift. A pass retires only after its records have left and all its memory writes are done, and a
MEMINIT waits until both buffers are FREE, so a MEMINIT write never meets an access of the LSE
unit.


Scale feedback
==============

Amax history
------------

The ``fakeram_256x128`` keeps sixteen 8-bit exponents for each row at address row block x 32 + row,
entry e (0 the newest) in bits [8e+7:8e]. At the start of a row group the R rows' entries are read
and H is the largest of the sixteen. The row's scale code for this slice is::

    X = H - 7     when H >= 7
    X = 0         otherwise

The value 7 is the exponent of the largest E4M3 magnitude, so the largest earlier maximum lands in
[128, 256) after scaling. This follows the exponent of the maximum, not the ceiling rule of the
MXFP8-E4M3 Floating-Point Format document, section 2. A magnitude between 240 and 256 of that
octave, or a logit that has grown past the earlier maxima, saturates.

The row's own amax for the slice is the largest biased exponent field among its 32 values y. At the
group's end it is shifted in as the new entry 0, and the oldest entry is dropped (new = {old[119:0],
amax}). The reads for a row group are complete before its first logit reaches the quantizer. The
single port is not asked for twice in one cycle, and its traffic does not stall the array.

Logit quantizer
---------------

Each value y of the row is converted as it is produced::

    q = E4M3(y x 2^(127 - X))

The scaling is exact and the conversion rounds to nearest even on the E4M3 grid. The LOGIT record
carries the 32 values q of one row with X in its header, so each record is one MX block of 32 E4M3
elements with its E8M0 scale, and y is close to q x 2^(X - 127).

The host must initialize the history before the first slice of a row. The initial entries set the
scale of that first slice only. An all-zero history gives X = 0, which saturates all logits of
magnitude above about 2^-119, so the entries should hold the expected maximum exponent of the
logits.


Result path
===========

The LSE unit sends record words in pass order, and a pass sends its records in this order:

1. for cg = NCG - 1, the LOGIT record of each row i = 0 to R - 1,
2. then, in a ``row_last`` slice, the ROW_LSE record of each row i = 0 to R - 1,
3. then, for rg = NRG - 1 in a ``col_last`` slice, the COLUMN_LSE record of each column
   j = 0 to C - 1.

The words of one record are contiguous. The packer places the decoder's one-word error records only
at a record boundary, in a cycle in which the LSE unit sends no word, and in the order in which the
decoder raised them.

The FIFO holds 65-bit words (data and first marker), 32 of them at R x C up to 4 and 48 at 2 x 4.
Its output registers drive ``res_valid``, ``res_first`` and ``res_data``. One allocator serves the
sequencer and the decoder and keeps credits = depth - occupancy - reserved. A pass takes W(pass)
credits when it issues, and an error record takes one. The decoder is granted only in a cycle in
which the sequencer asks for no credits. A pass that waits for credits keeps asking, so a stream of
error records cannot hold it off, while a pass held by the limit of four in flight does not ask. The
decoder holds the load link until its record has a word.

The credits count the word in the output registers, so at most ``FIFO_DEPTH`` - 1 entries are ever
occupied and one entry is spare. An entry is therefore never written in the cycle in which the
output registers load it, and the clock phase of an entry's write cannot be seen at the port. The
spare entry stays because the entries and the credits are both set by ``FIFO_DEPTH``, which the
FIFO depth figures derive, and a separate entry count would let the two drift apart.


Load path
=========

``ld_valid``, ``ld_first`` and ``ld_data`` are registered at the pins and enter a two-entry skid
buffer. ``ld_ready`` comes from a register, so the skid buffer absorbs the words that move after the
decoder stops taking them. The decoder registers each word together with its field checks and acts
on it in the next cycle, so it adds one cycle of latency and takes one word a cycle. It frames
packets by ``ld_first``, writes operands and scales into the loading buffer, holds the configuration
register, initializes the state memories and commits descriptors. The temperature is one persistent
register, and each descriptor copies it into the slice context of the buffer that it commits. A
write for a later slice therefore does not reach a slice that is committed or computing.

The decoder ignores all packets until a START packet after reset, so traffic left in the fabric
from before a reset cannot start a slice. Memory initialization waits at its header until compute
is idle, because the row state, column partials and history are single port and in use during a
slice. A MEMINIT header whose fields break their rule is reported at once and does not wait.


Special values
==============

The cases below complete the rules above. An operation that produces a NaN gives the canonical
0x7FC00000.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Where
     - Case
     - Result
   * - element
     - E = 15 and M != 0
     - NaN element
   * - element
     - E = 15 and M = 0
     - infinity of sign S
   * - product
     - a NaN element, or an infinity times a zero
     - NaN product
   * - product
     - an infinity times a nonzero finite element or an infinity
     - infinity of sign SA xor SB
   * - block
     - any NaN product, both a +infinity and a -infinity product, or a scale code of 0xFF on
       either side
     - NaN
   * - block
     - otherwise, some infinite product
     - that infinity, whatever the scales
   * - block
     - scaled biased exponent above 254
     - infinity of the block's sign
   * - block
     - scaled biased exponent below 1
     - zero of the block's sign
   * - fp32_add, fp32_mul
     - a NaN operand, infinity minus infinity, zero times infinity
     - 0x7FC00000
   * - fp32_add, fp32_mul
     - rounded biased exponent above 254, or below 1
     - infinity, or zero of the exact result's sign
   * - all operations
     - a subnormal operand (only possible in a value written by the host)
     - treated as a zero of its sign
   * - running maximum
     - NaN state or NaN logit
     - 0x7FC00000, which stays until the row or column is initialized again
   * - merge
     - m' is NaN
     - s' is NaN
   * - merge
     - a +infinity logit
     - m' = +infinity and s' = NaN, because its term is exp2(infinity - infinity). The record
       reads (+infinity, NaN).
   * - merge
     - m' is -infinity (m and all logits are -infinity)
     - s' = s
   * - merge
     - a -infinity logit with m' finite
     - its term is +0
   * - exp2
     - d is NaN
     - 0x7FC00000
   * - exp2
     - d is -infinity, d <= -128, or E = i + 127 below 1
     - +0
   * - amax
     - y with biased exponent field 255 (NaN or infinity)
     - left out of the row's amax
   * - amax
     - all 32 values y of the row are NaN or infinite
     - the history entry is not shifted and keeps its sixteen exponents
   * - amax
     - y = 0
     - field 0 takes part like any other
   * - quantizer
     - scaled magnitude that rounds above 240, or an infinity
     - S.1110.111 (plus or minus 240), the sign of y
   * - quantizer
     - NaN
     - 0x7F, since a NaN that reaches it is always the canonical positive NaN
   * - quantizer
     - scaled magnitude below 2^-6
     - rounded to a multiple of 2^-9 (the subnormals), nearest even
   * - quantizer
     - scaled magnitude of 2^-10 or less, or a zero
     - zero of the sign of y

Because a single NaN or infinite logit is left out of the amax, it cannot raise the row scale of the
following sixteen slices. Logits that are NaN or infinite still reach the LSE state and the LOGIT
record.


Clocks, reset and test
======================

Clock
-----

There is one clock, ``clk``, at 850 MHz (1.176 ns) in the functional mode ``func`` (``scan_en`` = 0)
and at 100 MHz (10 ns) in the scan shift mode ``shift`` (``scan_en`` = 1). One tree from the west
``clk`` pin serves about 8,300 flip-flops, the clock gates and the 20 macros at 1 x 2.

A BUFx12 stands beside the ``clk`` pin and drives the trunk, so the input's driving cell sees one
short wire. The tree builder then builds one BUFx12 tree in LVT, with clock wires estimated on M5.
The SRAM clock pins are kept off the tree while it is built, because the builder would give the
macros a tree of their own clocked well ahead of the registers. Afterwards each SRAM clock pin is
driven by a buffer of its own, hung on the ungated tree where its clock is predicted to arrive 30 ps
ahead of the register mean at SS and 20 ps ahead at FF. The fakeram views ask for 50 ps of hold at
every input and every corner, and the earlier clock meets much of it without delay cells on the
address and data inputs. Setup into the SRAMs has over 250 ps of slack, so the advance costs nothing
there, and it helps the read paths that start at the macros. An SRAM more than 15 um from its feed
gets a second buffer at its pin, so that the stub's resistance does not delay it as much at FF as at
SS. The prediction adds the stub's wire delay per um, which is fitted by least squares to the
estimated arrivals of the round before. Where an arrival lies more than 15 ps from its aim, every
SRAM is hung again with the new fit, for up to three rounds, and the round with the fewest misses
stands. The aim lies inside the plan's window by about the difference between the estimate and the
routed clock seen in run r05 (up to 14 ps).

The tree builder gives the gated branches between 7 and 11 levels, so the registers behind some
clock gates arrive well ahead of the rest (up to 64 ps at SS in run r06). Once the tree is built,
a gate whose registers arrive more than 20 ps ahead of the register mean at both corners gets as
many BUFx12 ahead of its clock pin as its deficit at SS takes, in up to three rounds. In run r07
five gates took ten buffers, and the register spread fell from 109 to 72 ps at SS on the estimate.

The registers on port paths are balanced on the register mean after the tree is built. In up to
four rounds, a leaf whose port registers arrive early gets a buffer between it and them, and a leaf
whose port registers arrive late is moved once to an earlier net within 60 um, where there is one.
The sign-off limit is 5% of the period or 30 ps, whichever is larger.

The tree builder can hang a register straight on an upper tree net, far from that net's driver,
and the routed clock can leave an SRAM pin behind the window below. A clock step after detailed
routing measures every clock pin on the extracted wires. A register pin with more than 50 ps of
slew at SS (sign-off allows 60 ps at TT), or more than 50 ps from the register mean, moves to the
leaf net of its own branch (behind the same clock gate, or behind none) whose nearest register,
plus 0.9 ps/um at SS and 0.6 ps/um at FF of wire to it, predicts the arrival nearest the mean.
A late SRAM pin's feed is hung in the same way on the tree net within 40 um that predicts an
arrival nearest 30 ps (SS) and 20 ps (FF) ahead of the mean, inside the window. The touched nets
are routed and extracted again, and the ECO stage repairs timing and hold on that extraction.

The clock plan holds the register tree to the targets below at SS after routing, checked by
scripts/check_clock_tree.tcl. They keep hold repair, which grows with skew, and the port budgets,
which count from the mean arrival, within reach.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
   * - insertion delay at any register clock pin
     - at most 400 ps
   * - register skew (latest less earliest)
     - at most 100 ps
   * - SRAM clock pin against the register mean
     - 60 ps ahead to 10 ps behind, at SS and FF

Reset
-----

``rst_n`` is active low and asynchronous at the pin. ``simtile_reset_sync`` samples it through two
flip-flops without a clear, and its output ``rst_sync_n`` is the synchronous reset of all other
registers. Synchronous reset is used because no ASAP7 scan flip-flop has an asynchronous clear.
Reset clears the registers that control a transfer, both buffer states, the decoder's started state,
the FIFO and the allocator, and sets the temperature to its reset value. Memories keep undefined
contents.

``ld_ready`` and ``res_valid`` are each the AND of their register and ``rst_sync_n``. They fall in
the cycle in which the synchronized reset asserts, one edge before the registers behind the ports
clear, so no word moves at the edge that resets the logic behind a port. They stay low in the first
cycle after the synchronized reset is released. A word can therefore still move at the first two
edges at which ``rst_n`` is sampled low, and at none from then through the third edge at which it is
sampled high again. The edge-by-edge behaviour is tabled in the interface document. The tile is a
single clock domain, so a reset of the tile resets all of it, and the link partners are not reset
with it.

Scan
----

Eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]`` are shifted at 100 MHz. Flip-flops are
replaced by ``SDFH`` scan cells by a database script because the flow's scan replacement fails on
this kit. The two reset synchronizer flip-flops stay off the chains. In the RTL ``scan_in`` is
unused and ``scan_out`` is tied low, and the chains are added after placement.

The chains are first stitched by placement, in eight bands of equal length from south to north.
Once the clock tree is built they are stitched again by clock leaf, because a shift path is a
direct ``QN`` to ``SI`` link with no logic, and every picosecond of skew between its two flops must
otherwise be paid for with hold buffers. The flops are grouped by the net at their clock pin, and
the leaves are sorted into the same eight bands, each ordered west to east. A link between two
leaves is chosen to cost least hold: the rise in latency from one leaf to the next at each corner,
plus 5% (the constraints' clock derate) of the tree that the two leaves do not share, plus 0.2 ps
for each um of wire. Inside a leaf the flops are taken by nearest neighbour. The chain lengths stay
within one flop of each other. In a trial on the placement of run r05 this cut the hold buffers of
the clock-tree stage from 8,662 to 3,267, and those on nets that feed only ``SI`` pins from 5,396 to
441, for about 9 mm more scan wire.

``SDFHx1`` has only a ``QN`` output, so every stage inverts, and the chain report of the clock-tree
stage gives each flop's position and polarity. scripts/run_scan_shift.sh shifts a pseudo-random
sequence through all eight chains of the final netlist and compares every ``scan_out`` and four
flops in each chain's middle.

Clock gating
------------

The clock gates are ``ICGx1_ASAP7_75t_R`` behind ``simtile_clock_gate``, with the test enable driven
by ``scan_en`` so that all gates are open in shift. Gates serve each dot-product unit, the scale
registers, each quadrant's registers, the LSE stages and the FIFO. There are 82 gates at 1 x 2 and
89 at 2 x 2, of which 35 are in the FIFO and 12 in the quadrants at either size. Each gate is
the load enable of its registers, which hold their value while it is disabled. In ``func`` gating
changes no result. The function is not defined while ``scan_en`` is high.

From release 1.2 each SRAM clock pin is gated as well, by an ``ICGx8DC_ASAP7_75t_L`` enabled by
the macro's ``ce`` (see SRAM clock gating and ECO levels).

SRAM clock gating
-----------------

Up to release 1.1.1 the clock pin of every SRAM is driven in every cycle. The ECO ``eco1`` of
release 1.2 gates each macro's clock with the macro's own ``ce``. In the layout the gate is an
``ICGx8DC_ASAP7_75t_L`` that replaces the last buffer ahead of the pin. A macro ignores an edge with
``ce`` low, so no result changes, and each macro's clock energy falls to the share of cycles in
which its ``ce`` is high.

``make duty`` measures that share on the RTL. It builds the testbench in Verilator with a counter
bound into each SRAM wrapper, and runs the workload (``+test=workload +seed=1 +period_ns=1.176``),
the run whose activity on the final netlist gives sign-off's power. A counter adds one at each
rising edge of ``clk`` at which the wrapper's ``ce`` is high, and ``we`` tells reads from writes.
The figures below count all 51,970 cycles of the run, the cycle count that sign-off reports for the
bench. The synchronized reset holds the first 11 cycles, and counting only after it changes no duty
by more than 0.0001. The bench paces its traffic in cycles, and the same run at 1.000 ns
(``PERIOD_NS=1.000``) gave the same counts, so the duty holds for both grades.
build/duty/duty.txt lists every macro.

.. list-table:: Enable duty on the workload run of the RTL (``make duty``)
   :header-rows: 1

   * - Class
     - Macros
     - Cycles with ``ce`` high
     - Duty of each macro
     - Macros enabled per cycle
   * - operand banks, reads of the computing buffer
     - 16
     - 147,456
     - 0.177 (mean)
     - 2.837
   * - operand banks, writes of the loading buffer
     - 16
     - 6,144
     - 0.0074 (mean)
     - 0.118
   * - scale store
     - 1
     - 4,800
     - 0.092
     - 0.092
   * - row state
     - 1
     - 128
     - 0.0025
     - 0.0025
   * - column partials
     - 1
     - 6,080
     - 0.117
     - 0.117
   * - history
     - 1
     - 416
     - 0.0080
     - 0.0080
   * - all macros
     - 20
     - 165,024
     - 0.159 (mean)
     - 3.175

The run loads and computes three slices. Slices 1 and 3 use buffer 0 and slice 2 uses buffer 1,
so the sequencer holds buffer 0 COMPUTING for 32,868 cycles and buffer 1 for 16,433. Each cycle of
a pass reads one A bank and two B banks of the computing buffer, and the bank moves with v mod 4.
An A bank is therefore read in a quarter of its buffer's compute cycles and a B bank in half of
them. Each slice's load writes 256 words into each bank of the loading buffer, twice into buffer 0
and once into buffer 1. Within a slice a bank is either read or written, so its reads belong to the
computing buffer and its writes to the loading buffer. The four banks of a quadrant have equal
counts.

.. list-table:: Operand banks on the workload run of the RTL (``make duty``), figures for each bank
   :header-rows: 1

   * - Banks
     - Quadrant
     - Buffer and kind
     - Reads
     - Writes
     - Duty
     - Read share of the buffer's compute cycles
   * - 0 to 3
     - NW
     - 0, A
     - 8,192
     - 512
     - 0.167
     - 0.249
   * - 4 to 7
     - NE
     - 0, B
     - 16,384
     - 512
     - 0.325
     - 0.498
   * - 8 to 11
     - SW
     - 1, A
     - 4,096
     - 256
     - 0.084
     - 0.249
   * - 12 to 15
     - SE
     - 1, B
     - 8,192
     - 256
     - 0.163
     - 0.499

The Liberty views of ``fakeram_256x64``, ``fakeram_256x128`` and ``fakeram7_128x64`` give the same
power figures. The ``clk`` pin takes 1.345 pJ on a rising and 1.345 pJ on a falling transition, at
both slews of the table and with no ``when`` condition, so the energy is charged on every edge
whether ``ce_in`` is high or not. That is 2.69 pJ a cycle, or 2.287 mW a macro at 1.176 ns and
2.690 mW at 1.000 ns. Each view also gives 128.9 uW of leakage and 0.013 pJ for each transition of
an input pin. The 20 clock pins therefore take 45.75 mW of the 48.41 mW that the Liberty gives the
macros at 850 MHz (runs r07 and r10), and 53.80 of 56.48 mW at 1 GHz (run r11).

Once gated, a macro's clock pin toggles only in cycles with ``ce`` high, so its clock energy scales
with its duty. Leakage, the input pin energies, the standard cells and the specification's macro
figures for the drop stay as released. The 3.175 macros enabled in an average cycle keep 7.26 mW of
clock power at 850 MHz and 8.54 mW at 1 GHz, which saves 38.48 mW and 45.26 mW.

The gates add a little power, estimated from the ``ICGx8DC_ASAP7_75t_L`` view of the LVT TT
library at 20 ps clock slew and 25 fF load, with its VDD and VSS tables added. A gate takes 5.2 fJ
of internal energy in a cycle that it passes and 0.6 fJ in a cycle that it blocks, and its clock
pin adds 6.1 fF (3.0 fJ a cycle) to the tree. Charging 5.2 fJ and the pin in every cycle, the 20
gates add at most 0.14 mW at 850 MHz and 0.16 mW at 1 GHz. The estimate takes no credit for the
20 buffers that the gates replace, or for the 25 fF clock pin nets that now switch only in enabled
cycles (about 0.18 mW at 850 MHz), so it leans slightly high.

.. list-table:: Power at TT on the workload, released and predicted after the ECO (mW)
   :header-rows: 1

   * - Part
     - 850 MHz, runs r07 and r10
     - 850 MHz, predicted
     - 1 GHz, run r11
     - 1 GHz, predicted
   * - macro clock pins, by the fakeram Liberty
     - 45.75
     - 7.26
     - 53.80
     - 8.54
   * - macros, by the fakeram Liberty
     - 48.41
     - 9.93
     - 56.48
     - 11.22
   * - SRAM clock gates (estimate)
     -
     - 0.14
     -
     - 0.16
   * - tile, macros by the Liberty
     - 62.38
     - 24.04
     - 72.93
     - 27.83
   * - macros, by the specification's figures (for the drop)
     - 28.60
     - 28.60
     - 33.76
     - 33.76
   * - sign-off's total, both macro parts added
     - 90.98
     - 52.64
     - 106.69
     - 61.59
   * - goal of the ECO
     -
     - at most 60
     -
     - at most 70

Both grades are predicted to meet the ECO's goal, the 850 MHz grade by 7.4 mW and the 1 GHz grade
by 8.4 mW. All figures that rest on the typical-only fakeram views are estimates, and the duty was
counted on the RTL, not on a netlist.

Sign-off's power check on the ECO's final databases read 52.28 mW at 850 MHz (runs r13 and r15)
and 61.18 mW at 1 GHz (run r16; 61.19 mW in run r14), 0.36 mW and 0.41 mW under the predictions. Of the macros'
Liberty power it gives 9.93 mW and 11.22 mW, against 9.93 and 11.22 mW predicted. The standard
cells read 13.75 mW at 850 MHz, 0.22 mW less than released. The clock network's part fell from 3.99
to 3.78 mW, where the gates replaced 20 buffers and the pin nets behind them now switch only in
enabled cycles.


Floorplan
=========

::

    north  +-------------------------------+-------------------------------+----------+
           | NW: banks 0-3 (buffer 0, A)   | NE: banks 4-7 (buffer 0, B)   | amax     |
           +--------+--------+-------------+-------------+-----------------+ history  |
    west   | load   | scale  | crossbar,   | LSE unit,   |                 |          |
    pins   | decoder| store  | dot array   | quantizer,  |                 +----------+  east
           | sequen.|        | R x C       | result FIFO |                               pins
           |        |        |             |             |                 +----------+
           |        |        |             |             |                 | column   |
           +--------+--------+-------------+-------------+-----------------+ partials |
           | SW: banks 8-11 (buffer 1, A)  | SE: banks 12-15 (buffer 1, B) | row state|
    south  +-------------------------------+-------------------------------+----------+

The banks stand upright in back-to-back pairs (``MY`` and ``R0``). The pin edges of a pair face a
shared channel of 10 um, which holds the quadrant's address, write and read registers. The bank rows
run along the north and south edges from the west edge, with the crossbar and the array between them
in the centre, so the farthest bank is under 150 um of wire from the array. The scale store stands
24 um into the core at mid-height, with the load decoder and the sequencer west of it. The history,
the column partials and the row state form a column on the east edge, 10 um east of the bank rows,
with their pin edges facing west toward the LSE unit. The history stands at the north-east corner,
the row state at the south-east corner with the column partials above it, and the gap between them
holds the result link pins. Halos of 2 um keep standard-cell rows off the macros.

The link pins are on M4 in the middle of the west and east edges, at a pitch of 0.288 um, so that
the 75 east pins fit between the east macros. From north to south the west edge holds ``ld_valid``,
``ld_first``, ``ld_data``, ``ld_ready``, ``clk``, ``rst_n``, ``scan_en`` and ``scan_in``, and the
east edge holds ``res_valid``, ``res_first``, ``res_data``, ``res_ready`` and ``scan_out``. Signals
route on M1 to M7.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps over cells and macros (the macro supply pins are on
M4), and M7, M8 and M9 straps. M8 and M9 carry straps of 2 um, M8's widest, at 12.5 um for each net,
with VDD and VSS alternating every 6.25 um. For the static analysis each rail is fed only at bump
sites on a 50 um pitch. The VSS rows lie on the die's middle and 50 um apart, the VDD rows half a
pitch off them, and each rail's columns are the straps nearest a 50 um lattice centred on the die.
This gives 16 VDD and 12 VSS bumps. Each bump is modelled as five feed points along 14 um of one M9
strap under its 16 um pad. scripts/power_sources.tcl prints the points from the grid database, and
signoff/simtile.toml lists them. Macro power for the analysis is 1.5 mW for each 256x64 or 256x128
and 0.8 mW for each 128x64.


Sizes and margins
=================

FIFO depth
----------

The allocator reserves words at issue, so the FIFO cannot overflow, and it cannot hang as long as it
holds the largest pass. For the largest pass to issue without waiting while ``res_ready`` is high,
the FIFO must also hold the words still owed by the passes in flight ahead of it. The largest pass
is the last of a ``row_last`` and ``col_last`` slice, W = 5R + 2R + 2C. With at most four passes
between issue and retirement, three earlier passes of the same row group may be in flight, each
owing 2C column words.

.. list-table::
   :header-rows: 1

   * - R x C
     - Largest pass
     - Three passes in flight
     - Needed
     - FIFO words
     - Spare
   * - 1 x 2
     - 11
     - 12
     - 23
     - 32
     - 9
   * - 2 x 2
     - 18
     - 12
     - 30
     - 32
     - 2
   * - 2 x 4
     - 22
     - 24
     - 46
     - 48
     - 2

A FIFO of 16 words could not show the 18 free words of the largest pass at 2 x 2, and the tile would
hang on the last slice of each step.

Pass latency
------------

Times here count from the pass's cycle 0, the cycle after its grant, in which the sequencer's
address register holds word 0. Word 31 is in the operand registers 35 cycles later, and
``logit_valid`` follows after ``DOT_LATENCY`` (11 cycles), 46 cycles after issue. The temperature
multiply, the merges, the write-backs and the sending of the pass's record words then take a time
that grows with the number of words and with the size, as below.

.. list-table::
   :header-rows: 1

   * - R x C
     - Most record words of a pass
     - Retirement after ``logit_valid``
     - Retirement after issue
   * - 1 x 2
     - 11
     - about 30 to 37 cycles
     - about 76 to 83 cycles
   * - 2 x 2
     - 18
     - about 34 to 41 cycles
     - about 80 to 87 cycles
   * - 2 x 4
     - 22
     - about 45 to 58 cycles
     - about 91 to 104 cycles

Every size retires within the 126 cycles that let passes issue with no gap under the limit of four
in flight, with at least 22 cycles to spare.

Read latency budget
-------------------

Each cycle of the read path has 1,176 ps less the 35 ps setup uncertainty, 1,141 ps. The register
figures below are from the kit's slow-corner RVT flip-flop tables (about 100 ps clock to output and
25 ps setup) and the SRAM's 218 ps access and 50 ps setup with the 10% derate of a typical-only
model, so they are estimates. What is left is divided by 1.05 for the 5% OCV derate on the logic and
wire.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Path
     - Fixed delay
     - Left for logic and wire
   * - 0
     - sequencer address register to quadrant address register
     - 100 ps launch, 25 ps setup
     - 968 ps
   * - 1
     - quadrant address register to SRAM pins
     - 100 ps launch, 55 ps SRAM setup
     - 939 ps
   * - 2
     - SRAM to quadrant read register
     - 240 ps access, 25 ps setup
     - 834 ps
   * - 3
     - quadrant read register to operand register
     - 100 ps launch, 25 ps setup
     - 968 ps
   * - 4
     - spare cycle
     -
     -

The longest stages carry under 150 um of wire and one multiplexer, so all banks can meet the same
four cycles with most of each cycle to spare. The routed length and slack of each bank's stages are
set from the routed database and entered in the hand-off table.

Port timing budgets
-------------------

All inputs carry the load link's 530 ps input delay and all outputs the result link's 470 ps
output delay in ``func``, so ``ld_ready`` and ``res_ready`` are held to the same figures as the data
that they control.

.. list-table::
   :header-rows: 1

   * - Direction
     - External delay
     - Budget inside the tile
     - Spent on
   * - input
     - 530 ps
     - 1,176 - 530 - 35 = 611 ps
     - input buffering and route to the pin register, and its setup (about 25 ps)
   * - output
     - 470 ps
     - 1,176 - 470 - 35 = 671 ps
     - clock insertion delay to the output register, clock to output (about 100 ps), the AND with
       the reset on ``ld_ready`` and ``res_valid``, and the drive of 10 fF through the route (about
       60 ps)

Each port goes straight to or from a register placed beside its pin. The clock insertion delay to
the output registers is the largest term of the output budget. With the 5% derate it must stay under
about 460 ps. The insertion delay adds to the input budget but works against hold, so an input path
that is faster than the insertion delay plus the hold time and 8 ps gets hold buffers. Scan ports
are timed in ``shift`` at 40% of the 10 ns period.

Hold margins
------------

Each stage repairs hold against its own parasitic estimate, so its margin must cover the amount by
which that estimate overstates the hold slack of the routed wires. The difference was measured by
scripts/hold_estimate_error.tcl on the detail-routed database of run r05, whose netlist is the one
that global route left. The same netlist was timed three ways: with the placement estimate of the
clock-tree stage, with a global route and its estimate, and with the extracted wires. The table
gives the estimate less the extracted slack over all endpoints whose extracted hold slack is under
100 ps, in ps (a positive value means that the estimate was optimistic).

.. list-table::
   :header-rows: 1

   * - Estimate
     - Corner
     - Endpoints
     - Median
     - 95th percentile
     - 99th percentile
     - Largest
   * - placement
     - SS
     - 12,640
     - 0.5
     - 7.4
     - 13.7
     - 37.4
   * - placement
     - FF
     - 17,809
     - 0.3
     - 6.9
     - 12.3
     - 29.7
   * - global route
     - SS
     - 12,640
     - 2.4
     - 11.3
     - 17.7
     - 48.9
   * - global route
     - FF
     - 17,809
     - 1.2
     - 8.4
     - 13.6
     - 44.7

The tail comes from SRAM inputs and flop data pins with long wires. Scan links, which are short,
stay under 8 ps at the 99th percentile of the placement estimate. Hold binds at FF. At SS the
extracted hold slack of run r05 was under 30 ps only on four scan links, so the SS figures decide
no repair. Each stage therefore takes the 95th percentile at FF, rounded up, as its margin: 7 ps at
the clock-tree stage and 9 ps at global route. The endpoints that the estimate overstates by more
are left to the next stage, which sees better wires, and the last of them to the ECO stage, which
repairs on the extracted wires. Hold at FF must keep 6 ps on the final extraction, because the
top's flat timing reads hold inside a block 4 to 6 ps worse than the block alone. The wires of the
ECO stage's own buffers read up to 2 ps worse there than on the extraction that the stage times, so
the stage repairs to 8 ps whenever the worst hold slack at a corner lies below 8 ps.

Load bandwidth
--------------

.. list-table::
   :header-rows: 1

   * - Packets per slice
     - Words
   * - 64 VECTOR packets of 1 + 32 words
     - 2,112
   * - 2 SCALE packets of 1 + 32 words (A and B)
     - 66
   * - 1 DESCRIPTOR
     - 1
   * - 1 CONFIG, when the temperature changes
     - 2
   * - total
     - 2,181

A buffer becomes FREE when its slice's last pass retires, within 128 cycles of that pass's issue
and so within the first 128 cycles of the next slice. The next slice's loads then have 16,384 - 128
= 16,256 cycles at 1 x 2. Scale words lose at most R + C cycles in each 32 to the sequencer's scale
reads, which is under 20 cycles a slice.

.. list-table::
   :header-rows: 1

   * - R x C
     - Cycles for the load
     - Share needed
     - Fabric rate that keeps the load hidden
   * - 1 x 2
     - 16,256
     - about 14%
     - one word every 7.3 cycles
   * - 2 x 2
     - 8,064
     - about 27%
     - one word every 3.6 cycles
   * - 2 x 4
     - 3,968
     - about 55%
     - one word every 1.8 cycles

The shares take about 2,200 words a slice, and the rates are averages over a slice.

Area and utilization
--------------------

The synthesis figures below were made by flow/synth.tcl on the RTL of this revision. Areas are the
Liberty areas of the synthesis report, before placement, and include the macros.

.. list-table::
   :header-rows: 1

   * - Build
     - Cells
     - LVT
     - RVT
     - SLVT
     - Area
   * - 2 x 2, first synthesis
     - 72,363
     - 11,301 (15.6%)
     - 56,440 (78.0%)
     - 4,622 (6.4%)
     - 22,861 um2
   * - 1 x 2, run r02
     - 48,838
     - 8,707 (17.8%)
     - 36,724 (75.2%)
     - 3,407 (7.0%)
     - 20,141 um2
   * - 1 x 2, frozen RTL (run r05)
     - 48,915
     - 8,672 (17.7%)
     - 36,614 (74.9%)
     - 3,609 (7.4%)
     - 20,140 um2
   * - 1 x 2, frozen RTL (run r07)
     - 49,949
     - 8,780 (17.6%)
     - 37,533 (75.2%)
     - 3,616 (7.2%)
     - 20,257 um2
   * - 2 x 2 derivative, frozen RTL with the SRAM clock gates (run r18)
     - 67,677
     - 10,993 (16.2%)
     - 52,047 (76.9%)
     - 4,617 (6.8%)
     - 22,445 um2

Cells are standard cells, and the areas include the 20 macros. SLVT stays well under its limit of
35%. The macros take 13,759 um2 of the area in their Liberty views, so the standard cells of the
1 x 2 build take 6,381 um2 before placement in run r05. Since run r06 synthesis elaborates the RTL
with its hierarchy and flattens it in Yosys, maps register arrays to flip-flops first, keeps the
RTL's state encodings and keeps don't-care bits in every optimization, so that a register that only
ever loads a constant stays a register. The proof against the RTL then pairs every register by
name, for 1,034 more cells and 117 um2 than r05. The outline below was set at 56% from r05's
netlist and frozen, so r07 starts at 56.42%. The locked ceiling is 96,000 cells, and
synthesis may hold 1.5 times that. The estimate of about 104,000 cells for 2 x 4 is therefore above
the locked ceiling, although within what synthesis may hold.

The derivative ``simtile_2x2`` is synthesized by the same script from the frozen RTL with the SRAM
clock gates and the package set to 2 x 2. The synthesis report counts 67,677 cells with the 20
macros, 4,686 fewer than the first synthesis of 2 x 2, which was made from an earlier revision of
the RTL and of the synthesis script. Of them 67,657 are standard cells, 17,728 more than the 49,929
of the 1 x 2 build, and under the locked 96,000, which the requirements planned for four units. The table splits both netlists by unit with scripts/cells_by_unit.py. The
netlist is flat, so only registers, clock gates and macros keep their RTL names, and every other
cell is counted with the unit of the nearest named cell that its output reaches. Cells that reach
no named cell are listed apart.

.. list-table:: Standard cells by unit after synthesis
   :header-rows: 1

   * - Unit
     - 1 x 2 (run r15's synthesis, equal to r07's)
     - 2 x 2 (run r18)
   * - LSE unit, with the quantizer and the history logic
     - 22,525
     - 24,777
   * - dot-product units, each
     - 7,605 and 7,467
     - 7,697, 7,367, 7,357 and 7,112
   * - dot array, shared (scale registers and gates)
     - 689
     - 882
   * - result FIFO
     - 4,213
     - 4,196
   * - load decoder and load skid
     - 1,880
     - 1,879
   * - crossbar
     - 877
     - 1,146
   * - bank quadrants, together
     - 1,952
     - 2,423
   * - sequencer, word allocator and write path
     - 678
     - 680
   * - result packer, scale store and reset synchronizer
     - 534
     - 525
   * - reaching no named cell
     - 1,509
     - 1,616
   * - total
     - 49,929
     - 67,657

Each added unit takes about 7,300 cells. The LSE unit grows by 2,252 cells for its second row of
logits a pass, the crossbar by 269 cells and the quadrants by 471 cells for the fourth array port.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - LEF outline
     - Area each
     - Area
   * - ``fakeram_256x64`` (banks, row state)
     - 17
     - 16.72 x 42 um
     - 702 um2
     - 11,938 um2
   * - ``fakeram7_128x64`` (scale store, column partials)
     - 2
     - 16.72 x 21.6 um
     - 361 um2
     - 722 um2
   * - ``fakeram_256x128`` (amax history)
     - 1
     - 16.72 x 84 um
     - 1,404 um2
     - 1,404 um2
   * - total
     - 20
     -
     -
     - 14,065 um2

The floorplan uses the LEF outlines, which are about 2% larger than the Liberty areas. The outline
was derived once, at RTL freeze, from the synthesized netlist of run r05. The sum of the outlines of
the standard cells and of the macros was divided by the starting utilization of 56%::

    core area = (cell area + macro area) / 0.56

At 1 x 2 this is about (6,360 + 14,065) / 0.56 = 36,500 um2 before rounding. The utilization is
high because the tile repeats 64 times and die cost follows its area.

The macros bound the core from below. A bank row holds four back-to-back pairs, each of two banks of
16.72 um facing a 10 um channel, so the row is about 173.9 um long on the site grid. The east column
of macros stands 10 um east of the bank rows and is 16.72 um wide, so the core must be at least
about 200.6 um wide. The east column holds the 84 um history, the 21.6 um column partials and the
42 um row state with the pin span between them (78 pins at 0.288 um on the longer west edge, about
22.5 um) and two 2 um halos, so the core must be at least about 174.1 um tall. The least width is
above the square root of the core area (about 191 um), so the core takes the least width and the
height follows from the area.

The width was rounded up to a grid of 0.432 um, where the sites and the M5 tracks meet, and the
height to a grid of 2.16 um, where the rows and the M4 tracks meet. The result is frozen:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width
     - Height
     - Area
   * - core
     - 200.880 um
     - 181.440 um
     - 36,448 um2
   * - die (2.16 um margin)
     - 205.200 um
     - 185.760 um
     - 38,118 um2

The die aspect is 1.105:1 against the limit of 1.5:1. The floorplan script takes the core as a fixed
setting, so that a change in synthesis cannot move the die, and stops if the macro rows or the east
column no longer fit. The outline check reports the starting utilization of each run against the
planned 56%.

Stacked macros whose edges face each other need a gap for pin access. Every fakeram pin is an M4
stub on the west edge, and the lowest read-data pin of a macro lies 0.048 um above its lower edge.
The obstruction of the macro below is a wide shape, and M4 needs 0.072 um from a wide shape to any
other metal. The floorplan script queries both figures, the M4 pitch and each facing pin, and
leaves the spacing plus one track between a pin and the obstruction that faces it, rounded up to the
M4 track grid. For the column partials above the row state this is 0.096 um. The script checks every
pair of macros that face each other in x or y against the same rule and stops on a pair that is too
close. Back-to-back banks need no gap, since no pin faces the other bank.

IR drop
-------

The limit is 2% of the supply on each rail, 14 mV at the typical corner's 0.7 V, where the sign-off
power analysis runs. The tile is flat and the analysis feeds it from the bump sites, so the whole
limit belongs to this one level. The macros draw 28.6 mW in all, and each bank row draws 12 mW in a
strip only 44 um tall, which is the densest load of the tile. Fed at one point per bump on a 50 um
pitch, such a row is estimated to drop 2.2 to 2.4%, which is why each bump is spread over a 16 um
pad. The standard-cell power comes from the workload activity on the final netlist.

The first routed run (r04), with 1.6 um M8 and M9 straps at 25 um for each net and a bump lattice
that left the south and east edges 50 um from a VSS bump, dropped 5.6% on VSS and 2.9% on VDD, worst
at the row state and column partial macros in the south-east. The straps are now 2 um wide, the
widest M8 allows, at 12.5 um for each net, and the lattice is centred on the die. The drop was not
analysed on the placed database, because the sign-off analysis needs the final netlist's activity.


Hand-off
========

The hand-off views are the routed GDS, the final netlist, a LEF abstract with the pins in the order
of the port table, Liberty, SPEF and SDC. They come with the table of each bank's read-path length
and worst slack from the routed database, which must show all sixteen banks at the four-cycle
latency with positive slack.


ECO levels
==========

Release 1.2 makes the SRAM clock gates as the ECO ``eco1`` on the released routed database of each
grade. The RTL and stage scripts of releases 1.0 and 1.1.1 do not change, so make still rebuilds
those databases, and each ECO level starts from its grade's ``11_final.odb`` as make builds it from
the checkout.

.. list-table::
   :header-rows: 1

   * - Level
     - Start
     - Configuration
     - Build folder
     - Views
   * - ``simtile_eco1``
     - ``simtile``, 850 MHz
     - signoff/simtile_eco1.toml
     - build/simtile_eco1/
     - handoff/eco1/
   * - ``simtile_1ghz_eco1``
     - ``simtile_1ghz``, 1 GHz
     - signoff/simtile_1ghz_eco1.toml
     - build/simtile_1ghz_eco1/
     - handoff/1ghz_eco1/

The RTL change is eco/eco1_sram_clock_gate.patch, which gives each SRAM wrapper a
``simtile_clock_gate`` enabled by ``ce`` with its test enable on ``scan_en``. ``make eco-rtl``
applies it to a copy of rtl/ in the level's build folder and writes a design description that names
the copy. Synthesis of the copy is the level's reference netlist, so the testbench, gate
simulation, coverage, mutants and both equivalence checks judge the patched design.

The layout change is two stages ahead of the grade's own finish stage:

#. flow/eco1_gates.tcl removes the filler cells and replaces the last buffer ahead of each SRAM clock
   pin with an ``ICGx8DC_ASAP7_75t_L`` on that buffer's input net. The gate's enable is the net on
   the macro's ``ce_in``, and its test enable is the scan enable net of the nearest existing clock
   gate. The gates are legalized within 20 um with every start cell locked, and the touched nets
   are routed incrementally. The routed database is then extracted.
#. flow/eco1_repair.tcl measures the SRAM clock pins on that extraction against the clock plan's
   window and buffers an early pin as the grade's ECO stage does. It then repairs slew,
   capacitance and hold with the ECO stage's margins (10% and 8 ps), and setup at the 1 GHz grade
   with threshold swaps and buffers only, so that no start cell changes its footprint. New cells
   are legalized with the start cells locked, and their nets are routed incrementally.
#. flow/finish.tcl fills, writes the final database and netlist and extracts them, and the GDS
   and the views follow as for a grade.

Each level keeps its grade's limits and adds a goal on sign-off's power at TT with the workload,
at most 60 mW for ``simtile_eco1`` and at most 70 mW for ``simtile_1ghz_eco1``, derived in the
section on SRAM clock gating. Its ``[frozen]`` table holds the ports, pins, pin order, outline and
the place of every cell of the start database, except the 20 replaced buffers.

Derivative at four units
========================

Release 1.3 adds ``simtile_2x2``, the tile at the planned size of 2 x 2 (``DOT_ROWS`` = 2,
``DOT_COLS`` = 2) in an outline of its own. Function, interface, memories, clock, modes, port
budgets and limits are those of the 850 MHz grade. The FIFO has 32 words and a pass reads four
scale words, as the size tables above give for 2 x 2. Four logits complete every 32 cycles, so a
slice takes 8,192 cycles with its load hidden, which the workload test of the testbench measures
(``FIGURE slice_cycles 8192.0``, ``FIGURE dot_units 4``).

.. list-table::
   :header-rows: 1

   * - Level
     - RTL
     - Configuration
     - Build folder
     - Views
   * - ``simtile_2x2``
     - rtl/ with eco/eco1_sram_clock_gate.patch and flow/2x2/package.patch
     - signoff/simtile_2x2.toml
     - build/simtile_2x2/
     - handoff/2x2/

``make patched-rtl GRADE=simtile_2x2`` writes the patched copy of rtl/ into the build folder, with
a design description that names it, so the testbench, gate simulation, coverage, mutants and both
equivalence checks judge the derivative. rtl/ does not change. ``GRADE=simtile_2x2`` selects the
configuration and the build folder, while the constraints and the stage scripts read the 850 MHz
grade. The stages are the shared scripts, run through flow/2x2/level.tcl, which sources each file
of flow/2x2/after/ right after the shared file of the same name. Those files are inputs of the
derivative's stages alone, so no stage of a released level is redone:

.. list-table::
   :header-rows: 1

   * - File
     - Amends
   * - flow/2x2/after/settings/floorplan.tcl
     - the core size
   * - flow/2x2/after/settings/cts.tcl
     - the SRAM clock gates and the clock gates late of the mean, described under clock below
   * - flow/2x2/after/scan_reorder.tcl
     - the clock-tree stage, after the scan order is settled

Outline
-------

The outline follows the rule of the released tile. The bank rows set the least core width, 200.880
um, and the height is the least multiple of the 2.16 um outline grid at which the first
synthesis fills at most 56% of the core. The derivative's first synthesis (run r18) has 8,685.5
um2 of standard cells and 14,064.9 um2 of macros by their LEF outlines, 22,750 um2 in all. At
56% and 200.880 um this needs 22,750 / (0.56 x 200.880) = 202.2 um of height, which the grid
rounds up to 203.040 um (94 steps). The core is 200.880 by 203.040 um at 55.8%, and with the 2.16 um margin the die is 205.200 by
207.360 um, 42,550 um2 at an aspect of 1.011:1. The limits bound the die at 45,000 um2 and the
aspect at 1.5:1, so the outline takes a synthesis up to 5.8% larger. The outline is frozen with the
first synthesis, and ``make check-outline GRADE=simtile_2x2`` compares each database with it.

Floorplan
---------

The floorplan script is the released tile's, so the arrangement is that of release 1.0 grown in
height by 21.6 um. The banks stand in back-to-back pairs along the north and south edges, the scale
store faces the load decoder at mid-height in the west, and the history, the column partials and
the row state form the east column beside the LSE unit. The middle band between the bank rows is
119.0 um tall (97.4 um at 1 x 2). It holds the crossbar and the four dot-product units, which the
placer puts between the four array ports' bank buses and the LSE unit, since their inputs come from
the crossbar's outputs and their results go east. The pins are those of release 1.0, in the same
order, mid-height on the west and east edges. The eight bank buses of the four array ports (six at
1 x 2) run down the centre channel in two lanes that continue the inner bank channels, mainly on M3
and M5. The global route of run r18 has no gcell over capacity (``make congestion-map``). The
centre channel uses 25.1% of its horizontal and 29.1% of its vertical tracks, and its fullest
gcell 89%. The busier lane, at x = 111 um, uses 49.7% of its vertical tracks.

Clock
-----

The clock is one tree, built by the clock-tree stage of the grades with three additions for the
derivative:

#. The SRAM clock gates of the RTL leave the clock net while the tree is built, as the macro
   clock pins do. Left on it, the gates beside the bank pins at the north and south edges
   stretched the tree of the other clock gates, and the latency balancing then delayed every
   register by two more buffers. The mean register insertion at SS was 406 ps with them on the
   net and 354 ps without (run r18).
#. Clock gates whose registers lie more than 20 ps late of the register mean at both corners take
   their clock from the tree net within 60 um that brings them nearest the mean, predicted from
   the arrival at that net's nearest pin. The tree builder left five gates 37 to 52 ps late at SS
   (the current scale registers of the third scale port and four FIFO entries). After the move
   the latest register is 394 ps at SS, from 406 ps.
#. The stage hangs each SRAM clock pin on the tree through a last buffer beside the pin, as at the
   grades. The SRAM's own gate then takes that buffer's place and input net, and is resized to
   ``ICGx8DC_ASAP7_75t_L``, which holds the pin's slew inside the macro's 227 ps table and is
   about 5 ps faster into the pin than the buffer. A pin more than 15 ps from its target of 30 ps
   (SS) and 20 ps (FF) ahead of the register mean is hung again, in up to three rounds, on the
   tree net whose nearest pin predicts the best arrival, through a feed buffer where that pin is
   more than 15 um away. Each connection tried is measured, and each pin ends on its best one.
   A pin left early of the window is delayed by the ECO stage on the routed database, as at the
   grades.

The targets are those of the clock plan of release 1.0: insertion at most 400 ps and skew at most
100 ps over the registers, and every SRAM clock pin 60 ps ahead to 10 ps behind the register
mean at SS and FF. The site of release 1.0 does not bind the derivative.

Power and drop
--------------

Two more dot-product units, with their registers, gates and datapaths, and four operand reads a
cycle instead of three raise sign-off's power at TT on the workload over the 52.3 mW of the 1 x 2
tile with gated SRAM clocks. The grid is that of the released tile over the taller outline, and the
bump sites keep the 50 um pitch for each rail, staggered by half a pitch: 16 for VDD and 12 for VSS,
centred on the die. ``make power-sources GRADE=simtile_2x2`` prints them from the grid database,
and signoff/simtile_2x2.toml lists them.

The drop was measured on the first placed database by ``make placed-drop`` (scripts/placed_drop.tcl),
with the macros at the specification's figures and the standard cells at TT with a toggle rate of
0.1 on every net but the clock, which on the placed 1 x 2 database gives 15.6 mW of cells against
the 14.0 mW that sign-off measured on the workload. The placed derivative drew 48.8 mW and dropped
0.49% on VDD, worst at the row state, and 0.64% on VSS, against the limit of 2%. Sign-off measured
61.97 mW at TT on the workload, and 0.79% on VDD and 1.27% on VSS (run r25). The parts are given
in the integration notes.


Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Limit
   * - setup
     - SS, 0.63 V, 100 C, 5% OCV, at 1.176 ns in ``func`` and 10 ns in ``shift``
   * - hold
     - SS and FF
   * - clock uncertainty
     - setup 35 ps, hold 8 ps
   * - SLVT cells
     - at most 35% of cells
   * - bank read latency
     - equal for all sixteen banks, at most 5 cycles (designed 4)
   * - running maximum
     - one-cycle compare and select
   * - static IR drop
     - at most 2% per rail
   * - cells
     - locked ceiling 96,000
   * - throughput
     - a slice in 8,192 cycles at four units, in proportion at other sizes (16,384 cycles at the
       built two units)
   * - outline
     - aspect at most 1.5:1, starting utilization 56%
   * - routing
     - M1 to M7

Measured figures (cell count, slack, drop, read-path lengths) are taken from the synthesized netlist
and the placed and routed databases as each becomes available.
