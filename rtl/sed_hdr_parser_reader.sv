// Bit reader of the header parser: buffer fetch, 64-bit window and field decode.
module sed_hdr_parser_reader
  import sed_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic seek_valid,
  input  logic [22:0] seek_bit,
  input  logic [2:0] op,
  input  logic present,
  input  logic [5:0] width,
  output logic elem_valid,
  output logic [31:0] value,
  output logic elem_error,
  output logic [22:0] bit_pos,
  output logic [7:0] next_byte_bits,

  input  logic end_known,
  input  bpos_t end_pos,

  input  logic [15:0] bs_wr_wpos,
  output logic rd_req,
  output logic [15:0] rd_wpos,
  input  logic rd_gnt,
  input  logic rd_valid,
  input  logic [127:0] rd_data,
  input  logic fetch_enable,
  output logic active
);

  // OPERATIONS
  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_U = 3'd1;          // u(width), width 1..32
  localparam logic [2:0] OP_UE = 3'd2;
  localparam logic [2:0] OP_SE = 3'd3;
  localparam logic [2:0] OP_ALIGN_ONES = 3'd4; // cabac_alignment_one_bit up to the byte boundary
  localparam logic [2:0] OP_ALIGN_BYTE = 3'd5; // one bit then zero bits to the boundary
  localparam logic [2:0] OP_PEEK = 3'd6;       // no bits taken, window must be valid

  // WORD BUFFER
  // One word is held or in flight at a time. The 64 bits already in the window cover the
  // read latency for header fields, so a deeper queue gains almost nothing.
  logic [127:0] word_data;
  logic word_held;
  logic outstanding;
  logic [2:0] discard;
  logic [15:0] fetch_wpos;
  logic [1:0] head_chunk;

  // WINDOW
  logic [63:0] near;
  logic [1:0] near_fill;
  logic [22:0] pos;
  logic suffix_pending;
  logic [4:0] suffix_zeros;

  assign bit_pos = pos;

  // FETCH
  logic [15:0] last_wpos;
  logic [15:0] beyond_distance;
  logic [15:0] written_distance;
  logic word_beyond_end;
  logic word_written;
  logic queue_room;

  assign last_wpos = 16'(20'(end_pos - 20'd1) >> 4);
  assign beyond_distance = fetch_wpos - last_wpos;
  assign written_distance = bs_wr_wpos - fetch_wpos;
  assign word_beyond_end = end_known && (beyond_distance != 16'd0) && !beyond_distance[15];
  assign word_written = (written_distance != 16'd0) && !written_distance[15];
  assign queue_room = !word_held && !outstanding;

  // A grant counts only while the request is still up, as the buffer drops the read otherwise.
  logic taken;
  logic request_next;
  assign taken = rd_gnt && rd_req;
  assign request_next = fetch_enable && !seek_valid && !taken && queue_room && !word_beyond_end && word_written;
  assign rd_wpos = fetch_wpos;
  assign active = rd_req || outstanding || (discard != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_req <= 1'b0;
    end else begin
      rd_req <= request_next;
    end
  end

  logic zero_fill;
  assign zero_fill = fetch_enable && !seek_valid && !rd_req && queue_room && word_beyond_end && (discard == 3'd0);

  // Words arrive in byte order, byte 0 in bits 7:0; chunks are turned so that the first
  // stream bit is the most significant.
  logic [31:0] head_word_chunk;
  logic head_available;

  always_comb begin
    head_word_chunk = '0;
    for (int b = 0; b < 4; b++) begin
      head_word_chunk[31 - 8 * b -: 8] = word_data[32 * head_chunk + 8 * b +: 8];
    end
  end

  assign head_available = word_held;

  // FIELD DECODE
  // The window is kept in a register beside near and pos, so the decode does not start
  // behind a barrel shift.
  logic [31:0] window;
  logic window_valid;

  assign window_valid = (near_fill == 2'd2);
  assign next_byte_bits = window[31:24];

  logic [5:0] zeros;
  always_comb begin
    zeros = 6'd32;
    for (int i = 0; i < 32; i++) begin
      if (window[i]) begin
        zeros = 6'(31 - i);
      end
    end
  end

  logic [32:0] code;
  logic [6:0] take;
  logic bad;
  logic finish;
  logic [2:0] align_bits;
  logic [7:0] align_mask;

  assign align_bits = 3'd0 - pos[2:0];
  assign align_mask = 8'hFF << (4'd8 - 4'(align_bits));

  always_comb begin
    code = '0;
    take = '0;
    bad = 1'b0;
    finish = 1'b0;
    case (op)
      OP_U: begin
        code = 33'(window >> (6'd32 - width));
        take = 7'(width);
        finish = 1'b1;
      end
      OP_UE,
      OP_SE: begin
        if (suffix_pending) begin
          code = 33'(window >> (6'd32 - 6'(suffix_zeros))) | (33'd1 << suffix_zeros);
          take = 7'(suffix_zeros);
          finish = 1'b1;
        end else if (zeros == 6'd32) begin
          bad = 1'b1;
          finish = 1'b1;
        end else if (zeros < 6'd16) begin
          code = 33'(window >> (6'd31 - 2 * zeros));
          take = 7'(2 * zeros + 6'd1);
          finish = 1'b1;
        end else begin
          take = 7'(zeros + 6'd1);
        end
      end
      OP_ALIGN_ONES: begin
        take = 7'(align_bits);
        bad = ((window[31:24] & align_mask) != align_mask);
        finish = 1'b1;
      end
      OP_ALIGN_BYTE: begin
        take = (align_bits == 3'd0) ? 7'd8 : 7'(align_bits);
        code = 33'(window[31:24]);
        if (align_bits == 3'd0) begin
          bad = (window[31:24] != 8'h80);
        end else begin
          bad = ((window[31:24] & align_mask) != 8'h80);
        end
        finish = 1'b1;
      end
      OP_PEEK: begin
        finish = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // The decoded element is registered before the sequencer sees it, so the sequencer's
  // next-state logic starts from flip-flops. No bits are taken in the cycle that the
  // sequencer consumes an element, because the operation is still the old one.
  logic step;
  logic decoded_valid;
  logic [31:0] decoded_value;
  assign step = window_valid && present && (op != OP_NONE) && !seek_valid && !elem_valid;
  assign decoded_valid = step && finish;

  always_comb begin
    if (op == OP_UE) begin
      decoded_value = 32'(code - 33'd1);
    end else if (op == OP_SE) begin
      decoded_value = code[0] ? -32'(code >> 1) : 32'(code >> 1);
    end else begin
      decoded_value = code[31:0];
    end
  end

  // ELEMENT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      elem_valid <= 1'b0;
      elem_error <= 1'b0;
      value <= '0;
    end else begin
      elem_valid <= decoded_valid;
      elem_error <= bad;
      value <= decoded_value;
    end
  end

  // WINDOW ADVANCE
  logic [6:0] next_offset;
  logic [22:0] pos_next;
  logic [63:0] near_next;
  logic [1:0] near_fill_next;

  assign next_offset = {2'b0, pos[4:0]} + (step ? take : 7'd0);

  always_comb begin
    pos_next = pos;
    near_next = near;
    near_fill_next = near_fill;
    if (seek_valid) begin
      pos_next = seek_bit;
      near_fill_next = '0;
    end else begin
      if (step)
        pos_next = pos + 23'(take);
      if (step && next_offset[5]) begin
        near_next = {near[31:0], head_word_chunk};
        near_fill_next = head_available ? 2'd2 : 2'd1;
      end else if (near_fill != 2'd2 && head_available) begin
        if (near_fill == 2'd0)
          near_next = {head_word_chunk, 32'd0};
        else
          near_next = {near[63:32], head_word_chunk};
        near_fill_next = near_fill + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pos <= '0;
      near <= '0;
      near_fill <= '0;
      window <= '0;
      suffix_pending <= 1'b0;
      suffix_zeros <= '0;
    end else begin
      pos <= pos_next;
      near <= near_next;
      near_fill <= near_fill_next;
      window <= 32'(near_next >> (6'd32 - {1'b0, pos_next[4:0]}));
      if (seek_valid) begin
        suffix_pending <= 1'b0;
      end else if (step) begin
        if ((op == OP_UE || op == OP_SE) && !finish) begin
          suffix_pending <= 1'b1;
          suffix_zeros <= zeros[4:0];
        end else begin
          suffix_pending <= 1'b0;
        end
      end
    end
  end

  // QUEUE UPDATE
  logic chunk_taken;
  logic word_pop;
  logic word_push;
  logic [127:0] push_data;

  assign chunk_taken = !seek_valid && head_available && ((step && next_offset[5]) || (near_fill != 2'd2));
  assign word_pop = chunk_taken && (head_chunk == 2'd3);
  assign word_push = (rd_valid && (discard == 3'd0)) || zero_fill;
  assign push_data = zero_fill ? 128'd0 : rd_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_held <= 1'b0;
      outstanding <= 1'b0;
      discard <= '0;
      fetch_wpos <= '0;
      head_chunk <= '0;
      word_data <= '0;
    end else if (seek_valid) begin
      word_held <= 1'b0;
      outstanding <= 1'b0;
      discard <= discard + 3'(outstanding) + (taken ? 3'd1 : 3'd0) - (rd_valid ? 3'd1 : 3'd0);
      fetch_wpos <= seek_bit[22:7];
      head_chunk <= seek_bit[6:5];
    end else begin
      if (rd_valid && discard != 3'd0) begin
        discard <= discard - 3'd1;
      end
      if (taken) begin
        outstanding <= 1'b1;
      end else if (rd_valid && discard == 3'd0) begin
        outstanding <= 1'b0;
      end
      if (taken || zero_fill) begin
        fetch_wpos <= fetch_wpos + 16'd1;
      end
      if (chunk_taken) begin
        head_chunk <= head_chunk + 2'd1;
      end

      if (word_push) begin
        word_data <= push_data;
        word_held <= 1'b1;
      end else if (word_pop) begin
        word_held <= 1'b0;
      end
    end
  end

  // A word is requested only into an empty buffer, so an arrival never meets a held word.
  single_word: assert property (@(posedge clk) disable iff (rst)
    word_push |-> !word_held);

endmodule
