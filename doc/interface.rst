==========================
Chuxiong-SimTile interface
==========================

The tile connects to the chip through a 64-bit load link on its west edge and a 64-bit result link
on its east edge, both valid/ready links on ``clk``. Operands, block scales, configuration, state
initialization and slice descriptors arrive in band as packets on the load link. Saved logits and
LSE terms leave as records on the result link. The arithmetic behind the records is given in the
Chuxiong-SimTile specification.


Ports
=====

The pins of the LEF abstract follow the order of this table.

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 8 12 50

   * - Port
     - Dir
     - Width
     - Edge
     - After reset
     - Meaning
   * - ``clk``
     - in
     - 1
     - west
     -
     - 850 MHz in ``func``, 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - west
     -
     - reset, active low, asynchronous at the pin
   * - ``scan_en``
     - in
     - 1
     - west
     -
     - 0 in ``func``, 1 in ``shift``. Opens all clock gates and selects the scan path. The
       function is not defined while it is high
   * - ``scan_in``
     - in
     - 8
     - west
     -
     - scan chain inputs, unused in RTL
   * - ``ld_valid``
     - in
     - 1
     - west
     -
     - a load word is offered
   * - ``ld_first``
     - in
     - 1
     - west
     -
     - the word is a packet header
   * - ``ld_data``
     - in
     - 64
     - west
     -
     - load word
   * - ``ld_ready``
     - out
     - 1
     - west
     - 0
     - the tile takes a word at the next edge
   * - ``res_valid``
     - out
     - 1
     - east
     - 0
     - a result word is offered
   * - ``res_first``
     - out
     - 1
     - east
     - 0
     - the word is a record header. 0 after reset until the first result word, and afterwards
       defined only while ``res_valid`` is high
   * - ``res_data``
     - out
     - 64
     - east
     - undefined
     - result word, defined only while ``res_valid`` is high
   * - ``res_ready``
     - in
     - 1
     - east
     -
     - the receiver takes a word at the next edge
   * - ``scan_out``
     - out
     - 8
     - east
     - 0
     - scan chain outputs, tied low in RTL

A word moves at a rising edge of ``clk`` at which valid and ready are both high. The tile places no
condition on ``ld_valid``, and a word offered while ``ld_ready`` is low may be withdrawn. While
``res_valid`` is high and ``res_ready`` is low, ``res_valid``, ``res_first`` and ``res_data`` hold
until the word moves or a reset asserts. ``res_data`` is undefined while ``res_valid`` is low.
``res_ready`` may stay low for any time. The tile then stops between passes and loses no word.

``ld_ready`` is driven from a register through an AND with the synchronized reset. When the decoder
stops taking words, ``ld_ready`` falls within two cycles and the words accepted meanwhile wait in
the skid buffer, so none is lost.

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - External delay
     - Driver and load
   * - ``func`` (1.176 ns)
     - all inputs
     - 530 ps input delay
     - ``BUFx2_ASAP7_75t_R``
   * - ``func`` (1.176 ns)
     - all outputs
     - 470 ps output delay
     - 10 fF
   * - ``shift`` (10 ns)
     - scan ports
     - 40% of the period
     - ``BUFx2_ASAP7_75t_R``, 10 fF

Clock uncertainty is 35 ps for setup and 8 ps for hold in both modes.


Load packets
============

A packet is a header word with ``ld_first`` = 1 followed by L payload words with ``ld_first`` = 0.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - [63:60]
     - packet type
   * - [59:48]
     - length L, the number of payload words (0 to 4095)
   * - [47:0]
     - fields by type, bits not listed below are ignored

.. list-table::
   :header-rows: 1
   :widths: 8 14 26 22 30

   * - Type
     - Name
     - Fields
     - Length rule
     - Effect
   * - 0x1
     - START
     - none
     - any, the payload is skipped
     - starts the decoder after reset, no effect once started
   * - 0x2
     - VECTOR
     - [8] kind (0 A, 1 B), [4:0] vector v
     - L = 32
     - writes vector v of that kind into the loading buffer
   * - 0x3
     - SCALE
     - [8] kind, [4:0] first vector v0
     - L >= 1 and v0 + L <= 32
     - payload word n is the scale word of vector v0 + n
   * - 0x4
     - CONFIG
     - [7:0] first register r0
     - L >= 1 and r0 + L <= 1
     - payload word n writes register r0 + n
   * - 0x5
     - MEMINIT
     - [17:16] memory, [7:0] first entry a0
     - by memory, see below
     - writes state memory entries once compute is idle
   * - 0x6
     - DESCRIPTOR
     - see below
     - L = 0
     - commits the loading buffer as a slice
   * - others
     - 
     - 
     - 
     - error UNKNOWN_TYPE, L payload words skipped

Payload formats
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Packet
     - Payload word
   * - VECTOR
     - Word k (0 to 31) holds elements 8k to 8k+7, element 8k+j in bits [8j+7:8j]. Block n is words
       4n to 4n+3.
   * - SCALE
     - Bits [8n+7:8n] hold the E8M0 scale of block n (elements 32n to 32n+31).
   * - CONFIG
     - The register value, see the configuration register.
   * - MEMINIT
     - One word per entry of the row state or column partials. Two words per history entry, the low
       word (exponents 0 to 7) first.

.. list-table::
   :header-rows: 1

   * - MEMINIT memory code
     - Memory
     - Entries
     - Words per entry
     - Length rule
   * - 0
     - row state
     - 256
     - 1
     - a0 + L <= 256
   * - 1
     - column partials
     - 128
     - 1
     - a0 + L <= 128
   * - 2
     - amax history
     - 256
     - 2
     - L even and a0 + L/2 <= 256
   * - 3
     - none
     -
     -
     - always BAD_FIELD

A MEMINIT with L = 0 and a valid memory code writes nothing but still waits for compute to be idle.
A MEMINIT whose memory code or length breaks its rule is reported as BAD_FIELD as soon as it is
decoded, without waiting for idle, and its payload is skipped.

.. list-table::
   :header-rows: 1

   * - DESCRIPTOR bits
     - Field
     - Meaning
   * - [2:0]
     - row block
     - rows row block x 32 to row block x 32 + 31
   * - [4:3]
     - column block
     - columns column block x 32 to column block x 32 + 31
   * - [8]
     - ``row_first``
     - the slice's rows start from the initial state instead of the row state memory
   * - [9]
     - ``row_last``
     - each row of the slice sends a ROW_LSE record after the slice
   * - [10]
     - ``col_first``
     - the slice's columns start from the initial state instead of the column partials
   * - [11]
     - ``col_last``
     - each column of the slice sends a COLUMN_LSE record after the slice
   * - [23:16]
     - slice tag
     - copied into the records of the slice

The tile does not check that the flags of successive slices agree with one another. A slice without
``row_first`` merges into whatever the row state memory holds.

Operand placement
-----------------

The decoder writes VECTOR and SCALE payloads into the loading buffer. It is buffer 0 after reset and
changes at each DESCRIPTOR, so the host names no buffer. A slice needs all 32 A and 32 B vectors and
their 64 scale words in the loading buffer before its descriptor. Words that the host does not
rewrite keep their earlier contents.


Configuration register
======================

.. list-table::
   :header-rows: 1
   :widths: 16 8 16 20 40

   * - Register
     - Index
     - Bits
     - After reset
     - Meaning
   * - TEMPERATURE
     - 0
     - [31:0] FP32, [63:32] ignored
     - 0x3FB8AA3B (tau = 1)
     - log2(e) / tau. The value persists until rewritten, and each descriptor copies it into the
       slice that it commits.

The register cannot be read back. A CONFIG packet has no wait of its own, so it changes the register
as soon as it is decoded. A slice uses the value that the register held when its descriptor
committed, and a CONFIG that follows the descriptor on the link cannot reach that slice.


State memory entries
====================

.. list-table::
   :header-rows: 1

   * - Memory
     - Entry
     - Address
   * - row state
     - {FP32 maximum m [63:32], FP32 sum s [31:0]}
     - row, 0 to 255 (row block x 32 + row in block)
   * - column partials
     - {FP32 maximum m [63:32], FP32 sum s [31:0]}
     - column, 0 to 127 (column block x 32 + column in block)
   * - amax history
     - 128 bits, sixteen biased FP32 exponents, entry e (0 the newest) in bits [8e+7:8e]
     - row, 0 to 255

The initial state of a row or column is m = 0xFF800000 (-infinity) and s = 0. The history entries
set the scale of a row's first slice after initialization, so they should hold the expected maximum
exponent of the row's logits rather than zero.


Result records
==============

A record is a header word with ``res_first`` = 1 followed by its payload words.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - [63:60]
     - record type
   * - [59:52]
     - slice tag
   * - [51:44]
     - index
   * - [43:36]
     - scale X (E8M0), LOGIT only, otherwise 0
   * - [35:0]
     - 0

.. list-table::
   :header-rows: 1
   :widths: 8 14 24 10 44

   * - Type
     - Name
     - Index
     - Payload
     - Payload word
   * - 0x1
     - LOGIT
     - row, 0 to 255
     - 4
     - Word w, bits [8j+7:8j], holds q, the E4M3 form of the logit of column 8w + j of the
       slice's 32 columns after the temperature multiply (y). y is close to q x 2^(X - 127).
   * - 0x2
     - ROW_LSE
     - row, 0 to 255
     - 1
     - {FP32 m [63:32], FP32 s [31:0]}. The base-2 LSE is m + log2(s).
   * - 0x3
     - COLUMN_LSE
     - column, 0 to 127
     - 1
     - as ROW_LSE
   * - 0xF
     - error
     - 
     - 0
     - the header is the whole record, see errors

Record order
------------

Records leave in pass order. A pass (rg, cg) sends, in this order:

1. when cg is its slice's last column group, the LOGIT record of each of its rows, in row order,
2. then, in a ``row_last`` slice, the ROW_LSE record of each of those rows, in row order,
3. then, when rg is the last row group of a ``col_last`` slice, the COLUMN_LSE record of each of its
   columns, in column order.

The words of a record are contiguous. An error record enters the stream only at a record boundary,
in a cycle in which no record word of a pass is sent. Error records keep their order among
themselves, and only their position relative to the records of passes is free. The LOGIT record of
a row comes out at the end of its row group, and a ``row_last`` and ``col_last`` slice ends with 11
words from its last pass at 1 x 2 (18 at 2 x 2, 22 at 2 x 4).

.. list-table::
   :header-rows: 1

   * - Pass
     - Words
   * - last column group
     - 5 per row
   * - last column group, ``row_last``
     - 2 more per row
   * - last row group, ``col_last``
     - 2 per column


Framing and errors
==================

After reset the decoder is not started. It drops all words, without effect and without a record,
until a header of type START. Traffic left in the fabric from before the reset, descriptors
included, therefore cannot start a slice. Once started, the decoder follows the table below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 44 16

   * - Decoder
     - Word
     - Action
     - Record
   * - not started
     - header of type START
     - starts, then skips the L payload words
     - none
   * - not started
     - any other word
     - dropped
     - none
   * - expecting a header
     - ``ld_first`` = 1
     - decoded as a header
     - by the header
   * - expecting a header
     - ``ld_first`` = 0
     - dropped, with the following words up to the next ``ld_first`` = 1
     - MISSING_HEADER, once
   * - in a payload
     - ``ld_first`` = 0
     - taken as payload
     - none
   * - in a payload
     - ``ld_first`` = 1
     - the packet ends, writes made so far stand, the word is decoded as a header
     - TRUNCATED
   * - at a header
     - unknown type
     - L payload words skipped
     - UNKNOWN_TYPE
   * - at a header
     - length or field outside its rule
     - L payload words skipped without effect
     - BAD_FIELD

The TRUNCATED rule applies to all payloads, a skipped one included. A history entry whose second
word is cut off is not written. The header that cuts a packet stays in the decoder and is decoded as
a header once the TRUNCATED record has a FIFO word, so it can give an error record of its own
(UNKNOWN_TYPE or BAD_FIELD), which follows the TRUNCATED record. A START while started has no effect
and its payload is skipped.

.. list-table::
   :header-rows: 1

   * - Error record bits
     - Field
   * - [63:60]
     - 0xF
   * - [59:56]
     - error code (1 MISSING_HEADER, 2 TRUNCATED, 3 UNKNOWN_TYPE, 4 BAD_FIELD)
   * - [55:40]
     - bits [63:48] of the offending word
   * - [39:32]
     - 0
   * - [31:0]
     - bits [31:0] of the offending word

The offending word of a TRUNCATED record is the header of the packet that was cut. That of a
MISSING_HEADER record is the first word of the run that it drops. The decoder holds
the load link until its error record has a FIFO word.


Waits
=====

Packets are taken in order, so the words behind a waiting word wait too.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Word
     - Waits while
   * - VECTOR or SCALE payload word, DESCRIPTOR
     - the loading buffer is not FREE, which lasts until the last pass of its previous slice has
       retired
   * - SCALE payload word
     - the sequencer reads the scale store in that cycle (R + C cycles at the start of each pass)
   * - MEMINIT header with valid fields
     - compute is not idle, that is, either buffer is not FREE
   * - word that causes an error record
     - no FIFO word is granted to the record
   * - any word
     - reset is asserted, and in the first cycle after it

START and CONFIG have no wait of their own.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Resource
     - Requests
     - Outcome
   * - scale store port
     - a sequencer read and a SCALE payload write in one cycle
     - The read is made and the write waits for the next cycle without a read. The two do not
       address the same word, because the sequencer reads only the computing buffer.
   * - row state, column partials, history
     - a compute read or write-back and a MEMINIT write
     - They cannot meet. The MEMINIT header waits until both buffers are FREE, and a buffer is FREE
       only after its last pass, write-backs included, has retired. No slice can start during the
       MEMINIT, because its descriptor comes after it. Each entry written is seen by all later
       slices and by no earlier one.
   * - row state, column partials, history
     - a compute read and a compute write-back of the same entry
     - They cannot meet. A row comes back one slice later at the earliest, and a column NCG passes
       later, both after the write-back.
   * - FIFO words
     - a pass and an error record asking in one cycle, or an error record while a pass waits
     - The error record is granted a word only in a cycle in which the sequencer asks for none. A
       pass that waits for words keeps asking and is served first. A pass held by the limit of four
       passes in flight does not ask, so an error record can be granted meanwhile. The error
       record's place relative to the records of passes is free, but it does not fall inside a
       record, and error records keep their order among themselves.
   * - loading buffer
     - a VECTOR or SCALE word for a buffer still COMMITTED or COMPUTING
     - The word waits until the buffer is FREE. A buffer being read is not written.
   * - slice context
     - a DESCRIPTOR while the loading buffer's slice still has passes in flight
     - The descriptor waits until that slice's last pass has retired, so a context in use does not
       change.
   * - temperature
     - a CONFIG while slices are committed or computing
     - The register changes at once. Committed and computing slices keep the value copied at their
       commit, and each later descriptor copies the new value.
   * - sequencer
     - a descriptor that commits during the last pass of the computing slice
     - The start cycle is free. The new slice follows with no gap when the commit reaches the
       sequencer before the next pass slot. A commit in the last cycle before the slot costs one
       idle cycle, and a later one starts the slice as soon as it reaches the sequencer. The
       records are the same either way, and all records of the earlier slice leave before those of
       the later one.
   * - load link
     - a packet other than START after reset
     - Dropped without effect, without a record and without a wait.
   * - load link
     - reset while a packet is on the link
     - Words that moved before the reset took effect are lost with all other state. The rest of the
       packet is dropped, because the decoder waits for START.
   * - result link
     - reset while a record is on the link
     - ``res_valid`` falls and the rest of the record is not sent. The next record begins with
       ``res_first``, by which the receiver discards the cut record.
   * - passes
     - reset while passes are in flight
     - The passes and their records are lost.


Reset
=====

``rst_n`` is synchronized by two flip-flops, and the second one's output is the synchronous reset of
the tile. Edges are rising edges of ``clk``. A0 is the first edge at which ``rst_n`` is sampled low
and D0 the first edge at which it is sampled high again. ``rst_n`` must stay low for at least two
cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Edge
     - Inside the tile
     - At the ports
   * - A0
     - first synchronizer stage falls
     - words may still move at A0 and at A1
   * - A1
     - synchronized reset asserts
     - ``ld_ready`` and ``res_valid`` low from A1 on
   * - A2
     - all control registers clear
     - no word moves at A2 or at any later edge up to D2
   * - D0
     - first synchronizer stage rises
     - ``ld_ready`` and ``res_valid`` low
   * - D1
     - synchronized reset releases
     - ``ld_ready`` and ``res_valid`` still low in the cycle after D1
   * - D2
     - first edge of normal operation
     - ``ld_ready`` may rise after D2
   * - D3
     - 
     - earliest edge at which a load word moves

A transfer can therefore take place at A0 and A1, the first two edges at which ``rst_n`` is sampled
low, and at no edge from A2 up to D2. A word that moves at A1 is lost with the rest of the state
when the registers clear at A2. ``res_valid`` rises only when a record exists, and no record exists
before the decoder has seen START.

.. list-table::
   :header-rows: 1

   * - State
     - After reset
   * - decoder
     - not started, waiting for a START header
   * - loading buffer
     - buffer 0
   * - buffers
     - both FREE, no slice committed or computing, no pass in flight
   * - pin registers, skid buffer, FIFO
     - empty
   * - result port registers
     - ``res_valid`` and ``res_first`` 0, ``res_data`` undefined
   * - allocator
     - all FIFO words free
   * - TEMPERATURE
     - 0x3FB8AA3B
   * - banks, scale store, row state, column partials, history
     - contents undefined, not cleared

The tile has one clock domain, so a reset of the tile resets all of it. The link partners are not
reset with it, and framing is restored by ``ld_first``, ``res_first`` and the START rule. A reset
loses all slices, records and the temperature. After a reset the host sends, in order:

1. START,
2. CONFIG, when the temperature is not the reset value,
3. MEMINIT of the amax history, and of the row state and column partials when the sums of a step
   are to be continued rather than started with ``row_first`` and ``col_first``,
4. the operands, scales and descriptor of each slice.
