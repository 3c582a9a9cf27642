// Unit testbench of the context initialization table with random engines and table writes.
`timescale 1ps/1ps
module tb_ctx_init_table;
  import sed_pkg::*;

  localparam int PERIOD = 1234;

  int unsigned cycles;
  int errors = 0;

  logic free_clk = 1'b0;
  logic clk_enable = 1'b1;
  logic clk;
  logic rst = 1'b1;

  logic init_wr_valid = 1'b0;
  logic [7:0] init_wr_addr = '0;
  logic [255:0] init_wr_data = '0;
  logic init_wr_done;
  logic [NUM_ENGINES-1:0] init_req = '0;
  init_req_t [NUM_ENGINES-1:0] init_req_info = '0;
  logic [NUM_ENGINES-1:0] init_gnt;
  logic init_valid;
  logic [2:0] init_engine;
  logic [6:0] init_word;
  logic [62:0] init_data;
  logic init_last;
  logic clk_req;

  always #(PERIOD / 2) free_clk = ~free_clk;
  always @(negedge free_clk) clk_enable <= clk_req | rst;
  assign clk = free_clk & clk_enable;

  sed_ctx_init_table dut (.*);

  // REFERENCE
  logic [255:0] table_words [256];

  function automatic logic [6:0] expected_state(input int set, input int qp, input int context_index);
    int m;
    int n;
    int value;
    if (context_index >= 1024) begin
      m = 0;
      n = 0;
    end else begin
      m = $signed(table_words[set * 64 + context_index / 16][16 * (context_index % 16) + 8 +: 8]);
      n = $signed(table_words[set * 64 + context_index / 16][16 * (context_index % 16) +: 8]);
    end
    if (qp > 51)
      qp = 51;
    value = ((m * qp) >>> 4) + n;
    if (value < 1)
      value = 1;
    if (value > 126)
      value = 126;
    if (value <= 63)
      return {1'b0, 6'(63 - value)};
    return {1'b1, 6'(value - 64)};
  endfunction

  // Each stream is checked against the table as it was when the grant was seen.
  logic [62:0] expected_data [NUM_ENGINES][$];
  int unsigned stream_words [NUM_ENGINES];
  int unsigned next_word [NUM_ENGINES];
  bit streaming [NUM_ENGINES];
  int unsigned streams = 0;
  int unsigned words_sent = 0;
  int unsigned table_writes = 0;
  int unsigned cycle = 0;
  int unsigned last_valid_cycle = 0;
  int unsigned gaps = 0;
  logic [NUM_ENGINES-1:0] granted = '0;
  bit write_answered = 1'b0;
  bit [NUM_ENGINES-1:0] stream_done = '0;

  always @(negedge free_clk) begin
    cycle++;
    granted = init_gnt;
    write_answered = init_wr_done;
    stream_done = '0;
    if (!rst) begin
      if (init_wr_done) begin
        if (!init_wr_valid) begin
          $display("ERROR init_wr_done without a write");
          errors++;
        end
        table_words[init_wr_addr] = init_wr_data;
        table_writes++;
      end
      if (!$onehot0(init_gnt)) begin
        $display("ERROR grant %b", init_gnt);
        errors++;
      end
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (init_gnt[e]) begin
          if (!init_req[e] || streaming[e]) begin
            $display("ERROR grant to engine %0d without a request", e);
            errors++;
          end
          streaming[e] = 1'b1;
          stream_words[e] = init_req_info[e].words == 0 ? 128 : init_req_info[e].words;
          next_word[e] = 0;
          expected_data[e].delete();
          for (int w = 0; w < stream_words[e]; w++) begin
            logic [62:0] word_data;
            for (int slot = 0; slot < 9; slot++)
              word_data[7 * slot +: 7] = expected_state(init_req_info[e].set, init_req_info[e].qp, 9 * w + slot);
            expected_data[e].push_back(word_data);
          end
          streams++;
        end
      end
      if (init_valid) begin
        if (init_engine >= NUM_ENGINES || !streaming[init_engine]) begin
          $display("ERROR word for engine %0d without a stream", init_engine);
          errors++;
        end else begin
          if (next_word[init_engine] > 0 && last_valid_cycle != cycle - 1)
            gaps++;
          if (init_word != 7'(next_word[init_engine])) begin
            $display("ERROR engine %0d word %0d, expected %0d", init_engine, init_word, next_word[init_engine]);
            errors++;
          end
          if (init_data !== expected_data[init_engine][next_word[init_engine]]) begin
            $display("ERROR engine %0d word %0d data %h, expected %h", init_engine, init_word, init_data,
                     expected_data[init_engine][next_word[init_engine]]);
            errors++;
          end
          if (init_last != (next_word[init_engine] + 1 == stream_words[init_engine])) begin
            $display("ERROR engine %0d word %0d init_last %b", init_engine, init_word, init_last);
            errors++;
          end
          next_word[init_engine]++;
          if (init_last) begin
            streaming[init_engine] = 1'b0;
            stream_done[init_engine] = 1'b1;
          end
        end
        last_valid_cycle = cycle;
        words_sent++;
      end
    end
  end

  // STIMULUS
  int unsigned request_percent;
  int unsigned write_percent;
  bit [NUM_ENGINES-1:0] waiting = '0;

  always @(posedge free_clk) begin
    #10;
    if (!rst) begin
      if (write_answered)
        init_wr_valid <= 1'b0;
      if (!init_wr_valid && !write_answered && ($urandom % 1000) < write_percent) begin
        init_wr_valid <= 1'b1;
        init_wr_addr <= 8'($urandom);
        for (int i = 0; i < 8; i++)
          init_wr_data[32 * i +: 32] <= $urandom;
      end
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (granted[e]) begin
          init_req[e] <= 1'b0;
          waiting[e] = 1'b1;
        end
        if (stream_done[e])
          waiting[e] = 1'b0;
        if (!init_req[e] && !waiting[e] && ($urandom % 100) < request_percent) begin
          init_req[e] <= 1'b1;
          init_req_info[e].set <= 2'($urandom);
          init_req_info[e].qp <= 6'($urandom);
          init_req_info[e].words <= ($urandom % 4 == 0) ? 7'($urandom) : 7'(1 + $urandom % 12);
        end
      end
    end
  end

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 20000;
    request_percent = 1 + $urandom % 40;
    write_percent = $urandom % 60;
    $display("request %0d%%, write %0d per mille", request_percent, write_percent);
    repeat (4) @(posedge free_clk);
    #10;
    rst <= 1'b0;
    // Boot load of every word, as software does before enabling the block.
    for (int a = 0; a < 256; a++) begin
      init_wr_valid <= 1'b1;
      init_wr_addr <= 8'(a);
      for (int i = 0; i < 8; i++)
        init_wr_data[32 * i +: 32] <= $urandom;
      do @(negedge free_clk); while (!init_wr_done);
      @(posedge free_clk);
      #10;
      init_wr_valid <= 1'b0;
      @(posedge free_clk);
      #10;
    end
    request_percent = request_percent;
    repeat (cycles) @(posedge free_clk);
    request_percent = 0;
    write_percent = 0;
    repeat (400) @(posedge free_clk);
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (streaming[e] || init_req[e]) begin
        $display("ERROR engine %0d never finished its stream", e);
        errors++;
      end
    end
    if (streams < 20) begin
      $display("ERROR only %0d streams", streams);
      errors++;
    end
    $display("streams %0d, words %0d, table writes %0d, gaps inside streams %0d", streams, words_sent, table_writes, gaps);
    if (gaps != 0) begin
      $display("ERROR a stream paused %0d times", gaps);
      errors++;
    end
    if (errors == 0)
      $display("PASS tb_ctx_init_table");
    else
      $display("FAIL tb_ctx_init_table: %0d errors", errors);
    $finish;
  end

endmodule
