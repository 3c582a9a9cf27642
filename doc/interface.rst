Propus-SED interface specification
==================================

Propus-SED takes an H.264 or HEVC elementary stream on an AXI4-Stream port, is set up
and read over AHB-Lite, and sends 64-bit damage records to the concealment block on a
valid/ready port that shares the core clock. This note gives what is seen at those ports
and in the registers, fully enough to write a testbench without the RTL. The internal
design is in the specification, and the syntax that is decoded is in the syntax
specification.

Ports
-----

Every input is sampled on the rising edge of the clock named in the table. The core
clock is ``pll_hi`` or ``pll_lo``, as selected by ``RATE``, and ``core_clk_out`` is a
copy of it.

.. list-table::
   :header-rows: 1
   :widths: 18 8 6 12 56

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``es_clk``
     - in
     - 1
     -
     - stream clock, 250 MHz, asynchronous to every other clock
   * - ``es_rst_n``
     - in
     - 1
     - es_clk
     - stream domain reset, active low, released synchronously to ``es_clk``
   * - ``es_tdata``
     - in
     - 32
     - es_clk
     - four stream bytes, byte k on bits 8k+7 to 8k, byte 0 first
   * - ``es_tkeep``
     - in
     - 4
     - es_clk
     - bit k high when byte k is part of the stream
   * - ``es_tlast``
     - in
     - 1
     - es_clk
     - the word ends a NAL unit
   * - ``es_tvalid``
     - in
     - 1
     - es_clk
     - the word is valid
   * - ``es_tready``
     - out
     - 1
     - es_clk
     - the block takes the word at this edge if ``es_tvalid`` is high
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 200 MHz, asynchronous to every other clock
   * - ``ahb_hresetn``
     - in
     - 1
     - hclk
     - AHB domain reset, active low, released synchronously to ``hclk``
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - slave select
   * - ``ahb_haddr``
     - in
     - 16
     - hclk
     - byte address within the block
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - transfer type; NONSEQ and SEQ start a transfer, IDLE and BUSY do not
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - write when high
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - must be 2 (word); other sizes get an ERROR response
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - the previous transfer on the bus ends in this cycle
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - low while the block extends a data phase
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - ERROR response when high
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - read data in the last cycle of a read data phase, 0 otherwise
   * - ``pll_hi``
     - in
     - 1
     -
     - core clock for the high rate, 810 MHz
   * - ``pll_lo``
     - in
     - 1
     -
     - core clock for the low rate, 405 MHz, divided from the same PLL and edge-aligned with ``pll_hi``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted and released at any time
   * - ``core_clk_out``
     - out
     - 1
     -
     - the core clock, for the concealment block
   * - ``dmg_valid``
     - out
     - 1
     - core
     - a damage record is on ``dmg_data``
   * - ``dmg_ready``
     - in
     - 1
     - core
     - the concealment block takes the record at this edge if ``dmg_valid`` is high
   * - ``dmg_data``
     - out
     - 64
     - core
     - damage record
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - ``test_mode``
     - in
     - 1
     - static
     - high in scan test: every domain runs on ``scan_clk``
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - shift enable of the 16 chains
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - chain outputs, held low while ``test_mode`` is low

The record port is timed against the core clock at the block's registers. Outputs are
valid 45% of the core period after the clock and ``dmg_ready`` must arrive within 40% of
it (556 ps and 494 ps at 810 MHz, 1,111 ps and 988 ps at 405 MHz).

Normal operation
----------------

After reset the core runs on ``pll_hi`` with ``CTRL.enable`` low, so the block takes at
most 17 stream words, which fill its input FIFO and the FIFO's output register, and then
holds ``es_tready`` low.
Software loads the init table, writes ``CTRL`` with the standard and ``enable`` set, and
streams the elementary stream. Slices are decoded, every failure leaves as a damage
record, and the damage map collects the damaged blocks. ``STATUS.idle`` rises when the
FIFO and the scanner hold no word, no slice is in flight and no record is waiting.

A testbench follows the same order: reset, init table load, ``CTRL``, stream, wait for
``STATUS.idle``, then check the records, the counters and the map.

Stream input
------------

The port is an AXI4-Stream slave. A word is taken at a rising edge of ``es_clk`` where
``es_tvalid`` and ``es_tready`` are both high. ``es_tvalid`` must not wait for
``es_tready``, and a valid word must stay unchanged until it is taken.

- Byte k of a word is ``es_tdata[8k+7:8k]``. Byte 0 comes first in the stream, and the bits
  of a byte are consumed most significant first.
- A byte whose ``es_tkeep`` bit is low is a null byte and is dropped. Any keep pattern is
  allowed, including none.
- ``es_tlast`` ends the current NAL unit after the word's last kept byte. A NAL unit also
  ends at the next start code, so ``es_tlast`` is optional.
- Start codes (``00 00 01``, with any number of leading zero bytes) and emulation
  prevention bytes (the ``03`` of ``00 00 03``) are removed as the standards define. An
  ``03`` after ``00 00`` that is followed by a byte above ``03`` is kept as data. Three
  zero bytes end the NAL unit, and the bytes after them up to the next start code are
  dropped. Trailing zero bytes are removed after the emulation prevention bytes, so
  ``cabac_zero_words`` and the zeros before a start code or ``es_tlast`` are not part of
  the NAL unit. An empty NAL unit between two start codes counts in ``NAL_COUNT``, and in
  HEVC it is a header error (cause 3).
- The standard comes from ``CTRL.standard``, because the NAL header does not tell H.264
  from HEVC. It may only be changed while ``STATUS.idle`` is high.

``es_tready`` is low while ``es_rst_n`` is low, while the core reset is seen in the
stream domain, and while the FIFO is full. With ``CTRL.enable`` low the scanner takes no
words, so ``es_tready`` falls once the FIFO holds 17 words (16 entries and its output
register). The stream is never throttled for any other reason, but a full bitstream
buffer or a quiesced scanner (during a rate switch) also fills the FIFO.

AHB-Lite registers
------------------

The slave decodes ``ahb_haddr[15:0]`` and takes only word transfers. Reads of an
undefined address return 0 with OKAY, writes to it are ignored with OKAY, and so are
writes to a read-only register and reads of ``INIT_ADDR``. A transfer with ``ahb_hsize``
other than 2 gets the two-cycle ERROR response and has no effect.

.. list-table::
   :header-rows: 1
   :widths: 16 16 10 14 44

   * - offset
     - name
     - access
     - reset value
     - contents
   * - 0x0000
     - ID
     - RO
     - 0x5345_4401
     - block identifier
   * - 0x0004
     - CTRL
     - RW, core
     - 0
     - control, fields below
   * - 0x0008
     - STATUS
     - RO, core
     - 0x0000_0008 in reset
     - status, fields below
   * - 0x000C
     - RATE
     - RW, core
     - 0
     - bit 0: requested core rate, 0 for ``pll_hi``, 1 for ``pll_lo``
   * - 0x0010
     - NAL_COUNT
     - RO, core
     - 0
     - NAL units seen (start codes), wrapping at 32 bits
   * - 0x0014
     - SLICE_COUNT
     - RO, core
     - 0
     - slices and slice segments retired in stream order
   * - 0x0018
     - RECORD_COUNT
     - RO, core
     - 0
     - damage records taken by the concealment block
   * - 0x001C
     - BIN_COUNT
     - RO, core
     - 0
     - regular bins of retired slices, all engines, squashed attempts not counted
   * - 0x0020
     - CYCLE_COUNT
     - RO, core
     - 0
     - core cycles with ``CTRL.enable`` high and ``STATUS.idle`` low
   * - 0x0040 to 0x005C
     - INIT_DATA0 to 7
     - RW
     - not reset
     - 256-bit staging word for the init table, INIT_DATA0 holds bits 31 to 0
   * - 0x0060
     - INIT_ADDR
     - WO, core
     -
     - bits 7 to 0: init table word that receives the staged 256 bits
   * - 0x1000 to 0x1FFC
     - MAP
     - RO, core
     -
     - damage map, word w = (offset - 0x1000) / 16, bits 32k+31 to 32k with k = offset bits 3 to 2

All counters count in the core clock domain, so a read returns the value at the cycle
the core serves the read.

.. list-table:: CTRL fields
   :header-rows: 1
   :widths: 10 20 10 60

   * - bit
     - field
     - reset
     - meaning
   * - 0
     - standard
     - 0
     - 0 H.264, 1 HEVC
   * - 1
     - enable
     - 0
     - 1 lets the scanner take stream words
   * - 2
     - map_clear
     - 0
     - writing 1 clears the damage map; reads as 0. Ignored while ``STATUS.map_clear_busy`` is 1

.. list-table:: STATUS fields
   :header-rows: 1
   :widths: 10 20 70

   * - bit
     - field
     - meaning
   * - 0
     - idle
     - no word in the FIFO or the scanner, no slice in flight, no record waiting and no map update pending (free while a NAL unit is open)
   * - 1
     - rate_lo
     - the core runs on ``pll_lo``
   * - 2
     - rate_busy
     - a rate switch is requested or running; 1 from the completion of a ``RATE`` write that changes the rate
   * - 3
     - core_in_reset
     - the core is in reset, as seen in the AHB domain
   * - 4
     - map_clear_busy
     - a map clear is running; 1 from the completion of the ``CTRL`` write that starts it

Transfer timing
~~~~~~~~~~~~~~~

``ID``, ``INIT_DATA``, undefined addresses, writes to read-only registers and reads of
``INIT_ADDR`` complete with no wait state. A "core" access is carried to the core clock
by a request and answer handshake and holds ``ahb_hreadyout`` low until the core answers.
A ``CTRL``, ``STATUS``, ``RATE`` or counter access takes 4 wait states on ``pll_hi``
and 5 on ``pll_lo``. A synchronized
answer can take one more where it meets an ``hclk`` edge. A ``MAP`` read and an
``INIT_ADDR`` write take about as many again as the tracker or the init table needs to
answer, in ``hclk`` cycles. Only one core access is outstanding, so every access
completes in bus order, and a write has taken effect in the core when its transfer
completes. Any transfer, the first included, may be a core access, and a core access
started within a few cycles of another waits a few cycles more for the previous handshake
to settle.

While the core is in reset (``STATUS.core_in_reset`` = 1), every core access except a
``STATUS`` read ends with the two-cycle ERROR response: one cycle with ``ahb_hresp`` high
and ``ahb_hreadyout`` low, then one with both high. A ``STATUS`` read completes with OKAY
and returns 0x0000_0008.

Init table
----------

The init table holds 256 words of 256 bits. Word ``set * 64 + (ctx >> 4)`` holds context
``ctx`` of init set ``set``. Pair j (0 to 15) of a word is bits 16j+15 to 16j, with the
signed 8-bit m in the upper byte and the signed 8-bit n in the lower byte, for context
``(word % 64) * 16 + j``.

.. list-table::
   :header-rows: 1

   * - set
     - H.264
     - HEVC
   * - 0, 1, 2
     - cabac_init_idc 0, 1, 2 (P and B slices)
     - initType 0, 1, 2
   * - 3
     - I and SI slices
     - unused

For HEVC, software converts each initValue into m = slopeIdx * 5 - 45 and
n = (offsetIdx << 3) - 16. An engine then computes, for both standards,
preCtxState = Clip3(1, 126, ((m * Clip3(0, 51, SliceQpY)) >> 4) + n), valMPS = 1 when
preCtxState > 63, and pStateIdx = valMPS ? preCtxState - 64 : 63 - preCtxState.

A word is loaded by writing ``INIT_DATA0`` to ``INIT_DATA7`` and then ``INIT_ADDR``. The
staging registers are not changed by the load, so words that share most bits can be
loaded by rewriting only the registers that differ. The table is not cleared by any reset
and holds no defined value after power-up, so software loads all 256 words once.

Damage map
----------

Bit b of the map stands for 16x16 block b in raster order of a 3840-wide frame: 240
blocks a row, 135 rows, 32,400 bits. Map word w bit i is block 128w + i, so words 0 to
253 are used and bits above 32,399 read as 0. A record's bits are set when its source
forms it, before the port takes it, and a record dropped by a core reset keeps them. A bit
stays set until a map clear, so the map is the union over every picture since the last
clear. The records carry the picture numbers. Header parser records (source 6) set no
bit, because a dropped slice has no picture geometry.

Record addresses are converted to blocks with the picture's geometry:

- H.264 frame picture, macroblock address a and width W macroblocks: block
  (a / W) * 240 + a % W.
- H.264 field picture: field row r is frame row 2r for the top field and 2r + 1 for the
  bottom field.
- HEVC CTU address: every 16x16 block inside the CTU that lies at least partly inside
  the picture.

The map is cleared only by ``CTRL.map_clear``. The clear runs in the background for
about 256 core cycles with ``STATUS.map_clear_busy`` high. No reset clears the map, and it
holds no defined value after power-up, so software clears it before the first stream.

Damage records
--------------

A record is taken at a rising edge of the core clock where ``dmg_valid`` and
``dmg_ready`` are both high. While ``dmg_valid`` is high and ``dmg_ready`` low, the record
stays unchanged. ``dmg_valid`` falls only after a transfer or at a core reset.

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - bits
     - field
     - meaning
   * - 63:60
     - cause
     - 1 element out of range, 2 decode error, 3 header error, 4 unsupported slice, 5 gap, 6 overlap, 7 inherited
   * - 59:57
     - source
     - lane 0 to 3 (the engine that decoded the element), 6 header parser, 7 tracker
   * - 56
     - standard
     - 0 H.264, 1 HEVC
   * - 55:48
     - picture
     - picture number, 0 for the first picture after reset and 1 more at each new picture in stream order
   * - 47:32
     - first
     - first damaged address (macroblock or CTU address in the picture)
   * - 31:16
     - last
     - last damaged address, inclusive
   * - 15:8
     - element
     - syntax element that failed, 0 if none
   * - 7:0
     - sequence
     - slice sequence number in stream order, 0 after reset

A decode error (cause 2) is a bin or binarization that no legal syntax gives, slice data
that ends before end_of_slice_flag, or end_of_slice_flag before the data ends. Slice data
that gives an initial offset of 510 or 511 is decoded on with the nine-bit registers, and
the records it gives are free.

Record rules
~~~~~~~~~~~~

- A slice or slice segment that is decoded and fails sends exactly one lane record
  (cause 1 or 2) from the lane of the engine that decoded the failing element, with first
  and last both the address of the macroblock or CTU that holds it. The slice is retired
  with last = that address - 1. In a wavefront slice the first failure in raster order
  is reported, and a failing row stops the rows below it. A row below that failed before
  it was stopped also sends its record.
- A header error (cause 3) drops the slice without using a sequence number. The record
  has source 6, first = last = 0xFFFF and the next sequence number. An unsupported slice
  (cause 4) is the same, with first = last = the slice's first address if it was parsed,
  else 0xFFFF.
- Dependent segments after a segment that was decoded and failed, up to the next
  independent segment, are not decoded. Each gives one inherited record (cause 7,
  source 7) with first = last = the segment's address, and the gap rule covers the rest.
  Dependent segments after a dropped segment, up to the next independent segment that is
  sent, are header errors (cause 3).
- Which engine decodes a slice depends on timing, so a testbench compares lane records
  (source below 6) with bits 59:57 cleared and checks that the source is below
  NUM_ENGINES.
- The tracker takes retired slices in stream order, per picture, with an expected address
  that starts at 0 for each picture. A slice whose first address is above it gives a gap
  record from the expected address to first - 1, and one below it gives an overlap
  record from first to expected - 1. The expected address then becomes last + 1 after a
  clean slice and last + 2 after a failed one, whose failing unit has its lane record.
- A new picture closes the previous one. If that picture's expected address is below its
  size, a gap record covers the rest, with the old picture's number and standard. Idle
  never closes a picture.
- Tracker records have source 7, element 0 and the sequence number of the slice that
  caused them.
- A new picture starts, in H.264, when first_mb_in_slice is 0 or any of frame_num,
  field_pic_flag, bottom_field_flag, pic_order_cnt_lsb and idr_pic_id differs from the
  previous slice, and in HEVC, when first_slice_segment_in_pic_flag is 1 or
  slice_pic_order_cnt_lsb differs.

Records leave in the order in which their failing elements were registered. Records of
one cycle leave in source order: lane 0 first, then the other lanes, the header parser
and the tracker. Because the order between engines depends on timing, a testbench
compares records as a multiset and checks the latency separately: without back-pressure
a record reaches ``dmg_valid`` at most 7 core cycles after its failing element is
registered.

Resets
------

Each domain has its own reset, and any one can be asserted alone. Each must be held low
for at least 100 ns. Once released, ``es_rst_n`` and ``ahb_hresetn`` must stay high for at
least three edges of their clock before they are asserted again.

The 100 ns cover the slowest chain of events that a reset starts. The core reset first
reaches the core through its own synchronizer, in at most three core edges (7.4 ns at
405 MHz), and the stream and AHB resets reach their own domains the same way, in at most
three edges of their own clock. A reset reaches a partner domain through a two-stage
synchronizer, in at most three edges of the partner clock, which is 15 ns for ``hclk``.
The partner then clears its side of the crossing, and in the AHB domain a waiting request
falls, which reaches the core in at most three core edges. A rate switch can stop the core
clock for up to 6.2 ns on the way. The whole chain is under 40 ns, so 100 ns leaves more
than twice that.

Core reset
~~~~~~~~~~

``core_rst_n`` reaches the core through a two-stage synchronizer on both edges. The core
enters reset at the second core clock edge after ``core_rst_n`` falls, its registers are
cleared at the next edge, and it leaves reset at the second core clock edge after
``core_rst_n`` rises. Where the pin changes within the setup window of an edge, the
synchronizer may take it one edge later. Only the rate mux's pll_lo request and enable
follow the pin at once. In scan test (``test_mode`` high) the reset follows the pin.

- The core clock returns to ``pll_hi`` within about 6 ns if it ran on ``pll_lo``, with no
  pulse shorter than 617 ps, and ``core_clk_out`` follows. ``RATE`` and ``STATUS.rate_lo``
  read 0 afterwards.
- ``dmg_valid`` is low from the third core clock edge after ``core_rst_n`` falls. Until
  then the record port works as outside reset, so a record shown before that edge stays
  unchanged and can still be taken at it.
- ``es_tready`` falls within three ``es_clk`` edges of the core's entry into reset and
  rises again within three ``es_clk`` edges of the core's release. Words taken in the
  edges before it falls are dropped with the FIFO.
- AHB core accesses end with ERROR from three ``hclk`` edges after the core's entry into
  reset until three ``hclk`` edges after the core's release. An access waiting for the
  core when the reset arrives ends with OKAY if the core answered first, and its effect
  took place. If it ends with ERROR, a write may or may not have taken effect.
- ``CTRL``, ``RATE`` and the counters return to their reset values, and the picture and
  sequence numbers restart at 0. The init table and the damage map keep their contents,
  and ``INIT_DATA`` is not changed.

AHB reset
~~~~~~~~~

``ahb_hreadyout`` is high and ``ahb_hresp`` low while ``ahb_hresetn`` is low. The pin
reaches the slave through a two-stage synchronizer, so the slave enters reset at the second
``hclk`` edge after the pin falls and its registers are cleared at the next edge. Where the
pin falls within the setup window of an edge, the synchronizer may take it one edge later.
Until then the slave goes on as outside reset, so ``ahb_hrdata`` can still show a read's
data, and a transfer in its data phase completes inside the slave (an ``INIT_DATA`` write
takes the word on ``ahb_hwdata``). The slave leaves reset with the pin, and the first
transfer after the release is accepted, in the first ``hclk`` cycle.

- The register file is one unit, so ``CTRL``, ``RATE`` and the counters also return to
  their reset values, within three core edges of the slave's reset. ``CTRL.enable``
  falls, so the scanner stops taking words, and a core on ``pll_lo`` switches back to
  ``pll_hi`` under the quiesce handshake.
- A core access in flight is abandoned. A write may or may not have taken effect, but the
  core never performs an access that the bus did not request, and an ``INIT_ADDR`` write
  that does take effect writes the staged word to the requested address.
- A core access started in the first cycles after the release waits, with
  ``ahb_hreadyout`` low, until the core side leaves its reset three core edges later.
- ``INIT_DATA`` is not reset, so a word being written to the table stays intact.
- The picture and sequence numbers and the stored parameter sets are kept.
- A map clear that has started runs to its end.

Stream reset
~~~~~~~~~~~~

``es_tready`` is low while ``es_rst_n`` is low. The pin reaches the FIFO's write side
through a two-stage synchronizer, so the write side enters reset at the second ``es_clk``
edge after the pin falls and starts to clear at the next edge, or one edge later where
the pin falls within the setup window of an edge. It leaves reset with the pin, and the
first word after the release is accepted. The source must drive ``es_tvalid`` low while
``es_rst_n`` is low, as AXI4-Stream requires. A word that it still offers at the first
three ``es_clk`` edges after the pin falls can be taken although ``es_tready`` is low.
Within three core edges of the write side's reset the read side clears, so the words in
the FIFO are lost. The NAL unit in progress ends at the last word that the scanner took,
and the scanner resumes at the next start code. The other units are not affected.

Requests that meet
------------------

Wherever two requests can reach one address or resource, the outcome is fixed here, or
the order is stated to be free.

Bitstream buffer
  The scanner writes word positions in order, and a reader may only read positions below
  the write position, so a read never meets the write of its own word. The scanner
  writes only while the write position is less than 512 words ahead of the oldest word
  still needed, so a write never overwrites a word that a slice in flight or its replay
  will read. A wavefront row that must start where the row above ended (see the
  specification, section Slices, rows and lines) keeps every word from the decode
  position of the row above until it starts. The header parser holds a wavefront slice's
  entry-point words only until it gives up on the entry points. A write and reads of
  other words in the same cycle are served in an order that is free.

Removed-byte log
  The header parser logs the removed bytes of two NAL units, one for each parity of the
  8-bit NAL index, and the scanner runs at most one NAL unit ahead of the parser. The
  scanner reports the start of every NAL unit on the transfer that carries its removed
  bytes, and that start clears the unit's log even when the unit has no removed byte. A
  slice's entry points therefore count only the removed bytes of its own NAL unit, never
  those of a unit with the same index 256 units earlier.

Init table
  An ``INIT_ADDR`` write is taken only between two engine initializations, ahead of any
  initialization that has not started. An initialization therefore reads every word
  either entirely before or entirely after the write. Which slices see a new table is
  not defined while slices are being launched, so software loads the table while
  ``STATUS.idle`` is 1.

Checkpoint and line store
  One request is granted a cycle, and the order among engines is free. Reads and writes
  of one word never meet: every line entry and checkpoint has a word of its own, a line
  word is written only by the slice that owned the line at launch, and a wavefront row
  reads a checkpoint or a line word only after the row above has passed it.

Damage map
  Record updates and ``MAP`` reads go through the tracker's single port one at a time. A
  read returns the word before or after any update, never a partial one, and four reads
  of one word are not atomic. After ``STATUS.idle`` reads 1, a ``MAP`` read shows every
  record sent so far. A clear removes the bits of every record whose update has
  finished. An update still waiting when the clear starts, and that of every record sent
  during the clear, is applied after the clear, so software clears the map while
  ``STATUS.idle`` is 1.

Record output
  Several sources can fail in one cycle. Their records leave one a cycle in the order
  given under Damage records. No record is dropped. Under back-pressure records wait in
  order in queues of two records for each lane, two for the header parser and two for
  the tracker, and the tracker stops taking retired slices before a queue could
  overflow, so a long low ``dmg_ready`` stops decoding.

Rate switch
  A ``RATE`` write that changes the rate sets ``STATUS.rate_busy`` and starts a switch.
  The scanner, the dispatcher and the engines stop at their next safe point, the tracker
  sends every record whose element was already registered (waiting for ``dmg_ready`` if
  needed), and then the core clock moves to the other PLL clock. It stops for at most
  6.2 ns on the way and shows no pulse shorter than 617 ps, and ``dmg_valid`` is low
  throughout. The units then resume, and ``STATUS.rate_busy`` falls with
  ``STATUS.rate_lo`` showing the new rate. The stream port keeps taking words until the
  FIFO is full. AHB accesses are served during the switch and wait only while the core
  clock is stopped. A ``RATE`` write during a switch takes effect after it, so writing 1
  and then 0 gives two complete switches. A core reset during a switch returns the core
  to ``pll_hi``.

AHB accesses
  Only one access is outstanding, and accesses complete in bus order.

Scan test
---------

``test_mode`` high selects ``scan_clk`` for all three domains and makes each domain's
reset follow its pin. ``scan_en`` shifts the 16 chains, which are stitched after
placement. The flip-flops below stay off the chains, because they sample a reset pin,
clear asynchronously or run on a clock ahead of the scan muxes.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - instance
     - flops
     - reason
   * - ``u_clk_rst.u_core_rst_sync``
     - 2
     - core reset synchronizer, sampling ``core_rst_n``
   * - ``u_clk_rst.u_es_rst_sync``, ``u_ahb_rst_sync``
     - 4
     - stream and AHB reset synchronizers, sampling ``es_rst_n`` and ``ahb_hresetn``
   * - ``u_clk_rst.u_hi_enable_sync``, ``u_lo_enable_sync``
     - 4
     - rate mux enables, on the falling edges of ``pll_hi`` and ``pll_lo`` ahead of the scan mux; ``u_lo_enable_sync`` clears asynchronously
   * - ``u_clk_rst.u_core_rst_es_sync``, ``u_core_rst_ahb_sync``, ``u_es_rst_core_sync``, ``u_ahb_rst_core_sync``
     - 8
     - crossing reset synchronizers
   * - ``u_clk_rst.u_branch_sync``
     - 4
     - rate mux enables seen in the core domain
   * - ``u_ahb.u_request_sync``, ``u_acknowledge_sync``
     - 4
     - AHB request handshake synchronizers
   * - ``u_ingress.u_sync_read_pointer``, ``u_sync_write_pointer``, ``u_sync_write_alive``
     - 22
     - stream FIFO synchronizers
