module tb_hdr_parser;
  import sed_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #1 clk = ~clk;

  // CASE FILES
  string name;
  int word_count;
  int nal_count;
  int ep_count;
  int standard;
  logic [127:0] words [0:65535];   // every buffer word position
  logic [31:0] nal_fields [0:4095];  // 1024 NAL units
  logic [31:0] ep_fields [0:4095];   // 1024 removed bytes, each with its NAL unit's number

  initial begin
    int file;
    int scanned;
    if (!$value$plusargs("case=%s", name)) begin
      $fatal(1, "no +case given");
    end
    file = $fopen({name, ".counts"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s.counts", name);
    end
    scanned = $fscanf(file, "%d %d %d %d", word_count, nal_count, ep_count, standard);
    if (scanned != 4) begin
      $fatal(1, "bad counts file");
    end
    $fclose(file);
    $readmemh({name, ".words.hex"}, words);
    $readmemh({name, ".nals.hex"}, nal_fields);
    $readmemh({name, ".eps.hex"}, ep_fields);
  end

  // DEVICE
  logic nal_valid;
  logic nal_ready;
  nal_start_t nal_start;
  logic nal_end_valid;
  nal_end_t nal_end;
  logic ep_valid;
  ep_t ep;
  logic [15:0] bs_wr_wpos;
  logic rd_req;
  logic [15:0] rd_wpos;
  logic rd_gnt;
  logic rd_valid;
  logic [127:0] rd_data;
  logic slice_valid;
  logic slice_ready;
  slice_desc_t slice_desc;
  logic entry_valid;
  logic entry_ready;
  entry_t entry;
  logic hdr_rec_valid;
  record_t hdr_rec;
  logic [15:0] parse_wpos;
  logic idle;
  logic clk_req;

  sed_hdr_parser u_dut (
    .clk(clk),
    .rst(rst),
    .cfg_standard(standard[0]),
    .nal_valid(nal_valid),
    .nal_ready(nal_ready),
    .nal_start(nal_start),
    .nal_end_valid(nal_end_valid),
    .nal_end(nal_end),
    .ep_valid(ep_valid),
    .ep(ep),
    .bs_wr_wpos(bs_wr_wpos),
    .rd_req(rd_req),
    .rd_wpos(rd_wpos),
    .rd_gnt(rd_gnt),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .slice_valid(slice_valid),
    .slice_ready(slice_ready),
    .slice_desc(slice_desc),
    .entry_valid(entry_valid),
    .entry_ready(entry_ready),
    .entry(entry),
    .entry_wait(),
    .hdr_rec_valid(hdr_rec_valid),
    .hdr_rec_ready(1'b1),
    .hdr_rec(hdr_rec),
    .parse_wpos(parse_wpos),
    .idle(idle),
    .clk_req(clk_req)
  );

  // SCANNER MODEL
  // Words are written one every few cycles. A removed byte is reported before the word that
  // holds the byte after it is written. A NAL end is reported after its start was taken and
  // before the next NAL's first word, so the writer stalls at a NAL boundary until then.
  // A start is offered only in a cycle after the previous NAL's end pulse, as the scanner
  // does. An empty NAL unit has no word of its own to wait for, so without this its start
  // could be taken ahead of the end before it.
  // A NAL unit begins after the previous start was taken and its removed bytes were sent,
  // and before its own removed bytes and start. A begin and the first removed byte of the
  // same NAL unit share a transfer when both are due.
  int next_nal;
  int next_end;
  int next_ep;
  int next_begin;
  int gap;
  int cycle;
  int quiet;

  function automatic int nal_start_word(int k);
    return int'(nal_fields[4 * k + 1] >> 4);
  endfunction

  function automatic int nal_last_word(int k);
    return int'((nal_fields[4 * k + 2] - 1) >> 4);
  endfunction

  // With +early_end a NAL end may come before its start is taken, which the scanner never
  // does; the parser's assertion must then stop the run.
  logic early_end;
  initial early_end = $test$plusargs("early_end");

  logic ep_due;
  logic begin_due;
  logic ep_sent;
  assign ep_due = (next_ep < ep_count) && (int'(ep_fields[4 * next_ep + 2] >> 4) <= int'(bs_wr_wpos));
  assign begin_due = (next_begin < nal_count) && (next_begin <= next_nal)
                     && (next_ep >= ep_count || int'(ep_fields[4 * next_ep + 3]) >= next_begin);
  assign ep_sent = ep_due && (int'(ep_fields[4 * next_ep + 3]) < next_begin
                              || (begin_due && int'(ep_fields[4 * next_ep + 3]) == next_begin));

  always_ff @(posedge clk) begin
    if (rst) begin
      bs_wr_wpos <= '0;
      next_nal <= 0;
      next_end <= 0;
      next_ep <= 0;
      next_begin <= 0;
      gap <= 0;
      nal_end_valid <= 1'b0;
      ep_valid <= 1'b0;
    end else begin
      nal_end_valid <= 1'b0;
      ep_valid <= 1'b0;
      if (gap == 0 && int'(bs_wr_wpos) < word_count && !ep_due
          && !(next_end < nal_count && int'(bs_wr_wpos) > nal_last_word(next_end))) begin
        bs_wr_wpos <= bs_wr_wpos + 16'd1;
        gap <= $urandom_range(3, 0);
      end else if (gap != 0) begin
        gap <= gap - 1;
      end
      if (ep_sent || begin_due) begin
        ep_valid <= 1'b1;
        ep.index <= begin_due ? 8'(next_begin) : 8'(ep_fields[4 * next_ep]);
        ep.raw_offset <= ep_sent ? 20'(ep_fields[4 * next_ep + 1]) : 20'd0;
        ep.nal_begin <= begin_due;
        ep.removed <= ep_sent;
      end
      if (ep_sent) begin
        next_ep <= next_ep + 1;
      end
      if (begin_due) begin
        next_begin <= next_begin + 1;
      end
      if (next_end < nal_count && (next_end < next_nal || early_end) && int'(bs_wr_wpos) > nal_last_word(next_end)) begin
        nal_end_valid <= 1'b1;
        nal_end.index <= 8'(next_end);
        nal_end.end_pos <= 20'(nal_fields[4 * next_end + 2]);
        next_end <= next_end + 1;
      end
      if (nal_valid && nal_ready) begin
        next_nal <= next_nal + 1;
      end
    end
  end

  logic ends_sent;
  assign ends_sent = (next_end >= next_nal) && !nal_end_valid;

  assign nal_valid = !rst && (next_nal < nal_count) && ends_sent && (next_begin > next_nal) && ((nal_start_word(next_nal) < int'(bs_wr_wpos)) || (nal_fields[4 * next_nal + 1] == nal_fields[4 * next_nal + 2] && nal_start_word(next_nal) <= int'(bs_wr_wpos)));
  assign nal_start.index = 8'(next_nal);
  assign nal_start.start = 20'(nal_fields[4 * next_nal + 1]);
  assign nal_start.hdr = 16'(nal_fields[4 * next_nal + 3]);

  // BUFFER READ MODEL
  // The grant is registered, and a request dropped in its grant cycle is not read.
  logic [3:0] read_pipe;
  logic [3:0][15:0] read_address;
  logic grant_roll;
  logic grant_q;
  logic [15:0] grant_wpos;

  always_ff @(posedge clk) begin
    grant_roll <= ($urandom_range(9, 0) < 6);
    slice_ready <= ($urandom_range(1, 0) == 1);
    entry_ready <= ($urandom_range(1, 0) == 1);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_q <= 1'b0;
      grant_wpos <= '0;
    end else begin
      grant_q <= rd_req && !grant_q && grant_roll;
      grant_wpos <= rd_wpos;
      if (rd_gnt && rd_req) begin
        assert (rd_wpos == grant_wpos)
        else $error("word %0d granted, word %0d requested", grant_wpos, rd_wpos);
      end
    end
  end

  assign rd_gnt = grant_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pipe <= '0;
      read_address <= '0;
    end else begin
      read_pipe <= {read_pipe[2:0], rd_gnt && rd_req};
      read_address <= {read_address[2:0], rd_wpos};
      if (rd_req) begin
        assert (rd_wpos < bs_wr_wpos)
        else $error("read of word %0d at or beyond the write position %0d", rd_wpos, bs_wr_wpos);
      end
    end
  end

  assign rd_valid = read_pipe[3];
  assign rd_data = words[read_address[3]];

  // OUTPUT LOG
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (slice_valid && slice_ready) begin
        if (standard == 1) begin
          $display("SLICE %0d %0d %0d %0d %0d type=%0d qp=%0d set=%0d ref=%0d w=%0d h=%0d wpp=%0d entries=%0d",
            slice_desc.seq, slice_desc.pic_num, slice_desc.nal_index, slice_desc.first_addr, slice_desc.data_start,
            slice_desc.slice_type, slice_desc.qp, slice_desc.init_set, slice_desc.num_ref_l0, slice_desc.pic_width,
            slice_desc.pic_height, slice_desc.wpp, slice_desc.num_entry_points);
          // A slice marked serial gets no entries; log the rows as serial entries would be.
          // ENTRY lines end with the serial flag.
          if (slice_desc.spare[0]) begin
            $display("SPARE %0d", slice_desc.seq);
            for (int row = 1; row <= int'(slice_desc.num_entry_points); row++) begin
              $display("ENTRY %0d %0d %0d 1", slice_desc.seq, row, slice_desc.data_start);
            end
          end
        end else begin
          $display("SLICE %0d %0d %0d %0d %0d type=%0d qp=%0d set=%0d ref=%0d w=%0d h=%0d",
            slice_desc.seq, slice_desc.pic_num, slice_desc.nal_index, slice_desc.first_addr, slice_desc.data_start,
            slice_desc.slice_type, slice_desc.qp, slice_desc.init_set, slice_desc.num_ref_l0, slice_desc.pic_width,
            slice_desc.pic_height);
        end
      end
      if (entry_valid && entry_ready) begin
        $display("ENTRY %0d %0d %0d %0d", entry.seq, entry.row, entry.start, entry.serial);
      end
      if (hdr_rec_valid) begin
        $display("RECORD %0d %0d %0d", hdr_rec.cause, hdr_rec.first_addr, hdr_rec.seq);
      end
    end
  end

  // WINDOW CHECK
  // The reader keeps its window in a register, which must always equal the shift of its
  // near bits by the bit position.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (u_dut.u_reader.window == 32'(u_dut.u_reader.near >> (6'd32 - {1'b0, u_dut.u_reader.pos[4:0]})))
      else $error("reader window %h out of step with its position", u_dut.u_reader.window);
    end
  end

  // TRACE
  logic trace;
  initial trace = $test$plusargs("trace");
  always_ff @(posedge clk) begin
    if (trace && !rst && u_dut.state != 0) begin
      $display("%0d state %s bit %0d elem %0d value %0h", cycle, u_dut.state.name(), u_dut.bit_pos,
        u_dut.elem_valid, u_dut.value);
    end
  end

  // RUN
  initial begin
    cycle = 0;
    quiet = 0;
    repeat (4) @(posedge clk);
    rst = 1'b0;
    while (cycle < 200000 && quiet < 300) begin
      @(posedge clk);
      cycle++;
      if (next_nal == nal_count && idle && !clk_req) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    if (quiet < 300) begin
      $display("TIMEOUT parser not idle after %0d cycles", cycle);
    end else begin
      $display("DONE %0d cycles", cycle);
    end
    $finish;
  end

endmodule
