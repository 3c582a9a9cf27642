Propus-SED specification
========================

Propus-SED finds syntax errors in H.264 and HEVC elementary streams and tells the
concealment block which 16x16 blocks of a picture are damaged. It parses every slice
with CABAC as a decoder would, but reconstructs no pixels. After an error it drops the
rest of the slice and resumes at the next slice header that parses cleanly.

The block is one flat level, ``propus_sed``, in ASAP7 at 810 MHz (SS, 0.63 V, 100 C),
with about 50,000 standard cells and nine SRAM macros. Ports, registers, the record
format and the outcome of every request conflict are in the interface specification.
The syntax that the engines and the header parser decode is in the syntax specification.

Scope
-----

We parse H.264 Main and High profile CABAC slices of frame and field pictures in 4:2:0,
and HEVC Main and Main 10 slice segments with wavefront parallel processing and
dependent slice segments, in pictures of at most 3840x2160. The standard is chosen by
``CTRL.standard``, because the NAL header alone does not tell the two apart.

A stream outside this scope is never passed silently. CAVLC, MBAFF, tiles, 4:2:2 and
4:4:4, parameter-set IDs beyond the stored ones, and the other features that the syntax
specification lists as unsupported give a damage record of cause 4 (unsupported) for the
slice. The slice is then treated as lost, so the tracker's gap record covers its blocks.

Data flow
---------

The stream enters on the west edge, is scanned and buffered, parsed into slices,
decoded by the engines, and leaves as damage records on the east edge.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - job
   * - stream ingress
     - ``sed_es_ingress``
     - es_clk, core
     - AXI4-Stream slave and a 16-word asynchronous FIFO of 37-bit words
   * - start-code scanner
     - ``sed_scanner``
     - core
     - 4 bytes a cycle, start codes, emulation-prevention removal with a log of the removed bytes, NAL index, packing to 128-bit words
   * - bitstream buffer
     - ``sed_bsbuf``
     - core
     - two banks, circular over 512 words, read arbiter for the parser and the engines, free space
   * - header parser
     - ``sed_hdr_parser``
     - core
     - parameter sets and slice headers of both standards, header checks, entry points corrected for removed bytes, slice descriptors
   * - dispatcher
     - ``sed_dispatch``
     - core
     - slice queue, engine choice, stream order, wavefront waits, line ownership, squash and replay, retirement in stream order
   * - CABAC engine (x4)
     - ``sed_engine``
     - core
     - bin decoder, context store with forwarding, context initialization, syntax sequencer, bitstream window
   * - range checker (x4)
     - ``sed_range_check``
     - core
     - one lane beside each engine, tests each element, forms the engine's record
   * - init table
     - ``sed_ctx_init_table``
     - core
     - AHB-loaded (m, n) table, read arbiter, context state computation, broadcast bus
   * - checkpoint and line store
     - ``sed_ckpt_line``
     - core
     - context checkpoints and above-row neighbour state, arbiter
   * - slice-address tracker
     - ``sed_tracker``
     - core
     - stream order, gaps and overlaps, damage map, record output
   * - AHB-Lite slave
     - ``sed_ahb_regs``
     - hclk, core
     - registers, counters, init-table staging, handshakes to the core
   * - clocks and resets
     - ``sed_clk_rst``
     - all
     - glitch-free rate mux, scan clock muxes, reset synchronizers, rate controller

Every unit boundary is registered, and no path runs through two units in one cycle.
Buses that cross the keep-out are registered on both sides.

The bitstream buffer has five readers, the parser and the four engines, and one
round-robin arbiter beside its banks. The grant (``rd_gnt``) comes from a register, so the
request and the grant each cross the die in a cycle of their own. A reader keeps
``rd_wpos`` steady while ``rd_req`` is asserted, and may drop a request that is not yet
granted (a stopped or restarted job). A grant counts only if ``rd_req`` is still asserted
in the grant cycle. Otherwise the buffer reads nothing for it. The word returns on
``rd_data`` with ``rd_valid`` exactly ``BS_READ_LATENCY`` (4) cycles after the grant. The
first grant comes two cycles after the request, and a reader is granted at most every
second cycle. A write waits one cycle when a granted read takes its bank.

Engines
-------

``NUM_ENGINES`` is 4. Each engine decodes one regular bin per cycle. The bin loop holds
the range, the offset, the context states of the current element and the bitstream
window in flip-flops. In one cycle it looks up rangeLPS, subtracts and compares,
renormalizes by the leading zeros of the new range, shifts new bits from the window and
updates the state. Nothing from an SRAM output enters this loop in the same cycle.

The sequencer names the context words of the next element one or two cycles ahead. They
are read from the engine's 128x64 register file into a two-word window of 18 contexts,
which holds every context set that one element uses. H.264 coeff_abs_level_minus1 uses
ten contexts, one more than a word. Back-to-back bins on one context use the updated
state from the window, and a word still on its way to the write port is forwarded into
the window when it is read again.

A bypass or terminate bin that directly follows a regular bin is decoded in the same
cycle (H.264 coefficient and mvd signs, end_of_slice_flag), and runs of bypass bins take
up to four a cycle. The reference model counts cycles under exactly these rules for each
syntax class. The sustained workload must reach 0.8 regular bins per engine per cycle,
which is 4 x 0.8 x 810 MHz = 2.59 Gbin/s. The testbench reports it as
``engine_bins_per_kcycle``, regular bins per engine per 1,000 core cycles from the first
stream word to ``STATUS.idle``.

Slices, rows and lines
----------------------

A slice is launched as soon as its header is parsed and an engine is free, before older
slices have finished. The parser numbers slices in stream order (8 bits), and the
dispatcher retires them in that order to the tracker. Contexts come from the init table,
or from a checkpoint for a dependent slice segment or a wavefront row.

HEVC wavefront rows of one slice run on consecutive engines. Row r+1 starts after row r
has finished its second CTU and saved its checkpoint. It starts CTU c only after row r
has finished CTU c+1, through a CTU counter per row in the dispatcher. Entry points count
emulation-prevention bytes, so the parser subtracts the removed bytes that the scanner
logged, up to 32 offsets per slice NAL.

The entry point of row r+1 ends the data of row r, unless the NAL ends first. The entry
often arrives after row r has been launched, so the dispatcher sends it to row r's engine
once the parser has corrected it. Row r+1 is launched only after that. The parser
requests the entries of a slice one at a time, the first once the dispatcher has taken
the slice and the parser has counted the removed bytes of its header. It releases an
entry once the scanner has written two words past it, or at once if the scanner has
already done so when the entry is requested.

Until its entry arrives, row r never reads the buffer word that holds its data end. It
reads only while the parser holds that entry waiting for the scanner, and then at most
to eight words behind the scanner's write position. The entry then lies at most a word
behind that position, and the margin covers the release and the register stages between
the parser and the engine at the scanner's highest rate of one word a cycle. Otherwise
row r reads nothing, because its end can lie in its first word. A row launched with the
scanner already past its entry point therefore starts to decode only when the entry
arrives, once the parser has counted the header's removed bytes (one a cycle) and read
the offset. A row held in this way never stops the stream, because the parser's own hold
on the entry-point words is older and its give-up (below) releases the entry first.

A row whose entry point lies at or past the NAL end fails at its first bit, so it is
launched only once the row above has ended cleanly, and a truncated slice sends one lane
record.

Some rows cannot start from their entry point, and run serially instead: a row starts
where the row above ended, once that row has ended, without wavefront overlap. This
happens in three cases.

- The entry point lies after the 33rd removed byte of the NAL, which the log does not
  hold. The parser sends that entry and every later one of the slice as serial.
- The entry lies so far into the slice data that the scanner writes 508 words past the
  entry-point words, which the parser still holds, before it reaches the entry. The
  parser gives up to avoid filling the buffer and sends the remaining entries of the
  slice as serial. From then on it reads no further offsets and lets go of the
  entry-point words. A slice can have more serial rows than the dispatcher's entry queue
  (four entries) holds, and the row that frees a queue place may need the buffer space
  that those words occupy, so holding them would stop the stream.
- The log is full when the parser has read the slice segment header: the header alone
  holds more than 32 removed bytes, or the scanner, running ahead, has already logged the
  33rd removed byte of the slice data. The parser sends no entry points and sets bit 0 of
  the descriptor's ``spare`` field, and every row of the slice runs serially. Which of
  this case and the first one a slice meets, when its NAL holds more than 32 removed bytes
  after its header, depends on how far the scanner runs ahead; both give the same records.

Each engine reports how far it has decoded, in bytes from the job's start up to the end
of the byte that holds the last bit taken. When a row's done arrives this is where its
substream ended, after end_of_subset_one_bit and its byte alignment (or after
end_of_slice_segment_flag and the trailing bits). The dispatcher adds the start of the
last row launched to the count it sees with that row's done, and starts a serial row
there, with a free CTU limit and the row checkpoint saved by the row above.

While a serial row waits, the buffer keeps every word from the decode position of the
row above on, which only moves forward. A row longer than the buffer therefore never
pins its own start. A serial row is not launched below a row that failed, as for any
other row.

.. list-table::
   :header-rows: 1

   * - transfer
     - field
     - meaning
   * - parser to dispatcher, ``entry_t``
     - ``serial``
     - the row starts where the row above ends, and ``start`` is unused
   * - parser to dispatcher, ``slice_desc_t``
     - ``spare[0]``
     - the removed-byte log was full when the header had been read, every row runs
       serially and no entry is sent
   * - engine to dispatcher, ``decode_bytes[19:0]``
     - (port)
     - bytes from the job's start to the end of the byte that holds the last bit taken, one
       cycle late, 0 from the cycle after the launch is taken, held after the done
   * - dispatcher to engine, ``row_end_t`` with ``row_end_valid``
     - ``bounded``
     - the row below has an entry point, and ``end_pos`` (that entry, or the NAL end before
       it) ends this row's data. It is 0 when the row below runs serially.

The reference model runs every row of a NAL with more than 32 removed bytes serially,
where the RTL may use the entries before the 33rd removed byte. Both give the same records
and counters on legal streams, and only the cycle count differs. ``make model-rtl``
compares the parser's entries with these rules on every test case.

Context selection within a slice needs the above row's state (HEVC: CtDepth and
cu_skip_flag; H.264: about 120 bits per macroblock, mostly mvd magnitudes). This state
is kept in the checkpoint and line store. HEVC has two lines, one for each of two
pictures in flight. H.264 has one. The following rules decide who writes a line.

- Ownership is decided when a slice is launched. A slice that owns a line writes it from
  its first macroblock or CTU. Wavefront rows of one slice share their slice's line.
- A line is granted at launch only if no older slice that may still need it is in
  flight without it. A squashed slice therefore finds the line free once it is the oldest,
  and an older non-owner can never wait for a younger owner.
- A slice without a line is squashed when it reaches its first macroblock or CTU whose
  above neighbour lies in its own slice, even if it has become the oldest, and it is
  replayed from its start as owner. Slices shorter than one picture row never need this.
- When dependent_slice_segments_enabled_flag is set, an independent segment is launched
  only as line owner, and it passes the line to its dependent segments until the slice
  ends.
- The bitstream buffer keeps every byte from the oldest in-flight slice's start on, and
  a non-owner's bytes from its start until it finishes. If the buffer fills while the
  oldest slice is a non-owner, that slice is squashed at once and replayed as owner, so a
  long first row cannot hang the stream.

After an error the engine stops, and decoding resumes at the next slice header that
parses cleanly. A dependent segment whose independent segment failed is not decoded and
gets an inherited record.

Records and the damage map
--------------------------

Records have S = NUM_ENGINES + 2 = 6 sources that can fire in one cycle: the four lanes,
the header parser and the tracker's gap and overlap check. The port sends one record a
cycle, oldest failing element first, so a lane record must reach ``dmg_valid`` within
8 - S = 2 core cycles after its failing element is registered. The lane forms the record
in its output register and the tracker's output register sits beside the east pins, so
the sixth record of one cycle leaves at +7. The damage map update is a read-modify-write
on the map's own port and is off this path. The record rules and fields are in the
interface specification, section Damage records.

The damage map holds one bit per 16x16 block of a 3840x2160 frame (32,400 bits in 253
words). A bit stays set until software clears the map. With two HEVC pictures in flight
the map is the union of both, and the records carry the picture number.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
   * - ``u_bsbuf.u_bank0``, ``u_bank1``
     - fakeram_256x128
     - stream buffer, 512 words, word address bit 0 selects the bank
   * - ``u_init.u_ram``
     - fakeram7_256x256
     - four sets of 1,024 (m, n) pairs, 16 pairs a word
   * - ``u_ckpt.u_ram``
     - fakeram_256x128
     - HEVC: two lines at 64 luma columns a word and four checkpoints; H.264: one line of one macroblock column a word (240 words)
   * - ``u_tracker.u_map``
     - fakeram_256x128
     - damage map
   * - ``u_engine[i].u_ctx``
     - fakeregfile_128x64
     - 128 words of 9 contexts of 7 bits (1,152 slots)

The fakerams have no write mask, so every line-store entry has a word of its own and no
word is shared by two writers. HEVC line words hold 64 luma columns at every CTU size, so
two lines take 2 x 3840 / 64 = 120 words even with 16x16 or 32x32 CTUs. An engine
collects the CTUs of one word before writing it, carries a partial word into a dependent
segment, and a wavefront row waits for the whole word above. At one CTU column a word,
32x32 CTUs at 3840 wide would take 2 x 120 + 36 = 276 words, more than the 256 there are.

Every SRAM input comes from a register placed beside the macro, and read data is
registered in the cycle it arrives, after at most a two-way mux. The fakeram Liberty
views are typical only, so their timing is derated by 10%, and every figure that rests
on them is an estimate.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - reaches
   * - pll_hi
     - 1234.5 ps
     - 37.1 ps
     - core in func_hi
   * - pll_lo
     - 2469.1 ps
     - 74.1 ps
     - core in func_lo
   * - es_clk
     - 4 ns
     - 120 ps
     - stream ingress
   * - hclk
     - 5 ns
     - 150 ps
     - AHB slave
   * - scan_clk
     - 10 ns
     - 300 ps
     - every scan flip-flop in shift

Hold uncertainty is 10 ps on every clock. pll_lo is edge-aligned with pll_hi, and paths
between the two are timed. The two enter a glitch-free mux: each branch is a clock gate
whose enable comes through a two-stage synchronizer on its own clock's falling edge. The
synchronizer's input is that branch's select AND NOT the other branch's enable, so a
branch starts only after the other has stopped. The gated clocks are ORed and feed the
core scan mux (``test_mode`` selects ``scan_clk``). The es and AHB domains have scan muxes
of their own. One tree is built from the core scan mux output, and ``core_clk_out`` is a
buffered copy of that point.

.. list-table::
   :header-rows: 1

   * - mode
     - core clock
     - case analysis
   * - func_hi
     - pll_hi
     - test_mode 0, scan_en 0, pll_lo branch held off
   * - func_lo
     - pll_lo
     - test_mode 0, scan_en 0, pll_hi branch held off
   * - shift
     - scan_clk
     - test_mode 1, scan_en 1

A rate switch is requested through ``RATE``. The rate controller asks the scanner, the
dispatcher and the engines to stop, and the tracker acknowledges once every record whose
failing element is already registered has left. A record held by ``dmg_ready`` low keeps
the switch waiting. The controller then flips the select, waits until the mux reports the
new clock, releases the units and clears ``STATUS.rate_busy``. No core clock pulse may be
shorter than 617 ps in either direction.

Resets
------

Each domain has its own reset input.

- ``es_rst_n`` and ``ahb_hresetn`` are asserted asynchronously and released
  synchronously by their sources, as AXI4-Stream and AHB require. Each reaches its domain
  through a two-stage synchronizer of its assertion, ANDed with the pin, so every register
  of the domain sees the reset begin at a clock edge and end with the pin, and the first
  transfer after release is accepted. While the pin is low it also holds ``es_tready`` low,
  or ``ahb_hreadyout`` high and ``ahb_hresp`` low, ahead of its synchronizer. ``test_mode``
  bypasses both synchronizers.
- ``core_rst_n`` is asynchronous and reaches the core through a two-stage synchronizer on
  the core clock, on both edges, so every core register sees the reset begin and end at a
  core clock edge. Only the pll_lo request and enable of the rate mux take the pin
  directly, so that a reset also restarts a core clock stopped by a switch. ``test_mode``
  bypasses the synchronizer.
- A reset reaching a partner domain goes through a two-stage synchronizer in the partner
  clock, on both edges. The partner's side of the FIFO or handshake is then cleared on one
  of its own clock edges, never asynchronously, so running logic in the partner domain
  sees no reset edge inside its setup window.

What each reset alone does:

- ``es_rst_n``: ``es_tready`` is low while ``es_rst_n`` is low, and the FIFO's write
  side starts to clear at the third es_clk edge after the pin falls. The read side stops
  reading when it sees the write side go down and clears two core clock edges later.
  Words in the FIFO are dropped. The FIFO then presents an end marker, so the NAL in
  progress ends at the last word the scanner took, and the scanner resumes at the next
  start code. Other units are untouched.
- ``ahb_hresetn``: the AHB slave returns to idle. A request waiting for the core is
  aborted and its request falls on both sides, so the core performs no phantom write.
  The core side of the register block is reset with it, so ``CTRL``, ``RATE`` and the
  counters return to their reset values. Streaming stops, and a core running on pll_lo
  switches back to pll_hi.
- ``core_rst_n``: every core unit clears. ``dmg_valid`` is low, es words are no longer
  accepted once the synchronized reset reaches the es domain (two es_clk edges, and words
  taken in those edges are dropped with the FIFO), and AHB accesses to core resources end
  with an ERROR response until the core is out of reset. ``STATUS`` stays readable and
  shows ``core_in_reset``.

Each reset must be held for at least 100 ns. This covers the reset's own synchronizer,
two edges of the slowest partner clock (hclk, 5 ns) through a two-stage synchronizer, the
clearing pipelines behind it, and the core clock at either rate, with a wide margin.

Registers take synchronous resets, because no ASAP7 scan flip-flop has a reset pin. The
non-scan flip-flops are:

.. list-table::
   :header-rows: 1

   * - flip-flops
     - reason
   * - core, stream and AHB reset synchronizers
     - the first stage samples an asynchronously asserted reset pin
   * - crossing synchronizers (``sed_sync``)
     - a scan path through a synchronizer's first stage would make it a chain end on a metastable flop
   * - rate mux enable synchronizers
     - they run ahead of the scan mux, on the PLL clocks

Floorplan
---------

The die is a rectangle 1.4 times as wide as it is tall, sized so that the standard
cells (scan flip-flops included) and the macros fill 53% of the core less the keep-out.
With about 6,000 um2 of cells and 9,535 um2 of macros the core area is
(6,000 + 9,535) / 0.53 + 900 = 30,200 um2, which gives about 206 x 147 um. The 30 x 30 um
keep-out is centred 35% of the width in from the west edge at mid height (about x 57 to
87, y 58.5 to 88.5). It has a hard placement blockage and routing blockages on M1 to M3.
A channel 5 um wide with the same blockages runs from the middle of its north edge to the
die's north edge, so that the chip can reach the monitor on M1 to M3. The flow derives all of this from the synthesized area, and the floorplan notes give the
final figures.

Timing budget
-------------

At 1234.5 ps the core keeps, after 37 ps of uncertainty, about 30 ps of local skew,
70 ps of clock-to-output, 25 ps of setup, 18 ps for the scan mux in front of each
flip-flop and a 5% derate, about 1,000 ps of logic at SS. A path out of an SRAM keeps
about 820 ps after the derated 240 ps access. A wire across the die costs about 150 ps
with buffers.

The clock budget from a PLL pin is about 15 ps of wire, 85 ps through the rate and scan
muxes, 20 ps for a unit clock gate and 260 ps in the tree, 380 ps against the 420 ps
limit. Every clock-path cell is SLVT. The tree is bounded to 60 ps of skew, under the
80 ps limit, and our skew figure includes the macro clock pins.

Damage records share the core clock with the concealment block. Their output delay is
45% and the ready input delay 40% of the core period: 556 ps and 494 ps at 810 MHz,
1,111 ps and 988 ps at 405 MHz.

Power
-----

For IR analysis each 256x256 macro counts 2.0 mW, each 256x128 1.2 mW and each 128x64
0.8 mW, at 810 MHz. The static drop must stay within 3% of the supply on each rail.

Verification
------------

The reference model generates random but legal syntax of both standards, encodes it with
CABAC, packs NAL units with emulation prevention, injects errors, and predicts every
record, counter and map word. The self-checking testbench reads the cases it writes,
loads the init table over AHB, drives the stream with random gaps and checks every
record. Our own scripts cover what the sign-off command does not measure: skew and
insertion delay in both functional modes, the SLVT share, a scan shift through every
chain, a four-state reset simulation with a sweep of the stream and AHB reset phases, the
record latency, the rate switch's shortest pulse, and the floorplan and scan targets.
