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

  logic [8:0] range_q;
  logic [8:0] offset_q;
  logic [64:0] window_q;                        // bit 64 is the last bit read
  logic [6:0] count_q;

  assign cmd_ready = count_q >= 7'd9;
  assign refill_ready = count_q <= 7'd32;
  assign last_bit = window_q[64];
  assign next_bits = window_q[63:56];

  // REGULAR BIN
  logic [1:0] q_index;
  logic [7:0] rlps;
  logic [2:0] shift_lps;
  logic [8:0] rmps;
  logic is_lps;
  logic [8:0] lps_offset;
  logic [23:0] lps_extended;
  logic shift_mps;
  logic [10:0] mps_extended;
  logic [8:0] regular_range;
  logic [8:0] regular_offset;
  logic regular_next_bit;
  logic [3:0] regular_used;

  assign q_index = range_q[7:6];
  assign rlps = cmd_range_lps[q_index];
  assign shift_lps = cmd_lps_shift[q_index];
  assign rmps = range_q - {1'b0, rlps};
  assign is_lps = offset_q >= rmps;
  assign bin = cmd_mps ^ is_lps;
  assign lps_offset = offset_q - rmps;
  assign lps_extended = {7'd0, lps_offset, window_q[63:56]} << shift_lps;
  assign shift_mps = ~rmps[8];
  assign mps_extended = {offset_q, window_q[63:62]} << shift_mps;

  always_comb begin
    if (is_lps) begin
      regular_range = {1'b0, rlps} << shift_lps;
      regular_offset = lps_extended[16:8];
      regular_next_bit = lps_extended[7];
      regular_used = {1'b0, shift_lps};
    end else begin
      regular_range = rmps << shift_mps;
      regular_offset = mps_extended[10:2];
      regular_next_bit = mps_extended[1];
      regular_used = {3'd0, shift_mps};
    end
  end

  // BIN AFTER THE REGULAR BIN
  logic [9:0] follow_extended;
  logic [9:0] follow_bypass_offset;
  logic [8:0] follow_range_minus2;
  logic follow_terminate_bin;

  assign follow_extended = {regular_offset, regular_next_bit};
  assign follow_bypass_offset = follow_extended - {1'b0, regular_range};
  assign follow_range_minus2 = regular_range - 9'd2;
  assign follow_terminate_bin = regular_offset >= follow_range_minus2;

  always_comb begin
    follow_bin = 1'b0;
    if (cmd_follow_bypass)
      follow_bin = follow_extended >= {1'b0, regular_range};
    if (cmd_follow_terminate)
      follow_bin = follow_terminate_bin;
  end

  // BYPASS RUN
  logic [3:0][8:0] run_offset;
  logic [3:0] run_zero_seen;

  always_comb begin
    logic [9:0] extended;
    logic [8:0] offset;
    offset = offset_q;
    for (int j = 0; j < 4; j++) begin
      extended = {offset, window_q[63 - j]};
      bypass_bins[j] = extended >= {1'b0, range_q};
      if (bypass_bins[j])
        extended = extended - {1'b0, range_q};
      offset = extended[8:0];
      run_offset[j] = offset;
    end
  end

  assign run_zero_seen[0] = ~bypass_bins[0];
  assign run_zero_seen[1] = run_zero_seen[0] | ~bypass_bins[1];
  assign run_zero_seen[2] = run_zero_seen[1] | ~bypass_bins[2];
  assign run_zero_seen[3] = run_zero_seen[2] | ~bypass_bins[3];

  always_comb begin
    bypass_done = cmd_count;
    if (cmd_unary) begin
      for (int j = 3; j >= 0; j--) begin
        if (run_zero_seen[j] && (3'(j) < cmd_count))
          bypass_done = 3'(j + 1);
      end
    end
  end

  // TERMINATE BIN ALONE
  logic [8:0] range_minus2;

  assign range_minus2 = range_q - 9'd2;
  assign terminate_bin = cmd_regular ? follow_terminate_bin : (offset_q >= range_minus2);

  // NEXT RANGE AND OFFSET
  logic execute;
  logic [8:0] range_next;
  logic [8:0] offset_next;
  logic [3:0] used;

  assign execute = cmd_ready & (cmd_start | cmd_regular | cmd_bypass | cmd_terminate);

  always_comb begin
    range_next = range_q;
    offset_next = offset_q;
    used = 4'd0;
    if (cmd_start) begin
      range_next = 9'd510;
      offset_next = window_q[63:55];
      used = 4'd9;
    end else if (cmd_regular) begin
      range_next = regular_range;
      offset_next = regular_offset;
      used = regular_used;
      if (cmd_follow_bypass) begin
        used = regular_used + 4'd1;
        if (follow_bin)
          offset_next = follow_bypass_offset[8:0];
        else
          offset_next = follow_extended[8:0];
      end
      if (cmd_follow_terminate && !follow_terminate_bin) begin
        range_next = follow_range_minus2;
        if (!follow_range_minus2[8]) begin
          range_next = {follow_range_minus2[7:0], 1'b0};
          offset_next = follow_extended[8:0];
          used = regular_used + 4'd1;
        end
      end
      if (cmd_follow_terminate && follow_terminate_bin)
        range_next = follow_range_minus2;
    end else if (cmd_bypass) begin
      offset_next = run_offset[2'(bypass_done - 3'd1)];
      used = {1'b0, bypass_done};
    end else if (cmd_terminate) begin
      range_next = range_minus2;
      if (!terminate_bin && !range_minus2[8]) begin
        range_next = {range_minus2[7:0], 1'b0};
        offset_next = {offset_q[7:0], window_q[63]};
        used = 4'd1;
      end
    end
  end

  // WINDOW
  logic refill_accept;
  logic [63:0] refill_aligned;
  logic [64:0] window_filled;
  logic [64:0] window_next;
  logic [3:0] used_now;

  assign refill_accept = refill_valid & refill_ready;
  assign refill_aligned = {refill_data, 32'd0} >> count_q;
  assign window_filled = refill_accept ? (window_q | {1'b0, refill_aligned}) : window_q;
  assign used_now = execute ? used : 4'd0;
  assign window_next = window_filled << used_now;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      window_q <= '0;
      count_q <= '0;
      bits_read <= '0;
    end else begin
      window_q <= window_next;
      count_q <= count_q + (refill_accept ? {1'b0, refill_bits} : 7'd0) - {3'd0, used_now};
      bits_read <= bits_read + {20'd0, used_now};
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

endmodule
