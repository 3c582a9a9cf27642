Design review
=============

The plan was reviewed before design work by readers who had only the requirements and
the plan, and who worked concrete cases through it. A second reading of the plan added
the cases S1 to S6. Each finding below was checked against the plan and the kit, and the
specification carries the fix. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - Four lane errors and a header error in one cycle: the fifth record leaves 8 cycles after its element, over 7.
     - high
     - S record sources; a lane record reaches the port 8 - S = 2 cycles after its element; oldest first; output register beside the east pins.
     - ``make check-latency`` (every source failing in one cycle, dmg_ready high)
   * - R2
     - LVT clock cells give 441 ps of insertion, over 420.
     - high
     - Every clock-path cell SLVT; budget 15 + 85 + 20 + 260 = 380 ps.
     - ``make check-clocks`` (insertion from each PLL pin, func_hi and func_lo)
   * - R3
     - The tree builder clocks the 13 SRAM clock pins about 150 ps early on a tree of their own.
     - high
     - SRAM clock pins joined to the nearest register leaf net after the tree; skew script includes them.
     - ``make check-clocks`` (macro pins against the flop mean); hold buffers in the runs table
   * - R4
     - A reset of one domain alone leaves es_tready high, corrupts Gray pointers or makes a phantom AHB write.
     - high
     - Every crossing resets as a unit; each reset synchronized into every partner clock; aborted AHB requests clear their toggle.
     - bench ``test=resets``
   * - R5
     - A write in the first hclk cycle after release is lost behind a reset synchronizer.
     - medium
     - es_rst_n and ahb_hresetn used directly in their own domains.
     - bench ``test=resets`` (first-cycle accesses)
   * - R6
     - Switching pll_lo to pll_hi can produce a runt pulse.
     - high
     - Cross-coupled rate mux; select held until the mux reports.
     - ``make check-rate-switch``
   * - R7
     - Quiesce stopped records, so an error one cycle before the request left at +9.
     - high
     - Quiesce stops only the sources; the tracker acknowledges after the last registered record has left.
     - ``make check-latency`` (failures around the request); bench ``test=rate_switch``
   * - R8
     - A slice that gains the line in mid-slice reads entries it never wrote.
     - high
     - Ownership decided at launch; a non-owner is squashed at its first in-slice above neighbour and replayed.
     - case ``r8_short_then_long``
   * - R9
     - Removed bytes inside a wavefront substream shift every later row.
     - high
     - Scanner logs 32 removed-byte offsets per slice NAL; the parser corrects entry points; past the 33rd removed byte or the parser's give-up distance, and for a header that fills the log, a row starts where the row above ended, at the end position its engine reports.
     - cases ``r9_ep_in_substreams``, ``r9_ep_overflow``, ``ep_log_full_last_entry`` (test=review); ``ep_log_full_serial_row``, ``ep_far_entry_serial_row`` (test=serial_rows); ``ep_log_full_header`` (test=log_full_header); ``ep_log_full_far`` (test=entry_far, a 136 KB slice); ``ep_log_index_wrap`` (test=log_index_wrap, a slice 256 NAL indices after one with removed bytes); dispatcher unit bench, serial rows
   * - R10
     - A 4x4 block of +-1 coefficients gives 0.76 regular bins a cycle.
     - high
     - Bypass and terminate bins after a regular bin in the same cycle; four bypass bins a cycle.
     - model cycle count per class; bench ``test=workload``
   * - R11
     - One HEVC line stalls the next picture's rows.
     - high
     - Two HEVC lines, one per picture in flight.
     - case ``r11_wpp_pictures``
   * - R12
     - A row of skip CTUs overtakes the row above.
     - high
     - Row r+1 starts CTU c only after row r finished CTU c+1.
     - case ``r12_dense_skip_rows``
   * - R13
     - Two rows writing one unmasked word lose an update.
     - medium
     - One line entry per word, one writer per word.
     - cases ``r8_short_then_long`` and ``r12_dense_skip_rows``
   * - R14
     - West band row pieces under 14 um get no taps.
     - medium
     - bank0 flush west and north, bank1 flush south, one shared channel; short pieces blocked.
     - ``make check-floorplan``; placement in sign-off
   * - R15
     - Init table facing the keep-out; clock muxes placed inside it.
     - medium
     - Init table MY with pins east; PLL pins and muxes above the keep-out.
     - ``make check-floorplan`` (macro orientation, pin sides)
   * - R16
     - Hold buffers at 1,394 SRAM inputs were not counted.
     - medium
     - SRAM inputs from registers beside the macro; counted in the estimate.
     - FF hold in sign-off; hold buffers in the runs table
   * - R17
     - A different engine count changes SRAMs, slots and record sources.
     - medium
     - NUM_ENGINES stays 4 unless first synthesis calls for a reviewed change.
     - cell count per unit in the runs table
   * - R18
     - Asynchronously reset registers break full scan.
     - medium
     - Synchronous resets; non-scan flip-flops listed with reasons.
     - ``make check-scan``; chain report
   * - R19
     - With scan_en held in the flow, gated registers get no hold repair.
     - medium
     - The flow's constraints leave scan_en and test_mode free.
     - shift-mode hold at FF in sign-off
   * - R20
     - The concealment block had no copy of the core clock.
     - medium
     - core_clk_out on the east edge; integration notes give the mean arrival.
     - integration notes; sign-off timing of the generated clock
   * - R21
     - The logic budget left out skew; utilization defined differently; SDF* and ICG* barred.
     - low
     - Budget restated; utilization over the core less the keep-out; own dont-use list.
     - placed timing in the runs table; ``make check-floorplan``
   * - R22
     - An H.264 level category uses ten contexts, one more than a word.
     - medium
     - Two-word context window of 18 contexts.
     - model cycle count per class
   * - S1
     - A replayed slice finds its first bytes overwritten after the buffer wraps.
     - high
     - A non-owner's bytes are kept until it finishes; if the buffer fills while the oldest slice is a non-owner, it is squashed and replayed at once.
     - case ``review2_replay_wrap``
   * - S2
     - A younger slice takes the only H.264 line and an older non-owner waits for it forever.
     - high
     - A line is granted only if no older slice that may need it is in flight without it.
     - case ``review2_line_order``
   * - S3
     - A dependent segment needs above-row state that its independent segment never stored.
     - high
     - With dependent segments enabled, independent segments launch as line owners and pass the line on.
     - case ``review2_dependent_line``
   * - S4
     - 32x32 CTUs at 3840 wide need 276 words in the 256-word store.
     - high
     - 64 luma columns a word at every CTU size.
     - case ``review2_ctu32_uhd``
   * - S5
     - An asynchronous reset clear reaches running logic in another clock domain.
     - high
     - Resets entering another domain are synchronized on both edges and clear on that domain's clock.
     - bench ``test=resets``
   * - S6
     - One damage map serves two pictures in flight with no clearing rule.
     - medium
     - The map is a sticky union until software clears it; records carry the picture number.
     - case ``review2_map_pictures``
   * - S7
     - With one H.264 line, every slice longer than a row that was launched without the line is squashed and replayed as owner, one after another on one engine, while the other engines wait (h264_clean: 8 of 10 slices, review2_replay_wrap: all 12). A two-row HEVC wavefront slice holds its picture's line, so the next slice of that picture waits for all of it.
     - high
     - None yet. A younger slice could take the line while an older owner runs, starting unit m only after the older slice has passed m minus the picture width. This changes the architecture and needs its own review.
     - bench ``test=clean`` and ``test=review`` cycle counts; ``test=workload`` figure
