// Start-code scanner: finds NAL units, removes emulation-prevention bytes and packs RBSP words.
module sed_scanner
  import sed_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic cfg_enable,

  input  logic fifo_valid,
  output logic fifo_ready,
  input  es_word_t fifo_word,

  output logic bs_wr_valid,
  input  logic bs_wr_ready,
  output logic [127:0] bs_wr_data,

  output logic nal_valid,
  input  logic nal_ready,
  output nal_start_t nal_start,
  output logic nal_end_valid,
  output nal_end_t nal_end,
  output logic ep_valid,
  output ep_t ep,
  output logic nal_seen,

  input  logic quiesce_req,
  output logic quiesce_ack,
  output logic idle,
  output logic clk_req
);

  // Up to five payload bytes a cycle: a held 0x03 that turned out to be data, then four
  // stream bytes.
  localparam int ITEM_BYTES = 5;

  typedef struct packed {
    logic [2:0] count;
    logic [ITEM_BYTES-1:0][7:0] bytes;
    logic nal_end;
    logic nal_begin;
    logic [7:0] begin_index;
  } item_t;

  typedef struct packed {
    logic [19:0] zeros;
    logic [2:0] count;
    logic [ITEM_BYTES-1:0][7:0] bytes;
    logic flush;
  } pack_t;

  // INPUT BUFFER
  // Two entries, so that fifo_ready can come from a register.
  es_word_t head_word;
  es_word_t tail_word;
  logic head_valid;
  logic tail_valid;
  logic [3:0] head_consumed;
  logic take_word;
  logic head_done;
  logic [3:0] consumed_next;
  logic [1:0] occupancy_next;
  logic classify;

  assign take_word = fifo_valid & fifo_ready;
  assign occupancy_next = 2'(head_valid) + 2'(tail_valid) + 2'(take_word) - 2'(head_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_word <= '0;
      tail_word <= '0;
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      head_consumed <= '0;
      fifo_ready <= 1'b0;
    end else begin
      if (head_done) begin
        head_consumed <= '0;
        if (tail_valid) begin
          head_word <= tail_word;
          tail_valid <= take_word;
          tail_word <= fifo_word;
        end else begin
          head_valid <= take_word;
          head_word <= fifo_word;
        end
      end else begin
        if (classify)
          head_consumed <= consumed_next;
        if (take_word) begin
          if (head_valid) begin
            tail_valid <= 1'b1;
            tail_word <= fifo_word;
          end else begin
            head_valid <= 1'b1;
            head_word <= fifo_word;
          end
        end
      end
      fifo_ready <= cfg_enable & ~quiesce_req & (occupancy_next <= 2'd1);
    end
  end

  // BYTE CLASSIFIER
  logic in_nal;
  logic [1:0] zero_run;
  logic held_three;
  logic [19:0] held_three_offset;
  logic [19:0] raw_offset;
  logic [7:0] nal_index;

  logic item_valid;
  item_t item;
  logic item_take;
  logic first_step;
  logic begin_step;

  logic next_in_nal;
  logic [1:0] next_zero_run;
  logic next_held_three;
  logic [19:0] next_held_three_offset;
  logic [19:0] next_raw_offset;
  logic [7:0] next_nal_index;
  item_t next_item;
  logic stop;
  logic removed;
  logic [19:0] removed_offset;
  logic found_start;
  logic all_consumed;
  logic apply_last;

  // Offsets inside the word are counted in small steps and added to the registered offset
  // once, through a carry-select on the upper bits, so no 20-bit carry runs after the
  // byte decode.
  logic [2:0] raw_step;
  logic raw_restart;
  logic held_set;
  logic [2:0] held_step;
  logic removed_new;
  logic [2:0] removed_step;
  logic [16:0] raw_offset_high_next;
  logic [19:0] held_offset_new;
  logic [19:0] removed_offset_new;

  function automatic logic [19:0] offset_plus(
    input logic [19:0] base,
    input logic [16:0] base_high_next,
    input logic [2:0] step
  );
    logic [3:0] low;
    low = {1'b0, base[2:0]} + {1'b0, step};
    return {low[3] ? base_high_next : base[19:3], low[2:0]};
  endfunction

  assign raw_offset_high_next = raw_offset[19:3] + 17'd1;

  assign classify = head_valid & (~item_valid | item_take);

  always_comb begin
    next_in_nal = in_nal;
    next_zero_run = zero_run;
    next_held_three = held_three;
    raw_step = '0;
    raw_restart = 1'b0;
    held_set = 1'b0;
    held_step = '0;
    removed_new = 1'b0;
    removed_step = '0;
    next_nal_index = nal_index;
    next_item = '0;
    next_item.begin_index = nal_index;
    consumed_next = head_consumed;
    stop = 1'b0;
    removed = 1'b0;
    found_start = 1'b0;

    for (int lane = 0; lane < 4; lane++) begin
      logic [7:0] value;
      value = head_word.data[8*lane +: 8];
      if (head_word.keep[lane] && !head_consumed[lane] && !stop) begin
        // A second removed byte in one cycle waits for the next cycle.
        if (next_in_nal && next_held_three && value <= 8'h03 && removed) begin
          stop = 1'b1;
        end else begin
          consumed_next[lane] = 1'b1;

          // Held 0x03 decided by the byte after it
          if (next_in_nal && next_held_three) begin
            if (value <= 8'h03) begin
              removed = 1'b1;
              removed_new = held_set;
              removed_step = held_step;
            end else begin
              next_item.bytes[next_item.count] = 8'h03;
              next_item.count = next_item.count + 3'd1;
            end
            next_held_three = 1'b0;
          end

          if (value == 8'h00) begin
            if (next_in_nal) begin
              next_item.bytes[next_item.count] = 8'h00;
              next_item.count = next_item.count + 3'd1;
              raw_step = raw_step + 3'd1;
            end
            if (next_zero_run != 2'd3)
              next_zero_run = next_zero_run + 2'd1;
            // Three zero bytes end the NAL unit, and what follows up to the next start code
            // belongs to none.
            if (next_in_nal && next_zero_run == 2'd3) begin
              next_item.nal_end = 1'b1;
              next_in_nal = 1'b0;
            end
          end else if (value == 8'h01 && next_zero_run >= 2'd2) begin
            if (next_in_nal)
              next_item.nal_end = 1'b1;
            next_item.nal_begin = 1'b1;
            next_item.begin_index = next_nal_index;
            next_nal_index = next_nal_index + 8'd1;
            next_in_nal = 1'b1;
            raw_restart = 1'b1;
            next_zero_run = '0;
            found_start = 1'b1;
            stop = 1'b1;
          end else if (next_in_nal && value == 8'h03 && next_zero_run == 2'd2) begin
            next_held_three = 1'b1;
            held_set = 1'b1;
            held_step = raw_step;
            raw_step = raw_step + 3'd1;
            next_zero_run = '0;
          end else begin
            if (next_in_nal) begin
              next_item.bytes[next_item.count] = value;
              next_item.count = next_item.count + 3'd1;
              raw_step = raw_step + 3'd1;
            end
            next_zero_run = '0;
          end
        end
      end
    end

    // tlast ends the NAL unit once every byte of the word is taken, but never in a cycle
    // that found a start code or already removed a byte that the end would remove too.
    all_consumed = (consumed_next | ~head_word.keep) == 4'b1111;
    apply_last = 1'b0;
    if (all_consumed && head_word.last && !found_start && !(next_in_nal && next_held_three && removed)) begin
      apply_last = 1'b1;
      if (next_in_nal) begin
        next_item.nal_end = 1'b1;
        if (next_held_three) begin
          removed = 1'b1;
          removed_new = held_set;
          removed_step = held_step;
        end
      end
      next_in_nal = 1'b0;
      next_held_three = 1'b0;
      next_zero_run = '0;
    end

    held_offset_new = offset_plus(raw_offset, raw_offset_high_next, held_step);
    removed_offset_new = offset_plus(raw_offset, raw_offset_high_next, removed_step);
    next_raw_offset = raw_restart ? '0 : offset_plus(raw_offset, raw_offset_high_next, raw_step);
    next_held_three_offset = held_set ? held_offset_new : held_three_offset;
    removed_offset = removed_new ? removed_offset_new : held_three_offset;
  end

  assign head_done = classify & all_consumed & (~head_word.last | apply_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_nal <= 1'b0;
      zero_run <= '0;
      held_three <= 1'b0;
      held_three_offset <= '0;
      raw_offset <= '0;
      nal_index <= '0;
      item_valid <= 1'b0;
      item <= '0;
      ep_valid <= 1'b0;
      ep <= '0;
      nal_seen <= 1'b0;
    end else begin
      nal_seen <= 1'b0;
      if (item_take)
        item_valid <= 1'b0;

      // The begin of a NAL unit and its first removed byte can share one transfer.
      ep_valid <= (classify & removed) | begin_step;
      if (classify | begin_step) begin
        ep.index <= nal_index - 8'd1;
        ep.nal_begin <= begin_step;
        ep.removed <= classify & removed;
      end

      if (classify) begin
        in_nal <= next_in_nal;
        zero_run <= next_zero_run;
        held_three <= next_held_three;
        held_three_offset <= next_held_three_offset;
        raw_offset <= next_raw_offset;
        nal_index <= next_nal_index;
        ep.raw_offset <= removed_offset;
        nal_seen <= found_start;
        if (next_item.count != 3'd0 || next_item.nal_end || next_item.nal_begin) begin
          item_valid <= 1'b1;
          item <= next_item;
        end
      end else if (first_step && item.nal_begin) begin
        item.count <= '0;
        item.nal_end <= 1'b0;
      end
    end
  end

  // TRAILING ZEROS AND POSITIONS
  // Zero bytes are counted, not stored, until a nonzero byte of the same NAL unit follows.
  localparam logic [1:0] RECORD_NONE = 2'd0;
  localparam logic [1:0] RECORD_COLLECT = 2'd1;
  localparam logic [1:0] RECORD_READY = 2'd2;

  logic [19:0] held_zeros;
  bpos_t byte_pos;
  bpos_t zero_end;                 // byte_pos + held_zeros
  logic [7:0] open_index;
  logic [1:0] record_state;
  logic [1:0] header_count;
  logic end_pending;
  nal_end_t end_record;
  logic pack_valid;
  pack_t pack;
  logic pack_take;

  logic [ITEM_BYTES-1:0] nonzero;
  logic any_data;
  logic [2:0] emit_count;
  logic [19:0] lead_zeros;
  logic [19:0] zeros_after;
  bpos_t pos_after;
  bpos_t pos_aligned;
  logic needs_pack;
  logic pack_free;

  always_comb begin
    emit_count = '0;
    for (int i = 0; i < ITEM_BYTES; i++) begin
      nonzero[i] = 3'(i) < item.count && item.bytes[i] != 8'h00;
      if (nonzero[i])
        emit_count = 3'(i + 1);
    end
  end

  assign any_data = |nonzero;
  assign lead_zeros = any_data ? held_zeros : '0;
  assign zeros_after = any_data ? 20'(item.count - emit_count) : held_zeros + 20'(item.count);

  // POSITION ADDERS
  // Word numbers one and two ahead are taken from the registers, and the item's byte
  // counts only pick among them, so the position needs no long carry after the item decode.
  logic [15:0] zero_word_next;
  logic [15:0] zero_word_after_next;
  logic [15:0] byte_word_next;
  logic [4:0] emit_low;
  logic [4:0] count_low;
  bpos_t zero_end_next;

  assign zero_word_next = zero_end[19:4] + 16'd1;
  assign zero_word_after_next = zero_end[19:4] + 16'd2;
  assign byte_word_next = byte_pos[19:4] + 16'd1;
  assign emit_low = {1'b0, zero_end[3:0]} + 5'(emit_count);
  assign count_low = {1'b0, zero_end[3:0]} + 5'(item.count);
  assign zero_end_next = {count_low[4] ? zero_word_next : zero_end[19:4], count_low[3:0]};

  always_comb begin
    if (any_data) begin
      pos_after = {emit_low[4] ? zero_word_next : zero_end[19:4], emit_low[3:0]};
      if (emit_low[3:0] == 4'd0)
        pos_aligned = pos_after;
      else
        pos_aligned = {emit_low[4] ? zero_word_after_next : zero_word_next, 4'd0};
    end else begin
      pos_after = byte_pos;
      if (byte_pos[3:0] == 4'd0)
        pos_aligned = byte_pos;
      else
        pos_aligned = {byte_word_next, 4'd0};
    end
  end
  assign needs_pack = any_data | item.nal_end;
  assign pack_free = ~pack_valid | pack_take;

  // An item is taken in up to two steps: its bytes and end first, then the start of the
  // next NAL unit once the previous start and end records have left.
  assign first_step = item_valid & (item.count != 3'd0 | item.nal_end) & (~needs_pack | pack_free) & ~(item.nal_end & end_pending);
  assign begin_step = item_valid & item.nal_begin & (item.count == 3'd0) & ~item.nal_end & (record_state == RECORD_NONE) & ~end_pending;
  assign item_take = begin_step | (first_step & ~item.nal_begin);

  // The classifier waits on an item that opens a NAL unit, so its index is still the newest.
  begin_is_newest: assert property (@(posedge clk) disable iff (rst)
    begin_step |-> item.begin_index == nal_index - 8'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      held_zeros <= '0;
      byte_pos <= '0;
      zero_end <= '0;
      open_index <= '0;
      record_state <= RECORD_NONE;
      header_count <= '0;
      nal_start <= '0;
      end_pending <= 1'b0;
      end_record <= '0;
      nal_end_valid <= 1'b0;
      nal_end <= '0;
    end else begin
      // Start record to the parser
      if (record_state == RECORD_READY && nal_ready)
        record_state <= RECORD_NONE;

      // End pulse after the start record of the same NAL unit
      nal_end_valid <= 1'b0;
      if (end_pending && record_state == RECORD_NONE) begin
        nal_end_valid <= 1'b1;
        nal_end <= end_record;
        end_pending <= 1'b0;
      end

      if (first_step) begin
        if (record_state == RECORD_COLLECT) begin
          if (header_count == 2'd0) begin
            nal_start.hdr[15:8] <= item.bytes[0];
            nal_start.hdr[7:0] <= item.bytes[1];
          end else if (header_count == 2'd1) begin
            nal_start.hdr[7:0] <= item.bytes[0];
          end
          if (item.nal_end || 3'(header_count) + item.count >= 3'd2)
            record_state <= RECORD_READY;
          header_count <= (3'(header_count) + item.count >= 3'd2) ? 2'd2 : 2'(3'(header_count) + item.count);
        end
        if (item.nal_end) begin
          held_zeros <= '0;
          byte_pos <= pos_aligned;
          zero_end <= pos_aligned;
          end_pending <= 1'b1;
          end_record <= '{index: open_index, end_pos: pos_after};
        end else begin
          held_zeros <= zeros_after;
          byte_pos <= pos_after;
          zero_end <= zero_end_next;
        end
      end

      if (begin_step) begin
        open_index <= item.begin_index;
        record_state <= RECORD_COLLECT;
        header_count <= '0;
        nal_start <= '{index: item.begin_index, hdr: 16'h0000, start: byte_pos};
      end
    end
  end

  assign nal_valid = record_state == RECORD_READY;

  // WORD PACKER
  logic [3:0] fill;
  logic [15:0][7:0] word;
  logic out_valid;
  logic out_free;
  logic [4:0] zero_space;
  logic [4:0] total;
  logic [19:0][7:0] lanes;

  assign out_free = ~out_valid | bs_wr_ready;
  assign zero_space = 5'd16 - 5'(fill);
  assign total = 5'(fill) + 5'(pack.count);

  always_comb begin
    for (int lane = 0; lane < 20; lane++) begin
      lanes[lane] = (lane < 16) ? word[lane % 16] : 8'h00;
      for (int i = 0; i < ITEM_BYTES; i++) begin
        if (3'(i) < pack.count && 5'(lane) == 5'(fill) + 5'(i))
          lanes[lane] = pack.bytes[i];
      end
    end
  end

  always_comb begin
    pack_take = 1'b0;
    if (pack_valid && out_free) begin
      if (pack.zeros != '0)
        pack_take = 20'(zero_space) > pack.zeros && pack.count == 3'd0 && !pack.flush;
      else if (total >= 5'd16)
        pack_take = !(pack.flush && total != 5'd16);
      else
        pack_take = 1'b1;
    end
  end

  // Pack command from the trailing-zero step, worked off here in one or more cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      pack_valid <= 1'b0;
      pack <= '0;
    end else if (first_step && needs_pack) begin
      pack_valid <= 1'b1;
      pack <= '{zeros: lead_zeros, count: emit_count, bytes: item.bytes, flush: item.nal_end};
    end else if (pack_take) begin
      pack_valid <= 1'b0;
    end else if (pack_valid && out_free) begin
      if (pack.zeros != '0) begin
        if (pack.zeros >= 20'(zero_space))
          pack.zeros <= pack.zeros - 20'(zero_space);
        else
          pack.zeros <= '0;
      end else if (total >= 5'd16) begin
        pack.count <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
      word <= '0;
      out_valid <= 1'b0;
      bs_wr_data <= '0;
    end else begin
      if (bs_wr_ready)
        out_valid <= 1'b0;
      if (pack_valid && out_free) begin
        if (pack.zeros != '0) begin
          if (pack.zeros >= 20'(zero_space)) begin
            out_valid <= 1'b1;
            bs_wr_data <= word;
            word <= '0;
            fill <= '0;
          end else begin
            fill <= fill + 4'(pack.zeros);
          end
        end else if (total >= 5'd16) begin
          out_valid <= 1'b1;
          bs_wr_data <= lanes[15:0];
          word <= {96'd0, lanes[19:16]};
          fill <= 4'(total - 5'd16);
        end else if (pack.flush && total != 5'd0) begin
          out_valid <= 1'b1;
          bs_wr_data <= lanes[15:0];
          word <= '0;
          fill <= '0;
        end else begin
          word <= lanes[15:0];
          fill <= 4'(total);
        end
      end
    end
  end

  assign bs_wr_valid = out_valid;

  // QUIESCE, IDLE AND CLOCK REQUEST
  always_ff @(posedge clk) begin
    if (rst)
      quiesce_ack <= 1'b0;
    else
      quiesce_ack <= quiesce_req;
  end

  assign idle = ~head_valid & ~item_valid & ~pack_valid & ~out_valid & (record_state != RECORD_READY) & ~end_pending & ~nal_end_valid & ~ep_valid & ~nal_seen;
  // The clock also runs until fifo_ready falls after enable falls, or the next word
  // offered would still be taken.
  assign clk_req = ~idle | (fifo_valid & (fifo_ready | cfg_enable)) | (fifo_ready & ~cfg_enable) | (quiesce_req ^ quiesce_ack);

endmodule
