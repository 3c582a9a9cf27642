// Unit testbench of the stream ingress FIFO with random clock ratios and one-sided resets.
`timescale 1ps/1ps
module tb_es_ingress;
  import sed_pkg::*;

  int unsigned es_period;
  int unsigned core_period;
  int unsigned cycles;
  int errors = 0;

  logic es_clk = 1'b0;
  logic clk = 1'b0;
  logic es_rst_source = 1'b1;
  logic core_rst_source = 1'b1;
  logic [1:0] es_rst_in_core = 2'b11;
  logic [1:0] core_rst_in_es = 2'b11;
  logic [1:0] es_rst_synced = 2'b11;
  logic es_rst_n;
  logic es_rst;
  logic rst;

  logic [31:0] es_tdata = '0;
  logic [3:0] es_tkeep = '0;
  logic es_tlast = 1'b0;
  logic es_tvalid = 1'b0;
  logic es_tready;
  logic fifo_valid;
  logic fifo_ready = 1'b0;
  es_word_t fifo_word;
  logic fifo_empty;

  always #(es_period / 2) es_clk = ~es_clk;
  always #(core_period / 2) clk = ~clk;

  // The stream reset pin's assertion through two flops of its own, and its release at once.
  // The partner resets leave from a launch register and cross through two flops, as the
  // clock and reset unit carries them.
  logic stream_reset;
  logic stream_reset_launch = 1'b1;

  always_ff @(posedge es_clk) es_rst_synced <= {es_rst_synced[0], es_rst_source};
  assign es_rst_n = ~es_rst_source;
  assign stream_reset = es_rst_source & es_rst_synced[1];
  always_ff @(posedge es_clk) stream_reset_launch <= stream_reset;
  always_ff @(posedge clk) es_rst_in_core <= {es_rst_in_core[0], stream_reset_launch};
  always_ff @(posedge es_clk) core_rst_in_es <= {core_rst_in_es[0], core_rst_source};
  assign es_rst = stream_reset | core_rst_in_es[1];
  assign rst = core_rst_source | es_rst_in_core[1];

  sed_es_ingress dut (.*);

  // SCOREBOARD
  // Every accepted word carries a sequence number and the reset count at acceptance. A word
  // may go missing only if a reset came after it was accepted.
  int unsigned next_sequence = 1;
  int unsigned reset_epoch = 0;
  int unsigned expected_sequence [$];
  int unsigned expected_epoch [$];
  int unsigned delivered = 0;
  int unsigned dropped = 0;
  int unsigned markers = 0;
  int unsigned last_delivered = 0;
  bit marker_allowed = 1'b1;

  always @(posedge es_rst or posedge rst) begin
    reset_epoch++;
    marker_allowed = 1'b1;
  end

  // es_tready is low while the pin is low, and from the first es_clk edge inside a
  // write-side reset that the core reset starts.
  logic es_rst_seen;

  always_ff @(posedge es_clk) begin
    es_rst_seen <= es_rst;
  end

  always_ff @(posedge es_clk) begin
    if ((!es_rst_n || es_rst && es_rst_seen) && es_tready) begin
      $display("ERROR es_tready high during the write-side reset");
      errors++;
    end
    if (es_tvalid && es_tready) begin
      expected_sequence.push_back(es_tdata);
      // A word taken in the first cycle of a write-side reset may be dropped with it.
      expected_epoch.push_back(es_rst ? reset_epoch - 1 : reset_epoch);
    end
  end

  always_ff @(posedge clk) begin
    if (rst && fifo_valid) begin
      $display("ERROR fifo_valid high during the read-side reset");
      errors++;
    end
    if (!rst && fifo_valid && fifo_ready) begin
      if (fifo_word.keep == 4'b0000 && fifo_word.last && fifo_word.data == 32'd0) begin
        if (!marker_allowed) begin
          $display("ERROR end marker without a reset");
          errors++;
        end
        marker_allowed = 1'b0;
        markers++;
      end else begin
        while (expected_sequence.size() > 0 && expected_sequence[0] != fifo_word.data) begin
          if (expected_epoch[0] == reset_epoch) begin
            $display("ERROR word %0d lost without a reset", expected_sequence[0]);
            errors++;
          end
          void'(expected_sequence.pop_front());
          void'(expected_epoch.pop_front());
          dropped++;
        end
        if (expected_sequence.size() == 0 || fifo_word.data <= last_delivered) begin
          $display("ERROR word %0d was never accepted or is out of order", fifo_word.data);
          errors++;
        end else begin
          void'(expected_sequence.pop_front());
          void'(expected_epoch.pop_front());
          if (fifo_word.keep != fifo_word.data[3:0] || fifo_word.last != fifo_word.data[4]) begin
            $display("ERROR word %0d carries the wrong keep or last", fifo_word.data);
            errors++;
          end
        end
        last_delivered = fifo_word.data;
        delivered++;
      end
    end
  end

  // STIMULUS
  int unsigned valid_percent;
  int unsigned ready_percent;
  bit traffic = 1'b1;

  always @(posedge es_clk) begin
    if (es_tvalid && es_tready) begin
      es_tvalid <= 1'b0;
    end
    if ((!es_tvalid || es_tready) && traffic && !es_rst_source && ($urandom % 100) < valid_percent) begin
      es_tvalid <= 1'b1;
      es_tdata <= next_sequence;
      es_tkeep <= next_sequence[3:0];
      es_tlast <= next_sequence[4];
      next_sequence++;
    end
  end

  always @(posedge clk) begin
    fifo_ready <= ($urandom % 100) < ready_percent;
  end

  // Resets of 100 ns, alone or together, at random points of the traffic.
  task automatic random_reset();
    int unsigned kind = $urandom % 3;
    int unsigned length = 100000 + ($urandom % 20000);
    if (kind == 0 || kind == 2) begin
      @(posedge es_clk);
      #($urandom % es_period);
      // A source in reset drives es_tvalid low, as AXI4-Stream requires
      es_rst_source = 1'b1;
      es_tvalid = 1'b0;
    end
    if (kind == 1 || kind == 2) begin
      @(posedge clk);
      core_rst_source <= 1'b1;
    end
    #(length);
    if (kind == 0 || kind == 2) begin
      @(posedge es_clk);
      es_rst_source <= 1'b0;
    end
    if (kind == 1 || kind == 2) begin
      @(posedge clk);
      core_rst_source <= 1'b0;
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 20000;
    es_period = 2 * (1800 + $urandom % 1400);
    core_period = 2 * (600 + $urandom % (es_period / 2 - 600 + 1));
    valid_percent = 20 + $urandom % 81;
    ready_percent = 10 + $urandom % 91;
    $display("es_clk %0d ps, core clock %0d ps, valid %0d%%, ready %0d%%",
             es_period, core_period, valid_percent, ready_percent);

    #(150000);
    @(posedge es_clk);
    es_rst_source <= 1'b0;
    @(posedge clk);
    core_rst_source <= 1'b0;

    for (int i = 0; i < 40; i++) begin
      repeat (cycles / 40 + $urandom % 200) @(posedge es_clk);
      random_reset();
    end

    traffic = 1'b0;
    ready_percent = 100;
    repeat (200) @(posedge es_clk);
    while (expected_sequence.size() > 0) begin
      if (expected_epoch[0] == reset_epoch) begin
        $display("ERROR word %0d never delivered", expected_sequence[0]);
        errors++;
      end
      void'(expected_sequence.pop_front());
      void'(expected_epoch.pop_front());
    end
    if (!fifo_empty) begin
      $display("ERROR fifo_empty low after the drain");
      errors++;
    end
    if (delivered < cycles * valid_percent * ready_percent / 40000) begin
      $display("ERROR only %0d words delivered", delivered);
      errors++;
    end

    $display("delivered %0d, dropped at resets %0d, end markers %0d, resets %0d",
             delivered, dropped, markers, reset_epoch);
    if (errors == 0)
      $display("PASS tb_es_ingress");
    else
      $display("FAIL tb_es_ingress: %0d errors", errors);
    $finish;
  end

endmodule
