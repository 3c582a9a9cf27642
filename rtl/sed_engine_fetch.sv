// Bitstream prefetch for one engine: buffer words in, 32-bit window refills out.
module sed_engine_fetch
  import sed_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  bpos_t start_pos,
  input  logic stop,
  input  logic hold,
  input  logic end_known,
  input  bpos_t end_pos,
  input  logic [15:0] bs_wr_wpos,

  // BUFFER READ PORT
  output logic rd_req,
  output logic [15:0] rd_wpos,
  input  logic rd_gnt,
  input  logic rd_valid,
  input  logic [127:0] rd_data,

  // WINDOW REFILL
  output logic refill_valid,
  output logic [31:0] refill_data,
  output logic [5:0] refill_bits,
  input  logic refill_ready,

  output logic in_flight
);

  logic active_q;
  logic request_q;
  logic [15:0] request_wpos_q;
  logic [15:0] head_wpos_q;
  logic [15:0] start_wpos_q;
  logic [2:0] pending_q;                        // reads granted and not yet returned
  logic [2:0] discard_q;                        // returns still owed to an ended job
  logic [1:0] lane_q;
  logic [1:0] skip_bytes_q;
  logic [1:0][127:0] buffer_q;
  logic [1:0] buffer_valid_q;
  logic read_slot_q;
  logic write_slot_q;

  // LAST WORD OF THE DATA
  logic [15:0] last_wpos;
  logic [15:0] last_offset;
  logic [15:0] head_offset;
  logic head_past_end;

  assign last_wpos = end_pos[19:4] - 16'(end_pos[3:0] == 4'd0);
  assign last_offset = last_wpos - start_wpos_q;
  assign head_offset = head_wpos_q - start_wpos_q;
  assign head_past_end = end_known && (head_offset > last_offset);

  // READ REQUESTS
  logic granted;
  logic [15:0] request_next_wpos;
  logic [15:0] written_ahead;
  logic [1:0] buffered;
  logic pop;
  logic [2:0] credit_next;
  logic request_next_past_end;
  logic request_next;

  assign rd_req = request_q;
  assign rd_wpos = request_wpos_q;
  assign granted = request_q & rd_gnt;
  assign request_next_wpos = request_wpos_q + 16'(granted);
  assign written_ahead = bs_wr_wpos - request_next_wpos;
  assign buffered = 2'(buffer_valid_q[0]) + 2'(buffer_valid_q[1]);
  assign credit_next = pending_q + 3'(granted) + 3'(buffered) - 3'(pop);
  assign request_next_past_end = end_known && ((request_next_wpos - start_wpos_q) > last_offset);
  assign request_next = active_q && !stop && !hold && (credit_next < 3'd2) && (written_ahead != 16'd0)
                        && !written_ahead[15] && !request_next_past_end;
  assign in_flight = (pending_q != 3'd0) || request_q;

  // A job can start while reads of the previous one are still on their way, and those are dropped.
  logic [2:0] outstanding;
  logic keep_return;

  assign outstanding = pending_q + 3'(granted) - 3'(rd_valid);
  assign keep_return = rd_valid && active_q && (discard_q == 3'd0);

  // REFILL LANES
  logic [127:0] head_word;
  logic [31:0] lane_data;
  logic head_valid;

  assign head_word = buffer_q[read_slot_q];
  assign head_valid = buffer_valid_q[read_slot_q];

  always_comb begin
    for (int k = 0; k < 4; k++)
      lane_data[31 - 8 * k -: 8] = head_word[32 * lane_q + 8 * k +: 8];
  end

  always_comb begin
    refill_valid = 1'b0;
    refill_data = lane_data << (8 * skip_bytes_q);
    refill_bits = 6'd32 - {1'b0, skip_bytes_q, 3'd0};
    if (active_q && head_valid)
      refill_valid = 1'b1;
    if (active_q && !head_valid && head_past_end) begin
      refill_valid = 1'b1;
      refill_data = '0;
      refill_bits = 6'd32;
    end
  end

  assign pop = refill_valid && refill_ready && head_valid && (lane_q == 2'd3);

  // STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      discard_q <= '0;
      request_q <= 1'b0;
      request_wpos_q <= '0;
      head_wpos_q <= '0;
      start_wpos_q <= '0;
      pending_q <= '0;
      lane_q <= '0;
      skip_bytes_q <= '0;
      buffer_valid_q <= '0;
      read_slot_q <= 1'b0;
      write_slot_q <= 1'b0;
    end else begin
      request_q <= request_next;
      pending_q <= pending_q + 3'(granted) - 3'(rd_valid);
      if (granted)
        request_wpos_q <= request_wpos_q + 16'd1;
      if (rd_valid && discard_q != 3'd0)
        discard_q <= discard_q - 3'd1;
      if (keep_return) begin
        buffer_valid_q[write_slot_q] <= 1'b1;
        write_slot_q <= ~write_slot_q;
      end
      if (refill_valid && refill_ready && head_valid) begin
        lane_q <= lane_q + 2'd1;
        skip_bytes_q <= '0;
      end
      if (pop) begin
        buffer_valid_q[read_slot_q] <= 1'b0;
        read_slot_q <= ~read_slot_q;
        head_wpos_q <= head_wpos_q + 16'd1;
      end
      if (stop)
        active_q <= 1'b0;
      if (start) begin
        active_q <= 1'b1;
        discard_q <= outstanding;
        request_q <= 1'b0;
        request_wpos_q <= start_pos[19:4];
        head_wpos_q <= start_pos[19:4];
        start_wpos_q <= start_pos[19:4];
        lane_q <= start_pos[3:2];
        skip_bytes_q <= start_pos[1:0];
        buffer_valid_q <= '0;
        read_slot_q <= 1'b0;
        write_slot_q <= 1'b0;
      end
    end
  end

  // BUFFER WORDS
  always_ff @(posedge clk) begin
    if (rst)
      buffer_q <= '0;
    else if (keep_return)
      buffer_q[write_slot_q] <= rd_data;
  end

endmodule
