// Rate switches of the core clock mux in every phase, with the shortest core clock pulse measured.
module rate_switch_tb;
  timeunit 1ps;
  timeprecision 10fs;

  localparam realtime HI_PERIOD = 1234.5;
  localparam realtime LO_PERIOD = 2469.1;
  localparam realtime MIN_PULSE = 617.0;
  localparam realtime REQUEST_STEP = 10.0;
  localparam realtime PHASE_STEP = 20.0;
  localparam realtime RESET_STEP = 50.0;
  localparam realtime RESET_LENGTH = 100000.0;

  // DEVICE UNDER TEST
  logic pll_hi = 1'b0;
  logic pll_lo = 1'b0;
  logic scan_clk = 1'b0;
  logic es_clk = 1'b0;
  logic hclk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic core_rst_n = 1'b0;
  logic es_rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic rate_req_lo = 1'b0;
  logic quiesce_ack = 1'b0;
  logic core_clk;
  logic es_clk_root;
  logic hclk_root;
  logic core_clk_out;
  logic core_rst;
  logic es_rst;
  logic ahb_rst;
  logic core_rst_es;
  logic core_rst_ahb;
  logic es_rst_core;
  logic ahb_rst_core;
  logic rate_is_lo;
  logic rate_busy;
  logic quiesce_req;

  sed_clk_rst dut (.*);

  // CLOCKS
  // Both PLL clocks stop low between cases and restart together, lo delayed by lo_phase.
  logic clocks_run = 1'b0;
  realtime lo_phase = 0.0;

  always begin
    wait (clocks_run);
    while (clocks_run) begin
      pll_hi = 1'b1;
      #(HI_PERIOD / 2.0);
      pll_hi = 1'b0;
      #(HI_PERIOD / 2.0);
    end
  end

  always begin
    wait (clocks_run);
    #(lo_phase);
    while (clocks_run) begin
      pll_lo = 1'b1;
      #(LO_PERIOD / 2.0);
      pll_lo = 1'b0;
      #(LO_PERIOD / 2.0);
    end
  end

  always #2000.0 es_clk = ~es_clk;
  always #2500.0 hclk = ~hclk;

  // QUIESCE RESPONDER
  realtime ack_delay = 5000.0;

  always @(posedge quiesce_req) begin
    #(ack_delay);
    quiesce_ack = quiesce_req;
  end

  always @(negedge quiesce_req) begin
    #(300.0);
    quiesce_ack = 1'b0;
  end

  // PULSE MONITOR
  string case_name = "start";
  logic measuring = 1'b0;
  logic seen_edge = 1'b0;
  realtime last_edge = 0.0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  realtime longest_low = 0.0;
  realtime restart_time = 0.0;
  realtime last_high = 0.0;
  realtime last_low = 0.0;
  int pulse_count = 0;
  int failures = 0;

  always @(core_clk) begin
    if (measuring) begin
      if ($isunknown(core_clk)) begin
        failures++;
        $display("FAIL core_clk unknown at %0.2f ps", $realtime);
      end else if (seen_edge) begin
        realtime width;
        width = $realtime - last_edge;
        pulse_count++;
        if (core_clk == 1'b0) begin
          last_high = width;
          if (width < shortest_high) shortest_high = width;
        end else begin
          last_low = width;
          if (width < shortest_low) shortest_low = width;
          if (width > longest_low && last_edge > restart_time && core_rst_n && !core_rst) longest_low = width;
        end
        if (width < MIN_PULSE) begin
          failures++;
          if (failures <= 10) begin
            $display("FAIL %s pulse of %0.2f ps ending at %0.2f ps (case %s)",
                     core_clk ? "low" : "high", width, $realtime, case_name);
          end
        end
      end
      seen_edge = 1'b1;
      last_edge = $realtime;
    end
  end

  // CORE RESET EDGES
  // The core's registers take core_rst synchronously, so it may change only at a core clock edge.
  realtime last_core_rise = -1.0;

  always @(posedge core_clk)
    last_core_rise = $realtime;

  always @(core_rst) begin
    if (measuring && $realtime != last_core_rise) begin
      failures++;
      if (failures <= 10) begin
        $display("FAIL core_rst %s %0.2f ps after a core clock edge (case %s)",
                 core_rst ? "rose" : "fell", $realtime - last_core_rise, case_name);
      end
    end
  end

  // The mux select may change only while the core is quiesced or in reset.
  always @(dut.select_lo) begin
    if (measuring && !core_rst && !quiesce_ack) begin
      failures++;
      $display("FAIL select changed without quiesce at %0.2f ps (case %s)", $realtime, case_name);
    end
  end

  // CASE STEPS
  int switch_count = 0;
  int reset_count = 0;

  task automatic restart_clocks(input realtime phase);
    clocks_run = 1'b0;
    #(2.0 * LO_PERIOD + phase + 100.0);
    lo_phase = phase;
    clocks_run = 1'b1;
    restart_time = $realtime;
  endtask

  task automatic wait_rate(input logic to_lo);
    int waited;
    waited = 0;
    while ((rate_busy || rate_is_lo != to_lo || quiesce_req) && waited < 400) begin
      #(250.0);
      waited++;
    end
    if (rate_busy || rate_is_lo != to_lo || quiesce_req) begin
      failures++;
      $display("FAIL switch to %s did not finish (case %s)", to_lo ? "pll_lo" : "pll_hi", case_name);
    end
  endtask

  task automatic check_period(input logic to_lo);
    realtime expected;
    realtime period;
    expected = to_lo ? LO_PERIOD : HI_PERIOD;
    #(4.0 * LO_PERIOD);
    period = last_high + last_low;
    if (period < expected - 1.0 || period > expected + 1.0) begin
      failures++;
      $display("FAIL core_clk period %0.2f ps, expected %0.2f ps (case %s)", period, expected, case_name);
    end
  endtask

  task automatic switch_rate(input logic to_lo, input realtime request_at, input realtime phase);
    restart_clocks(phase);
    #(request_at);
    rate_req_lo = to_lo;
    wait_rate(to_lo);
    check_period(to_lo);
    switch_count++;
  endtask

  task automatic reset_during_switch(input realtime reset_at);
    restart_clocks(0.0);
    rate_req_lo = 1'b1;
    #(reset_at);
    core_rst_n = 1'b0;
    rate_req_lo = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    #(20.0 * HI_PERIOD);
    if (core_rst || rate_is_lo || rate_busy) begin
      failures++;
      $display("FAIL core reset during a switch left core_rst %b rate_is_lo %b rate_busy %b (case %s)",
               core_rst, rate_is_lo, rate_busy, case_name);
    end
    check_period(1'b0);
    reset_count++;
  endtask

  // SEQUENCE
  initial begin
    restart_clocks(0.0);
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    es_rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    #(20.0 * HI_PERIOD);
    measuring = 1'b1;

    // request time over one pll_lo period, edge-aligned clocks
    for (realtime offset = 0.0; offset < LO_PERIOD; offset += REQUEST_STEP) begin
      $sformat(case_name, "aligned request at %0.1f ps", offset);
      ack_delay = 3000.0 + offset;
      switch_rate(1'b1, offset, 0.0);
      switch_rate(1'b0, offset, 0.0);
    end

    // pll_lo phase against pll_hi, so the select meets every phase of both clocks
    for (realtime phase = 0.0; phase < LO_PERIOD; phase += PHASE_STEP) begin
      $sformat(case_name, "pll_lo phase %0.1f ps", phase);
      ack_delay = 3000.0;
      switch_rate(1'b1, 0.0, phase);
      switch_rate(1'b0, 0.0, phase);
    end

    // core reset in every phase of a switch to pll_lo
    ack_delay = 1000.0;
    for (realtime offset = 0.0; offset < 12000.0; offset += RESET_STEP) begin
      $sformat(case_name, "core reset %0.1f ps after a request", offset);
      reset_during_switch(offset);
    end

    $display("rate switch: %0d switches, %0d resets during a switch, %0d pulses measured",
             switch_count, reset_count, pulse_count);
    $display("rate switch: shortest high pulse %0.2f ps, shortest low pulse %0.2f ps, limit %0.1f ps",
             shortest_high, shortest_low, MIN_PULSE);
    $display("rate switch: longest core_clk stop outside reset %0.2f ps", longest_low);
    $display("FIGURE rate_switch_shortest_pulse_ps %0.2f", shortest_high < shortest_low ? shortest_high : shortest_low);
    if (failures != 0 || switch_count == 0 || pulse_count == 0) begin
      $fatal(1, "RATE SWITCH FAIL: %0d failures", failures);
    end
    $display("RATE SWITCH PASS");
    $finish;
  end

endmodule
