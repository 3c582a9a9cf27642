// Unit testbench of the bitstream buffer with random readers, writes and releases.
`timescale 1ps/1ps
module tb_bsbuf;
  import sed_pkg::*;

  localparam int PERIOD = 1234;

  int unsigned cycles;
  int errors = 0;

  logic free_clk = 1'b0;
  logic clk_enable = 1'b1;
  logic clk;
  logic rst = 1'b1;

  logic bs_wr_valid = 1'b0;
  logic bs_wr_ready;
  logic [127:0] bs_wr_data = '0;
  logic [15:0] bs_wr_wpos;
  logic [15:0] bs_release_wpos = '0;
  logic [NUM_READERS-1:0] rd_req = '0;
  logic [NUM_READERS-1:0][15:0] rd_wpos = '0;
  logic [NUM_READERS-1:0] rd_gnt;
  logic [NUM_READERS-1:0] rd_valid;
  logic [127:0] rd_data;
  logic clk_req;

  always #(PERIOD / 2) free_clk = ~free_clk;

  // Clock gate as the top builds it
  always @(negedge free_clk) clk_enable <= clk_req | rst;
  assign clk = free_clk & clk_enable;

  sed_bsbuf dut (.*);

  function automatic logic [127:0] word_at(input logic [15:0] position);
    return {position, ~position, 32'hB5B0_0000 | 32'(position), position ^ 16'h5A5A, 48'h0};
  endfunction

  // SCOREBOARD
  // Slot c % 8 holds the reader and word due in cycle c.
  logic [NUM_READERS-1:0] due_owner [8];
  logic [15:0] due_pos [8];
  int unsigned wait_cycles [NUM_READERS];
  int unsigned max_wait = 0;
  int unsigned reads = 0;
  int unsigned writes = 0;
  int unsigned full_cycles = 0;
  int unsigned cycle = 0;
  int unsigned both_banks = 0;
  logic [NUM_READERS-1:0] granted = '0;
  logic [NUM_READERS-1:0] requested = '0;
  logic write_taken = 1'b0;
  int unsigned dropped = 0;
  int unsigned latency = BS_READ_LATENCY;

  // Checks on the falling edge, stimulus just after the rising edge, to avoid races with
  // the gated clock.
  always @(negedge free_clk) begin
    cycle++;
    granted = rd_gnt & rd_req;
    write_taken = bs_wr_valid & bs_wr_ready;
    if (rst) begin
      for (int i = 0; i < 8; i++)
        due_owner[i] = '0;
    end else begin
      if (16'(bs_wr_wpos - bs_release_wpos) > 16'd512) begin
        $display("ERROR %0d words held", 16'(bs_wr_wpos - bs_release_wpos));
        errors++;
      end
      if (bs_wr_valid && !bs_wr_ready)
        full_cycles++;
      if (write_taken)
        writes++;
      if (dut.bank_enable[0] && dut.bank_enable[1])
        both_banks++;
      if (rd_valid != due_owner[cycle % 8]) begin
        $display("ERROR cycle %0d rd_valid %b, expected %b", cycle, rd_valid, due_owner[cycle % 8]);
        errors++;
      end else if (rd_valid != '0 && rd_data !== word_at(due_pos[cycle % 8])) begin
        $display("ERROR cycle %0d word %0d wrong: %h", cycle, due_pos[cycle % 8], rd_data);
        errors++;
      end
      if (rd_valid != '0)
        reads++;
      due_owner[cycle % 8] = '0;
      if (!$onehot0(rd_gnt) || (rd_gnt & ~requested) != '0) begin
        $display("ERROR cycle %0d grant %b for requests %b", cycle, rd_gnt, requested);
        errors++;
      end
      requested = rd_req & ~rd_gnt;
      for (int r = 0; r < NUM_READERS; r++) begin
        if (rd_gnt[r] && !rd_req[r])
          dropped++;
        if (rd_gnt[r] && rd_req[r]) begin
          due_owner[(cycle + latency) % 8] = rd_gnt;
          due_pos[(cycle + latency) % 8] = rd_wpos[r];
          if (16'(rd_wpos[r] - bs_release_wpos) >= 16'(bs_wr_wpos - bs_release_wpos)) begin
            $display("ERROR cycle %0d request outside the written words", cycle);
            errors++;
          end
        end
        if (rd_req[r] && !granted[r]) begin
          wait_cycles[r]++;
          if (wait_cycles[r] > max_wait)
            max_wait = wait_cycles[r];
        end else begin
          wait_cycles[r] = 0;
        end
      end
    end
  end

  // STIMULUS
  int unsigned write_percent;
  int unsigned write_rate;
  int unsigned read_percent;
  int unsigned release_percent;
  int unsigned drop_percent;
  logic [15:0] next_write = '0;
  logic [15:0] release_limit;

  always @(posedge free_clk) begin
    #10;
    if (!rst) begin
      if (write_taken) begin
        next_write = next_write + 16'd1;
        bs_wr_valid <= 1'b0;
      end
      if ((!bs_wr_valid || write_taken) && ($urandom % 100) < write_percent) begin
        bs_wr_valid <= 1'b1;
        bs_wr_data <= word_at(next_write);
      end
      // The release never passes a word that is requested or on its way.
      release_limit = 16'(bs_wr_wpos - bs_release_wpos);
      for (int r = 0; r < NUM_READERS; r++) begin
        if (rd_req[r] && 16'(rd_wpos[r] - bs_release_wpos) < release_limit)
          release_limit = 16'(rd_wpos[r] - bs_release_wpos);
      end
      for (int i = 0; i < 8; i++) begin
        if (due_owner[i] != '0 && 16'(due_pos[i] - bs_release_wpos) < release_limit)
          release_limit = 16'(due_pos[i] - bs_release_wpos);
      end
      if (($urandom % 100) < release_percent && release_limit != 16'd0)
        bs_release_wpos = bs_release_wpos + 16'(1 + $urandom % release_limit);
      for (int r = 0; r < NUM_READERS; r++) begin
        if (granted[r])
          rd_req[r] <= 1'b0;
        // A requester may drop a request that is not granted, and ask for another word later.
        if (rd_req[r] && !granted[r] && ($urandom % 100) < drop_percent)
          rd_req[r] <= 1'b0;
        if ((!rd_req[r] || granted[r]) && bs_wr_wpos != bs_release_wpos && ($urandom % 100) < read_percent) begin
          rd_req[r] <= 1'b1;
          rd_wpos[r] <= bs_release_wpos + 16'($urandom % 16'(bs_wr_wpos - bs_release_wpos));
        end
      end
    end
  end

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 20000;
    write_percent = 10 + $urandom % 91;
    write_rate = write_percent;
    read_percent = $urandom % 101;
    release_percent = ($urandom % 2) ? 1 + $urandom % 3 : 1 + $urandom % 30;
    drop_percent = ($urandom % 2) ? 0 : 1 + $urandom % 20;
    // +corrupt expects the data one cycle late, so the run must fail
    if ($test$plusargs("corrupt"))
      latency = BS_READ_LATENCY + 1;
    for (int r = 0; r < NUM_READERS; r++)
      wait_cycles[r] = 0;
    $display("write %0d%%, read %0d%%, release %0d%%, drop %0d%%", write_percent, read_percent, release_percent, drop_percent);
    repeat (5) @(posedge free_clk);
    rst <= 1'b0;
    repeat (cycles) @(posedge free_clk);
    write_percent = 0;
    read_percent = 0;
    repeat (20) @(posedge free_clk);
    if (writes < 600) begin
      $display("ERROR only %0d writes, the buffer never wrapped", writes);
      errors++;
    end
    // The wait bound holds at the scanner's write rates. Near one write a cycle a reader whose
    // bank keeps being written can lose its turn more often, so the bound is not checked there.
    if (write_rate <= 50 && drop_percent == 0 && max_wait > 5 * NUM_READERS) begin
      $display("ERROR a reader waited %0d cycles", max_wait);
      errors++;
    end
    $display("writes %0d, reads %0d, writer held %0d cycles, both banks busy %0d cycles, longest read wait %0d, grants of dropped requests %0d",
             writes, reads, full_cycles, both_banks, max_wait, dropped);
    if (errors == 0)
      $display("PASS tb_bsbuf");
    else
      $display("FAIL tb_bsbuf: %0d errors", errors);
    $finish;
  end

endmodule
