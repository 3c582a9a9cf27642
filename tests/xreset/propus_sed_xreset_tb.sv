// Four-state check that no control output of the block is unknown after reset.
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

  // PORTS
  logic es_rst_n;
  logic ahb_hresetn;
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
    .ahb_hsel(1'b0),
    .ahb_haddr(16'h0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'b010),
    .ahb_hwdata(32'h0),
    .ahb_hready(1'b1),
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

  // CONTROL OUTPUTS
  function automatic bit controls_known();
    return !$isunknown({es_tready, ahb_hreadyout, ahb_hresp, dmg_valid, scan_out});
  endfunction

  int unknown_cycles;

  initial begin
    es_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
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

    if (unknown_cycles != 0) begin
      $error("XRESET FAIL: control outputs unknown in %0d of 2000 cycles after reset", unknown_cycles);
      $finish;
    end
    $display("XRESET PASS: every control output known in 2000 cycles after reset");
    $finish;
  end

  initial begin
    #2000000000;
    $error("XRESET FAIL: watchdog");
    $finish;
  end

endmodule
