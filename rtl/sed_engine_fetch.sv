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
  input  logic end_pending,                     // a wavefront row whose data end is still to come
  input  logic end_near,                        // that end lies at most a word behind the scanner
  input  logic no_data,                         // the data end lies at or before the start
  input  logic end_update,                      // the job's end position is loaded at this edge
  input  bpos_t end_update_pos,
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
  logic [15:0] start_wpos_q;
  logic [15:0] head_offset_q;                   // words from the start
  logic [15:0] request_offset_q;
  logic [15:0] last_offset_q;                   // offset of the last word holding data
  logic [2:0] pending_q;                        // reads granted and not yet returned
  logic [2:0] discard_q;                        // returns still owed to an ended job
  logic [1:0] lane_q;
  logic [1:0] skip_bytes_q;
  logic [1:0][127:0] buffer_q;
  logic [1:0] buffer_valid_q;
  logic read_slot_q;
  logic write_slot_q;

  // LAST WORD OF THE DATA
  // Offsets from the start word are kept in registers, so the end position's subtracts stay
  // off the refill path into the bin decoder.
  logic [15:0] update_last_wpos;
  logic [15:0] update_start_wpos;
  logic head_past_end;

  assign update_last_wpos = end_update_pos[19:4] - 16'(end_update_pos[3:0] == 4'd0);
  assign update_start_wpos = start ? start_pos[19:4] : start_wpos_q;
  assign head_past_end = no_data || (end_known && (head_offset_q > last_offset_q));

  // READ REQUESTS
  // Both outcomes of this cycle's grant are decided from registers, and rd_gnt only selects.
  logic granted;
  logic [15:0] ahead_now;
  logic [15:0] ahead_granted;
  logic [1:0] buffered;
  logic pop;
  logic [2:0] credit_now;
  logic request_if_idle;
  logic request_if_granted;
  logic request_next;

  // A row whose data end is pending reads only while the parser holds that end until the
  // scanner passes it, and then eight words behind the scanner. Otherwise it waits at its
  // start word, since the end can lie in that word and the parser may find it only after
  // the scanner has written far past it. The margin covers the release and the three
  // register stages between the parser and the fetch at the scanner's rate of a word a cycle.
  localparam logic [15:0] END_NEAR_WORDS = 16'd8;

  logic end_near_q;
  logic [15:0] readable_wpos;

  always_comb begin
    readable_wpos = bs_wr_wpos;
    if (end_pending)
      readable_wpos = end_near_q ? bs_wr_wpos - END_NEAR_WORDS : start_wpos_q;
  end
  assign rd_req = request_q;
  assign rd_wpos = request_wpos_q;
  assign granted = request_q & rd_gnt;
  assign ahead_now = readable_wpos - request_wpos_q;
  assign ahead_granted = ahead_now - 16'd1;
  assign buffered = 2'(buffer_valid_q[0]) + 2'(buffer_valid_q[1]);
  assign credit_now = pending_q + 3'(buffered) - 3'(pop);
  assign request_if_idle = (credit_now < 3'd2) && (ahead_now != 16'd0) && !ahead_now[15]
                           && !(end_known && request_offset_q > last_offset_q);
  assign request_if_granted = (credit_now < 3'd1) && (ahead_granted != 16'd0) && !ahead_granted[15]
                              && !(end_known && request_offset_q >= last_offset_q);
  assign request_next = active_q && !stop && !hold && !no_data && (granted ? request_if_granted : request_if_idle);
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
      end_near_q <= 1'b0;
      discard_q <= '0;
      request_q <= 1'b0;
      request_wpos_q <= '0;
      request_offset_q <= '0;
      head_offset_q <= '0;
      last_offset_q <= '0;
      start_wpos_q <= '0;
      pending_q <= '0;
      lane_q <= '0;
      skip_bytes_q <= '0;
      buffer_valid_q <= '0;
      read_slot_q <= 1'b0;
      write_slot_q <= 1'b0;
    end else begin
      end_near_q <= end_near && end_pending && !start;
      request_q <= request_next;
      pending_q <= pending_q + 3'(granted) - 3'(rd_valid);
      if (granted) begin
        request_wpos_q <= request_wpos_q + 16'd1;
        request_offset_q <= request_offset_q + 16'd1;
      end
      if (end_update)
        last_offset_q <= update_last_wpos - update_start_wpos;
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
        head_offset_q <= head_offset_q + 16'd1;
      end
      if (stop)
        active_q <= 1'b0;
      if (start) begin
        active_q <= 1'b1;
        discard_q <= outstanding;
        request_q <= 1'b0;
        request_wpos_q <= start_pos[19:4];
        request_offset_q <= '0;
        head_offset_q <= '0;
        start_wpos_q <= start_pos[19:4];
        lane_q <= start_pos[3:2];
        skip_bytes_q <= start_pos[1:0];
        buffer_valid_q <= '0;
        read_slot_q <= 1'b0;
        write_slot_q <= 1'b0;
      end
    end
  end

  // PENDING END
  // When a pending end arrives, the word that holds it must not have been read yet.
  logic [15:0] end_room;

  assign end_room = end_update_pos[19:4] - request_wpos_q - 16'(granted);

  always_ff @(posedge clk) begin
    if (!rst && end_update && end_pending && active_q && !start)
      assert (!end_room[15])
        else $error("a wavefront row read past its data end before the end arrived");
  end

  // BUFFER WORDS
  always_ff @(posedge clk) begin
    if (rst)
      buffer_q <= '0;
    else if (keep_return)
      buffer_q[write_slot_q] <= rd_data;
  end

endmodule
