// Arithmetic bin decoder: range, offset and the bitstream window that feeds them.
module sed_engine_arith (
  input  logic clk,
  input  logic rst,
  input  logic clear,

  // WINDOW REFILL
  input  logic refill_valid,
  input  logic [31:0] refill_data,              // first bit in bit 31
  input  logic [5:0] refill_bits,               // 8, 16, 24 or 32
  output logic refill_ready,

  // COMMAND
  input  logic cmd_start,
  input  logic cmd_regular,
  input  logic cmd_bypass,
  input  logic cmd_terminate,
  input  logic cmd_follow_bypass,
  input  logic cmd_follow_terminate,
  input  logic [2:0] cmd_count,                 // bypass bins in a run, 1 to 4
  input  logic cmd_unary,                       // run stops after its first 0
  input  logic cmd_mps,
  input  logic [3:0][7:0] cmd_range_lps,
  input  logic [3:0][2:0] cmd_lps_shift,

  // RESULTS
  output logic cmd_ready,
  output logic bin,
  output logic follow_bin,
  output logic [3:0] bypass_bins,
  output logic [2:0] bypass_done,
  output logic terminate_bin,
  output logic last_bit,
  output logic [23:0] bits_read,
  output logic [7:0] next_bits
);

  // The window register lags by one shift. The bits used in a cycle are only recorded in
  // shift_q and taken off the window in the next cycle, so the late command never steers
  // the 65-bit shifter. head_q holds the top of the shifted window for the decoder.
  logic [8:0] range_q;
  logic [8:0] offset_q;
  logic [64:0] window_q;                        // before the pending shift
  logic [2:0][3:0] shift_q;                     // pending shift, three copies to split the shifter's load
  logic [9:0] head_q;                           // shifted window bits 64:55
  logic [6:0] count_q;                          // valid bits before the pending shift
  logic cmd_ready_q;
  logic refill_ready_q;

  assign cmd_ready = cmd_ready_q;
  assign refill_ready = refill_ready_q;
  assign last_bit = head_q[9];
  assign next_bits = head_q[8:1];

  // REGULAR BIN
  // Every quarter of the range is decoded from the registers, and range_q[7:6] picks one
  // afterwards, so the rangeLPS select is not in series with the subtract and compare.
  logic [3:0][8:0] quarter_rmps;
  logic [3:0][9:0] quarter_lps_sum;             // offset + rLPS - range, sign in bit 9
  logic [1:0] q_index;
  logic [7:0] rlps;
  logic [2:0] shift_lps;
  logic [8:0] rmps;
  logic is_lps;
  logic [8:0] lps_offset;
  logic [16:0] lps_extended;
  logic shift_mps;
  logic [8:0] mps_range;
  logic [8:0] mps_offset;
  logic mps_next_bit;
  logic [8:0] lps_range;
  logic [8:0] lps_offset_shifted;
  logic lps_next_bit;
  logic [8:0] regular_range;
  logic [8:0] regular_offset;
  logic [2:0] regular_used;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quarter_rmps[q] = range_q - {1'b0, cmd_range_lps[q]};
      quarter_lps_sum[q] = {1'b0, offset_q} + {2'b0, cmd_range_lps[q]} - {1'b0, range_q};
    end
  end

  assign q_index = range_q[7:6];
  assign rlps = cmd_range_lps[q_index];
  assign shift_lps = cmd_lps_shift[q_index];
  assign rmps = quarter_rmps[q_index];
  assign is_lps = ~quarter_lps_sum[q_index][9];
  assign bin = cmd_mps ^ is_lps;
  assign lps_offset = quarter_lps_sum[q_index][8:0];
  assign lps_extended = {lps_offset, head_q[8:1]} << shift_lps;

  assign shift_mps = ~rmps[8];
  assign mps_range = shift_mps ? {rmps[7:0], 1'b0} : rmps;
  assign mps_offset = shift_mps ? {offset_q[7:0], head_q[8]} : offset_q;
  assign mps_next_bit = shift_mps ? head_q[7] : head_q[8];
  assign lps_range = {1'b0, rlps} << shift_lps;
  assign lps_offset_shifted = lps_extended[16:8];
  assign lps_next_bit = lps_extended[7];
  assign regular_range = is_lps ? lps_range : mps_range;
  assign regular_offset = is_lps ? lps_offset_shifted : mps_offset;
  assign regular_used = is_lps ? shift_lps : {2'd0, shift_mps};

  // BIN AFTER THE REGULAR BIN
  // Both outcomes of the regular bin are carried through the follower, and is_lps picks one.
  logic [1:0][9:0] side_extended;
  logic [1:0][10:0] side_bypass_offset;         // sign in bit 10, since a damaged stream can hold offset above range
  logic [1:0][8:0] side_range_minus2;
  logic [1:0] side_terminate_bin;
  logic [9:0] follow_extended;
  logic [8:0] follow_bypass_offset;
  logic follow_bypass_bin;
  logic [8:0] follow_range_minus2;
  logic follow_terminate_bin;
  logic follow_renormalize;

  assign side_extended[0] = {mps_offset, mps_next_bit};
  assign side_extended[1] = {lps_offset_shifted, lps_next_bit};
  assign side_range_minus2[0] = mps_range - 9'd2;
  assign side_range_minus2[1] = lps_range - 9'd2;

  // On the MPS side the offset stays below the range, so the terminate bin is 1 only for the
  // last two offsets. These are found from offset - rMPS alone, without the shifted values.
  // Every rangeLPS entry leaves rMPS at 128 or more, so a shifted MPS range drops below 258
  // only from rMPS = 128.
  logic [9:0] mps_margin;
  logic [1:0] side_short_range;                 // range - 2 drops below 256

  assign mps_margin = quarter_lps_sum[q_index];

  always_comb begin
    side_bypass_offset[0] = {1'b0, side_extended[0]} - {2'b0, mps_range};
    side_bypass_offset[1] = {1'b0, side_extended[1]} - {2'b0, lps_range};
    side_terminate_bin[0] = (mps_margin == 10'h3ff) || (!shift_mps && mps_margin == 10'h3fe);
    side_terminate_bin[1] = lps_offset_shifted >= side_range_minus2[1];
    side_short_range[0] = shift_mps ? (rmps[7:0] == 8'd128) : (rmps[7:1] == 7'd0);
    side_short_range[1] = !side_range_minus2[1][8];
  end

  assign follow_extended = side_extended[is_lps];
  assign follow_bypass_offset = side_bypass_offset[is_lps][8:0];
  assign follow_bypass_bin = ~side_bypass_offset[is_lps][10];
  assign follow_range_minus2 = side_range_minus2[is_lps];
  assign follow_terminate_bin = side_terminate_bin[is_lps];
  assign follow_renormalize = !follow_terminate_bin && side_short_range[is_lps];

  // REGULAR BIN WITH ITS FOLLOWER
  logic [8:0] bypass_after_offset;
  logic [8:0] terminate_after_range;
  logic [8:0] terminate_after_offset;

  assign bypass_after_offset = follow_bypass_bin ? follow_bypass_offset : follow_extended[8:0];
  assign terminate_after_range = follow_renormalize ? {follow_range_minus2[7:0], 1'b0} : follow_range_minus2;
  assign terminate_after_offset = follow_renormalize ? follow_extended[8:0] : regular_offset;

  // BYPASS RUN
  logic [3:0][8:0] run_offset;
  logic [4:1] zero_before;                      // a 0 among the bins ahead of bin k

  always_comb begin
    logic [10:0] extended;
    logic [8:0] offset;
    offset = offset_q;
    for (int j = 0; j < 4; j++) begin
      extended = {2'b0, offset, head_q[8 - j]} - {2'b0, range_q};
      bypass_bins[j] = ~extended[10];
      if (extended[10])
        extended = {2'b0, offset, head_q[8 - j]};
      offset = extended[8:0];
      run_offset[j] = offset;
    end
  end

  assign zero_before[1] = 1'b0;
  assign zero_before[2] = ~bypass_bins[0];
  assign zero_before[3] = zero_before[2] | ~bypass_bins[1];
  assign zero_before[4] = zero_before[3] | ~bypass_bins[2];

  // A run of count bins ends at bin k when k = count, or, for a unary run, at its first 0.
  logic [4:1] count_is;
  logic [4:1] run_ends;

  always_comb begin
    for (int k = 1; k <= 4; k++) begin
      count_is[k] = cmd_count == 3'(k);
      run_ends[k] = (count_is[k] & ~(cmd_unary & zero_before[k]))
                    | (cmd_unary & ~zero_before[k] & ~bypass_bins[k - 1] & (cmd_count > 3'(k)));
    end
  end

  assign bypass_done = {run_ends[4], run_ends[2] | run_ends[3], run_ends[1] | run_ends[3]};

  // TERMINATE BIN ALONE
  logic [8:0] range_minus2;
  logic alone_terminate_bin;
  logic alone_renormalize;

  assign range_minus2 = range_q - 9'd2;
  assign alone_terminate_bin = offset_q >= range_minus2;
  assign alone_renormalize = !alone_terminate_bin && !range_minus2[8];
  assign terminate_bin = cmd_regular ? follow_terminate_bin : alone_terminate_bin;

  assign follow_bin = cmd_follow_terminate ? follow_terminate_bin : (cmd_follow_bypass & follow_bypass_bin);

  // COMMAND SELECTS
  // Every outcome above is formed from registers, and the command only picks one here.
  logic execute;
  logic take_start;
  logic take_regular;
  logic take_follow_bypass;
  logic take_follow_terminate;
  logic take_run;
  logic [4:1] take_bypass;
  logic take_terminate;

  assign execute = cmd_ready & (cmd_start | cmd_regular | cmd_bypass | cmd_terminate);
  assign take_start = cmd_ready & cmd_start;
  assign take_regular = cmd_ready & ~cmd_start & cmd_regular & ~cmd_follow_bypass & ~cmd_follow_terminate;
  assign take_follow_bypass = cmd_ready & ~cmd_start & cmd_regular & cmd_follow_bypass & ~cmd_follow_terminate;
  assign take_follow_terminate = cmd_ready & ~cmd_start & cmd_regular & cmd_follow_terminate;
  assign take_run = cmd_ready & ~cmd_start & ~cmd_regular & cmd_bypass;
  assign take_bypass = {4{take_run}} & run_ends;
  assign take_terminate = cmd_ready & ~cmd_start & ~cmd_regular & ~cmd_bypass & cmd_terminate;

  // NEXT RANGE AND OFFSET
  logic [8:0] range_next;
  logic [8:0] offset_next;

  always_comb begin
    range_next = ({9{take_start}} & 9'd510)
                 | ({9{take_regular | take_follow_bypass}} & regular_range)
                 | ({9{take_follow_terminate}} & terminate_after_range)
                 | ({9{take_run}} & range_q)
                 | ({9{take_terminate & alone_renormalize}} & {range_minus2[7:0], 1'b0})
                 | ({9{take_terminate & ~alone_renormalize}} & range_minus2);
    offset_next = ({9{take_start}} & head_q[8:0])
                  | ({9{take_regular}} & regular_offset)
                  | ({9{take_follow_bypass}} & bypass_after_offset)
                  | ({9{take_follow_terminate}} & terminate_after_offset)
                  | ({9{take_terminate & alone_renormalize}} & {offset_q[7:0], head_q[8]})
                  | ({9{take_terminate & ~alone_renormalize}} & offset_q);
    for (int k = 1; k <= 4; k++)
      offset_next = offset_next | ({9{take_bypass[k]}} & run_offset[k - 1]);
  end

  // BITS USED
  // One-hot over 0 to 10 bits. The regular bin's part comes from registers, and the
  // follower adds at most one bit.
  logic [7:0] regular_used_onehot;
  logic [8:0] terminate_used_onehot;
  logic [10:0] used;

  always_comb begin
    for (int k = 0; k < 8; k++)
      regular_used_onehot[k] = regular_used == 3'(k);
    terminate_used_onehot = follow_renormalize ? {regular_used_onehot, 1'b0} : {1'b0, regular_used_onehot};
  end

  always_comb begin
    used = '0;
    used[0] = ~execute | (take_terminate & ~alone_renormalize);
    used[1] = take_terminate & alone_renormalize;
    used[9] = take_start;
    used[7:0] = used[7:0] | ({8{take_regular}} & regular_used_onehot);
    used[8:1] = used[8:1] | ({8{take_follow_bypass}} & regular_used_onehot);
    used[8:0] = used[8:0] | ({9{take_follow_terminate}} & terminate_used_onehot);
    used[4:1] = used[4:1] | take_bypass;
  end

  // WINDOW
  logic refill_accept;
  logic [63:0] refill_aligned;
  logic [2:0][64:0] view_part;
  logic [64:0] view;
  logic [64:0] view_filled;

  assign refill_accept = refill_valid & refill_ready;

  always_comb begin
    for (int g = 0; g < 3; g++)
      view_part[g] = window_q << shift_q[g];
  end

  assign view = {view_part[0][64:44], view_part[1][43:22], view_part[2][21:0]};
  assign view_filled = view | {1'b0, {64{refill_accept}} & refill_aligned};

  // Refills come in whole bytes, so only bits 6:3 of the count see the refill.
  logic [6:0] count_now;
  logic [6:0] count_filled;
  logic [10:0] ready_after;
  logic [10:0] refill_ready_after;
  logic [3:0] used_count;
  logic [9:0] head_next;
  logic cmd_ready_next;
  logic refill_ready_next;

  assign count_now = count_q - {3'd0, shift_q[2]};
  assign refill_aligned = {refill_data, 32'd0} >> count_now;
  assign count_filled = {count_now[6:3] + (refill_accept ? {1'b0, refill_bits[5:3]} : 4'd0), count_now[2:0]};

  always_comb begin
    for (int k = 0; k <= 10; k++) begin
      ready_after[k] = count_filled >= 7'(9 + k);
      refill_ready_after[k] = count_filled <= 7'(32 + k);
    end
  end

  always_comb begin
    head_next = '0;
    used_count = '0;
    cmd_ready_next = 1'b0;
    refill_ready_next = 1'b0;
    for (int k = 0; k <= 10; k++) begin
      head_next = head_next | ({10{used[k]}} & view_filled[64 - k -: 10]);
      used_count = used_count | ({4{used[k]}} & 4'(k));
      cmd_ready_next = cmd_ready_next | (used[k] & ready_after[k]);
      refill_ready_next = refill_ready_next | (used[k] & refill_ready_after[k]);
    end
  end

  // BIT POSITION
  // The upper part is kept with its successor in a second register, so the late carry only
  // picks between two registers and is never folded into an incrementer.
  logic [19:0] read_high_q;
  logic [19:0] read_high_plus1_q;               // always read_high_q + 1
  logic [3:0] read_low_q;
  logic [4:0] read_low;
  logic [19:0] read_high_plus2;

  always_comb begin
    read_low = '0;
    for (int k = 0; k <= 10; k++)
      read_low = read_low | ({5{used[k]}} & ({1'b0, read_low_q} + 5'(k)));
  end

  assign read_high_plus2 = read_high_q + 20'd2;
  assign bits_read = {read_high_q, read_low_q};

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      window_q <= '0;
      shift_q <= '0;
      head_q <= '0;
      count_q <= '0;
      cmd_ready_q <= 1'b0;
      refill_ready_q <= 1'b1;
      read_low_q <= '0;
      read_high_q <= '0;
      read_high_plus1_q <= 20'd1;
    end else begin
      window_q <= view_filled;
      shift_q <= {3{used_count}};
      head_q <= head_next;
      count_q <= count_filled;
      cmd_ready_q <= cmd_ready_next;
      refill_ready_q <= refill_ready_next;
      read_low_q <= read_low[3:0];
      if (read_low[4]) begin
        read_high_q <= read_high_plus1_q;
        read_high_plus1_q <= read_high_plus2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      range_q <= 9'd510;
      offset_q <= '0;
    end else if (execute) begin
      range_q <= range_next;
      offset_q <= offset_next;
    end
  end

  // COMMAND CHECKS
  // A follower is one bypass or one terminate bin, and a bypass run holds 1 to 4 bins.
  always_ff @(posedge clk) begin
    if (!rst && execute && cmd_regular)
      assert (!(cmd_follow_bypass && cmd_follow_terminate))
        else $error("regular bin with two followers");
    if (!rst && execute && !cmd_start && !cmd_regular && cmd_bypass)
      assert (cmd_count >= 3'd1 && cmd_count <= 3'd4)
        else $error("bypass run of %0d bins", cmd_count);
  end

endmodule
