// Four-state check of the block's control outputs after reset, and of where the stream and AHB resets begin.
`timescale 1ps/1ps
module propus_sed_xreset_tb;

  // CLOCKS
  logic pll_hi = 1'b0;
  logic pll_lo = 1'b0;
  logic es_clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;

  always #617 pll_hi = ~pll_hi;
  always #1234 pll_lo = ~pll_lo;
  always #2000 es_clk = ~es_clk;
  always #2500 hclk = ~hclk;
  always #5000 scan_clk = ~scan_clk;

  localparam logic [15:0] STATUS_ADDRESS = 16'h0008;
  localparam int ES_PHASES = 40;
  localparam int ES_PHASE_STEP = 100;
  localparam int AHB_PHASES = 60;
  localparam int AHB_PHASE_STEP = 500;
  localparam int PHASE_NUDGE = 50;                // keeps every assertion off a clock edge
  localparam int RESET_LENGTH = 100000;
  localparam int DRIVE_DELAY = 1000;

  // PORTS
  logic es_rst_n;
  logic ahb_hresetn;
  logic ahb_hsel;
  logic [1:0] ahb_htrans;
  logic core_rst_n;
  logic es_tready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic core_clk_out;
  logic dmg_valid;
  logic [63:0] dmg_data;
  logic [15:0] scan_out;

  propus_sed dut (
    .es_clk(es_clk),
    .es_rst_n(es_rst_n),
    .es_tdata(32'h0),
    .es_tkeep(4'h0),
    .es_tlast(1'b0),
    .es_tvalid(1'b0),
    .es_tready(es_tready),
    .hclk(hclk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(STATUS_ADDRESS),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'b010),
    .ahb_hwdata(32'h0),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .pll_hi(pll_hi),
    .pll_lo(pll_lo),
    .core_rst_n(core_rst_n),
    .core_clk_out(core_clk_out),
    .dmg_valid(dmg_valid),
    .dmg_ready(1'b1),
    .dmg_data(dmg_data),
    .scan_clk(scan_clk),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  // RESET PHASES
  // The stream and AHB domains take their resets synchronously, so each may begin only at a
  // rising edge of its own clock. It may end there too, or with its pin, which the source
  // releases one drive delay after an edge.
  logic measuring = 1'b0;
  int phase_failures = 0;
  int phase_offset_es = 0;
  int phase_offset_ahb = 0;
  time es_edge = 0;
  time hclk_edge = 0;
  time es_release = 0;
  time ahb_release = 0;

  function automatic void phase_fail(string text);
    phase_failures++;
    if (phase_failures <= 10)
      $display("FAIL %s", text);
  endfunction

  always @(posedge es_clk)
    es_edge = $time;

  always @(posedge hclk)
    hclk_edge = $time;

  function automatic void check_reset_edge(string name, logic value, time clock_edge, time release_time, string clock, int offset);
    if (!measuring || $isunknown(value))
      return;
    if (value && $time != clock_edge)
      phase_fail($sformatf("%s rose %0d ps after an %s edge (reset asserted %0d ps after an edge)", name, $time - clock_edge, clock, offset));
    if (!value && $time != clock_edge && $time != release_time)
      phase_fail($sformatf("%s fell %0d ps after an %s edge, not with its pin", name, $time - clock_edge, clock));
  endfunction

  // Each phase must show its reset once, so a check that sees no reset fails
  int es_resets_seen = 0;
  int ahb_resets_seen = 0;

  always @(dut.u_clk_rst.es_rst) begin
    check_reset_edge("es_rst", dut.u_clk_rst.es_rst, es_edge, es_release, "es_clk", phase_offset_es);
    if (measuring && dut.u_clk_rst.es_rst === 1'b1)
      es_resets_seen++;
  end

  always @(dut.u_ingress.es_rst)
    check_reset_edge("u_ingress.es_rst", dut.u_ingress.es_rst, es_edge, es_release, "es_clk", phase_offset_es);

  always @(dut.u_clk_rst.ahb_rst) begin
    check_reset_edge("ahb_rst", dut.u_clk_rst.ahb_rst, hclk_edge, ahb_release, "hclk", phase_offset_ahb);
    if (measuring && dut.u_clk_rst.ahb_rst === 1'b1)
      ahb_resets_seen++;
  end

  // The ports show their reset state while the pin is low, from 1 ps after any change
  always @(es_rst_n, es_tready) begin
    #1;
    if (measuring && es_rst_n === 1'b0 && es_tready !== 1'b0)
      phase_fail($sformatf("es_tready %b while es_rst_n is low (reset asserted %0d ps after an edge)", es_tready, phase_offset_es));
  end

  always @(ahb_hresetn, ahb_hreadyout, ahb_hresp) begin
    #1;
    if (measuring && ahb_hresetn === 1'b0 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      phase_fail($sformatf("ahb_hreadyout %b and ahb_hresp %b while ahb_hresetn is low (reset asserted %0d ps after a STATUS read's address phase)",
                           ahb_hreadyout, ahb_hresp, phase_offset_ahb));
  end

  // The pins' paths to the ports are false paths, because a pin rises only while the
  // registers behind the ports already hold the reset response. The port must not move with it.
  always @(posedge es_rst_n) begin
    #1;
    if (measuring && es_tready !== 1'b0)
      phase_fail($sformatf("es_tready %b as es_rst_n rises", es_tready));
  end

  always @(posedge ahb_hresetn) begin
    #1;
    if (measuring && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      phase_fail($sformatf("ahb_hreadyout %b and ahb_hresp %b as ahb_hresetn rises", ahb_hreadyout, ahb_hresp));
  end

  // Asserted offset ps after an es_clk edge, and the first transfer after the release must be accepted
  task automatic pulse_es_reset(int offset);
    @(posedge es_clk);
    #(offset);
    phase_offset_es = offset;
    es_rst_n = 1'b0;
    #(RESET_LENGTH);
    @(posedge es_clk);
    #(DRIVE_DELAY);
    es_release = $time;
    es_rst_n = 1'b1;
    @(posedge es_clk);
    #(DRIVE_DELAY);
    if (es_tready !== 1'b1)
      phase_fail($sformatf("es_tready %b for the first transfer after a stream reset", es_tready));
    repeat (2)
      @(posedge es_clk);
  endtask

  // A STATUS read waits for the core, and the reset lands offset ps after its address phase
  task automatic pulse_ahb_reset_in_read(int offset);
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    @(posedge hclk);
    fork
      begin
        #(DRIVE_DELAY);
        if (offset > DRIVE_DELAY) begin
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b00;
        end
      end
      begin
        #(offset);
        phase_offset_ahb = offset;
        ahb_hresetn = 1'b0;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end
    join
    #(RESET_LENGTH);
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_release = $time;
    ahb_hresetn = 1'b1;
    @(posedge hclk);
    #(DRIVE_DELAY);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      phase_fail($sformatf("ahb_hreadyout %b and ahb_hresp %b for the first transfer after an AHB reset", ahb_hreadyout, ahb_hresp));
    repeat (10)
      @(posedge hclk);
  endtask

  // CONTROL OUTPUTS
  function automatic bit controls_known();
    return !$isunknown({es_tready, ahb_hreadyout, ahb_hresp, dmg_valid, scan_out});
  endfunction

  int unknown_cycles;

  initial begin
    es_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    core_rst_n = 1'b0;
    unknown_cycles = 0;

    // The core takes its reset only at the second core clock edge, so the RTL's assertions
    // would judge the unknown state before it. They start once the core is in reset.
    $assertoff(0, dut);

    // Every reset at its specified minimum length of 100 ns.
    #100000;
    $asserton(0, dut);
    @(negedge es_clk);
    es_rst_n = 1'b1;
    @(negedge hclk);
    ahb_hresetn = 1'b1;
    core_rst_n = 1'b1;

    // Allow the core reset synchronizer and the crossings to settle.
    #50000;

    repeat (2000) begin
      @(posedge pll_hi);
      if (!controls_known()) begin
        unknown_cycles++;
        if (unknown_cycles <= 5)
          $display("unknown control output at %0t: es_tready=%b hreadyout=%b hresp=%b dmg_valid=%b scan_out=%h",
                   $time, es_tready, ahb_hreadyout, ahb_hresp, dmg_valid, scan_out);
      end
    end

    // Every phase of each reset's assertion, the stream and AHB resets side by side
    measuring = 1'b1;
    fork
      for (int phase = 0; phase < ES_PHASES; phase++)
        pulse_es_reset(PHASE_NUDGE + phase * ES_PHASE_STEP);
      for (int phase = 0; phase < AHB_PHASES; phase++)
        pulse_ahb_reset_in_read(PHASE_NUDGE + phase * AHB_PHASE_STEP);
    join
    measuring = 1'b0;
    if (es_resets_seen != ES_PHASES || ahb_resets_seen != AHB_PHASES)
      phase_fail($sformatf("%0d stream and %0d AHB resets seen in %0d and %0d phases", es_resets_seen, ahb_resets_seen, ES_PHASES, AHB_PHASES));

    $display("XRESET control outputs unknown in %0d of 2000 cycles after reset", unknown_cycles);
    $display("XRESET reset phase failures %0d in %0d stream and %0d AHB reset phases", phase_failures, ES_PHASES, AHB_PHASES);
    if (unknown_cycles != 0 || phase_failures != 0) begin
      $error("XRESET FAIL");
      $finish;
    end
    $display("XRESET PASS: every control output known after reset, and every stream and AHB reset phase clean");
    $finish;
  end

  initial begin
    #2000000000;
    $error("XRESET FAIL: watchdog");
    $finish;
  end

endmodule
