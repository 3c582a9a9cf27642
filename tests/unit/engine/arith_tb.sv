module arith_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic [31:0] commands [0:65535];
  logic [31:0] stream [0:65535];
  logic [7:0] initial_contexts [0:15];
  logic [6:0] contexts [0:15];
  string prefix;
  int total_bits;
  int seed;

  // DUT
  logic refill_valid;
  logic [31:0] refill_data;
  logic [5:0] refill_bits;
  logic refill_ready;
  logic cmd_start;
  logic cmd_regular;
  logic cmd_bypass;
  logic cmd_terminate;
  logic cmd_follow_bypass;
  logic cmd_follow_terminate;
  logic [2:0] cmd_count;
  logic cmd_unary;
  logic [6:0] ctx_state;
  logic [3:0][7:0] range_lps;
  logic [3:0][2:0] lps_shift;
  logic [6:0] after_mps;
  logic [6:0] after_lps;
  logic cmd_ready;
  logic bin;
  logic follow_bin;
  logic [3:0] bypass_bins;
  logic [2:0] bypass_done;
  logic terminate_bin;
  logic last_bit;
  logic [23:0] bits_read;
  logic [7:0] next_bits;

  sed_engine_arith u_dut (
    .clk(clk),
    .rst(rst),
    .clear(1'b0),
    .refill_valid(refill_valid),
    .refill_data(refill_data),
    .refill_bits(refill_bits),
    .refill_ready(refill_ready),
    .cmd_start(cmd_start),
    .cmd_regular(cmd_regular),
    .cmd_bypass(cmd_bypass),
    .cmd_terminate(cmd_terminate),
    .cmd_follow_bypass(cmd_follow_bypass),
    .cmd_follow_terminate(cmd_follow_terminate),
    .cmd_count(cmd_count),
    .cmd_unary(cmd_unary),
    .cmd_mps(ctx_state[6]),
    .cmd_range_lps(range_lps),
    .cmd_lps_shift(lps_shift),
    .cmd_ready(cmd_ready),
    .bin(bin),
    .follow_bin(follow_bin),
    .bypass_bins(bypass_bins),
    .bypass_done(bypass_done),
    .terminate_bin(terminate_bin),
    .last_bit(last_bit),
    .bits_read(bits_read),
    .next_bits(next_bits)
  );

  sed_engine_state_table u_table (
    .state(ctx_state),
    .range_lps(range_lps),
    .lps_shift(lps_shift),
    .state_after_mps(after_mps),
    .state_after_lps(after_lps)
  );

  // COMMAND DECODE
  int index;
  int word_index;
  int first_bits;
  logic [31:0] command;
  logic [2:0] op;
  logic [1:0] follow;
  logic [3:0] ctx;

  assign command = commands[index];
  assign op = command[2:0];
  assign follow = command[4:3];
  assign ctx = command[8:5];
  assign cmd_start = op == 3'd1;
  assign cmd_regular = op == 3'd2;
  assign cmd_bypass = op == 3'd3;
  assign cmd_terminate = op == 3'd4;
  assign cmd_follow_bypass = cmd_regular && follow == 2'd1;
  assign cmd_follow_terminate = cmd_regular && follow == 2'd2;
  assign cmd_count = command[11:9];
  assign cmd_unary = command[12];
  assign ctx_state = contexts[ctx];

  // REFILL
  always_comb begin
    refill_bits = 6'd32;
    refill_data = stream[word_index];
    if (word_index == 0) begin
      refill_bits = 6'(first_bits);
      refill_data = stream[0] & ~(32'hffffffff >> first_bits);
    end else if (first_bits != 32) begin
      refill_data = (stream[word_index - 1] << first_bits) | (stream[word_index] >> (32 - first_bits));
    end
  end

  int errors = 0;
  int executed = 0;
  int cycles = 0;
  logic done = 1'b0;

  initial begin
    if (!$value$plusargs("vectors=%s", prefix))
      $fatal(1, "no +vectors");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $readmemh({prefix, ".cmd.hex"}, commands);
    $readmemh({prefix, ".bits.hex"}, stream);
    $readmemh({prefix, ".ctx.hex"}, initial_contexts);
    total_bits = 0;
    begin
      int fd;
      fd = $fopen({prefix, ".total"}, "r");
      if (fd == 0)
        $fatal(1, "no total file");
      void'($fscanf(fd, "%d", total_bits));
      $fclose(fd);
    end
    for (int i = 0; i < 16; i++)
      contexts[i] = initial_contexts[i][6:0];
    first_bits = 8 * (1 + ($urandom(seed) % 4));
    index = 0;
    word_index = 0;
    refill_valid = 1'b0;
    repeat (3) @(posedge clk);
    rst = 1'b0;
  end

  always @(negedge clk) begin
    if (!rst)
      refill_valid <= ($urandom % 4) != 0;
  end

  always @(posedge clk) begin
    if (!rst && !done) begin
      cycles <= cycles + 1;
      if (refill_valid && refill_ready)
        word_index <= word_index + 1;
      if (command == 32'hffffffff) begin
        if (!last_bit) begin
          $display("FAIL last bit read is not the stop bit");
          errors = errors + 1;
        end
        if (bits_read != 24'(total_bits)) begin
          $display("FAIL bits read %0d, expected %0d", bits_read, total_bits);
          errors = errors + 1;
        end
        $display("arith: %0d commands, %0d cycles, %0d errors", executed, cycles, errors);
        if (errors == 0)
          $display("PASS");
        else
          $display("FAIL");
        done <= 1'b1;
        $finish;
      end else if (cmd_ready) begin
        executed <= executed + 1;
        index <= index + 1;
        if (cmd_regular) begin
          contexts[ctx] <= (bin == ctx_state[6]) ? after_mps : after_lps;
          if (bin != command[13]) begin
            $display("FAIL command %0d: regular bin %0d, expected %0d", index, bin, command[13]);
            errors = errors + 1;
          end
          if (follow != 0 && follow_bin != command[14]) begin
            $display("FAIL command %0d: follow bin %0d, expected %0d", index, follow_bin, command[14]);
            errors = errors + 1;
          end
        end
        if (cmd_bypass) begin
          if (bypass_done != command[21:19] || ((bypass_bins ^ command[18:15]) & 4'((1 << bypass_done) - 1)) != 0) begin
            $display("FAIL command %0d: bypass %b/%0d, expected %b/%0d", index, bypass_bins, bypass_done, command[18:15], command[21:19]);
            errors = errors + 1;
          end
        end
        if (cmd_terminate && terminate_bin != command[22]) begin
          $display("FAIL command %0d: terminate %0d, expected %0d", index, terminate_bin, command[22]);
          errors = errors + 1;
        end
        if (errors > 10)
          $fatal(1, "too many errors");
      end
    end
  end

endmodule
