// Unit testbench of the start-code scanner: drives a stream file and logs every output.
`timescale 1ps/1ps
module tb_scanner;
  import sed_pkg::*;

  localparam int PERIOD = 1234;
  localparam int MAX_WORDS = 65536;

  logic free_clk = 1'b0;
  logic clk_enable = 1'b1;
  logic clk;
  logic rst = 1'b1;
  logic cfg_enable = 1'b0;
  logic fifo_valid = 1'b0;
  logic fifo_ready;
  es_word_t fifo_word = '0;
  logic bs_wr_valid;
  logic bs_wr_ready = 1'b0;
  logic [127:0] bs_wr_data;
  logic nal_valid;
  logic nal_ready = 1'b0;
  nal_start_t nal_start;
  logic nal_end_valid;
  nal_end_t nal_end;
  logic ep_valid;
  ep_t ep;
  logic nal_seen;
  logic quiesce_req = 1'b0;
  logic quiesce_ack;
  logic idle;
  logic clk_req;

  always #(PERIOD / 2) free_clk = ~free_clk;
  always @(negedge free_clk) clk_enable <= clk_req | rst;
  assign clk = free_clk & clk_enable;

  sed_scanner dut (.*);

  logic [39:0] stream [MAX_WORDS];
  int unsigned word_count;
  int unsigned next_word = 0;
  int unsigned valid_percent;
  int unsigned ready_percent;
  int unsigned nal_percent;
  int unsigned quiesce_percent;
  int unsigned start_codes = 0;
  int unsigned starts_taken = 0;
  int unsigned begins = 0;
  int unsigned removed_count = 0;
  int unsigned cycle = 0;
  int unsigned last_activity = 0;
  int log_file;
  string folder;
  bit taken = 1'b0;
  bit [255:0] started = '0;

  // LOG AND CHECKS
  always @(negedge free_clk) begin
    cycle++;
    taken = fifo_valid & fifo_ready;
    if (!rst) begin
      if (taken && quiesce_ack)
        $fdisplay(log_file, "X word taken while quiesced, cycle %0d", cycle);
      if (taken && !cfg_enable)
        $fdisplay(log_file, "X word taken while disabled, cycle %0d", cycle);
      if (nal_end_valid) begin
        $fdisplay(log_file, "E %02x %05x", nal_end.index, nal_end.end_pos);
        if (!started[nal_end.index])
          $fdisplay(log_file, "X end of NAL %0d before its start, cycle %0d", nal_end.index, cycle);
        started[nal_end.index] = 1'b0;
      end
      // A begin line carries the count of removed bytes before it, so the harness can give
      // each removed byte its NAL unit when indices repeat.
      if (ep_valid && ep.nal_begin) begin
        $fdisplay(log_file, "B %02x %0d", ep.index, removed_count);
        if (ep.index != 8'(begins))
          $fdisplay(log_file, "X NAL %0d begins with index %02x, cycle %0d", begins, ep.index, cycle);
        if (starts_taken < begins)
          $fdisplay(log_file, "X NAL %0d begins before the start of NAL %0d was taken, cycle %0d", begins, begins - 1, cycle);
        begins++;
      end
      if (ep_valid && ep.removed) begin
        $fdisplay(log_file, "P %02x %05x", ep.index, ep.raw_offset);
        if (begins == 0 || ep.index != 8'(begins - 1))
          $fdisplay(log_file, "X removed byte of NAL %02x after %0d begins, cycle %0d", ep.index, begins, cycle);
        removed_count++;
      end
      if (ep_valid && !ep.nal_begin && !ep.removed)
        $fdisplay(log_file, "X empty removed-byte transfer, cycle %0d", cycle);
      if (nal_valid && nal_ready) begin
        $fdisplay(log_file, "S %02x %04x %05x", nal_start.index, nal_start.hdr, nal_start.start);
        started[nal_start.index] = 1'b1;
        starts_taken++;
      end
      if (bs_wr_valid && bs_wr_ready)
        $fdisplay(log_file, "W %032x", bs_wr_data);
      if (nal_seen)
        start_codes++;
      if (taken || bs_wr_valid || nal_valid || !idle)
        last_activity = cycle;
    end
  end

  // STIMULUS
  always @(posedge free_clk) begin
    #10;
    if (!rst) begin
      if (taken) begin
        fifo_valid <= 1'b0;
        next_word++;
      end
      if ((!fifo_valid || taken) && next_word < word_count && ($urandom % 100) < valid_percent) begin
        fifo_valid <= 1'b1;
        fifo_word <= stream[next_word][36:0];
      end
      bs_wr_ready <= ($urandom % 100) < ready_percent;
      nal_ready <= ($urandom % 100) < nal_percent;
      if (($urandom % 1000) < quiesce_percent)
        quiesce_req <= ~quiesce_req;
    end
  end

  initial begin
    if (!$value$plusargs("folder=%s", folder))
      folder = ".";
    if (!$value$plusargs("words=%d", word_count))
      $fatal(1, "no +words");
    $readmemh({folder, "/stream.hex"}, stream, 0, word_count - 1);
    log_file = $fopen({folder, "/result.txt"}, "w");
    valid_percent = 30 + $urandom % 71;
    ready_percent = 20 + $urandom % 81;
    nal_percent = 5 + $urandom % 96;
    quiesce_percent = $urandom % 20;
    $display("valid %0d%%, buffer ready %0d%%, parser ready %0d%%, quiesce %0d per mille",
             valid_percent, ready_percent, nal_percent, quiesce_percent);
    repeat (4) @(posedge free_clk);
    #10;
    rst <= 1'b0;
    cfg_enable <= 1'b1;
    while (next_word < word_count && cycle < 400000)
      @(posedge free_clk);
    quiesce_req <= 1'b0;
    quiesce_percent = 0;
    nal_percent = 100;
    ready_percent = 100;
    repeat (1000) @(posedge free_clk);
    if (next_word < word_count)
      $fdisplay(log_file, "X stream stalled at word %0d of %0d", next_word, word_count);
    if (!idle)
      $fdisplay(log_file, "X scanner not idle after the stream");
    if (begins != start_codes)
      $fdisplay(log_file, "X %0d NAL units begun, %0d start codes", begins, start_codes);
    $fdisplay(log_file, "N %0d", start_codes);
    $fclose(log_file);
    $display("last activity in cycle %0d", last_activity);
    $finish;
  end

endmodule
