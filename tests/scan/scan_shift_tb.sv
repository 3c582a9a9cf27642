// Scan shift through every chain of the stitched netlist, in shift mode on scan_clk.
`timescale 1ps/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PERIOD = 10000;
  localparam int DRIVE_AT = 2500;
  localparam int SAMPLE_AT = 9000;
  // Compared cycles after the longest chain's delay, so a wrong delay cannot match by chance.
  localparam int MARGIN = 256;

  logic scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic es_tready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic core_clk_out;
  logic dmg_valid;
  logic [63:0] dmg_data;

  propus_sed dut (
    .es_clk(1'b0),
    .es_rst_n(1'b1),
    .es_tdata(32'h0),
    .es_tkeep(4'h0),
    .es_tlast(1'b0),
    .es_tvalid(1'b0),
    .es_tready(es_tready),
    .hclk(1'b0),
    .ahb_hresetn(1'b1),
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
    .pll_hi(1'b0),
    .pll_lo(1'b0),
    .core_rst_n(1'b1),
    .core_clk_out(core_clk_out),
    .dmg_valid(dmg_valid),
    .dmg_ready(1'b1),
    .dmg_data(dmg_data),
    .scan_clk(scan_clk),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // EXPECTED DELAYS
  // One line a chain, in cycles, from the netlist trace.
  int expected[CHAINS];
  int longest;

  task automatic read_expected();
    string file_name;
    int file;
    if (!$value$plusargs("delays=%s", file_name)) begin
      $display("SCAN FAIL: no +delays=FILE");
      $finish;
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot open %s", file_name);
      $finish;
    end
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ($fscanf(file, "%d", expected[c]) != 1) begin
        $display("SCAN FAIL: %s has fewer than %0d delays", file_name, CHAINS);
        $finish;
      end
      if (expected[c] > longest)
        longest = expected[c];
    end
    $fclose(file);
  endtask

  // SHIFT
  logic [15:0] shifted_in[$];
  logic [15:0] shifted_out[$];
  logic [31:0] lfsr[CHAINS];

  task automatic shift(input int cycles);
    for (int k = 0; k < cycles; k++) begin
      logic [15:0] bits;
      scan_clk = 1'b1;
      #DRIVE_AT;
      for (int c = 0; c < CHAINS; c++) begin
        lfsr[c] = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
        bits[c] = lfsr[c][0];
      end
      scan_in = bits;
      shifted_in.push_back(bits);
      #(PERIOD / 2 - DRIVE_AT);
      scan_clk = 1'b0;
      #(SAMPLE_AT - PERIOD / 2);
      shifted_out.push_back(scan_out);
      #(PERIOD - SAMPLE_AT);
    end
  endtask

  // COMPARE
  // Every stage passes QN on, so a chain may invert its data; either sense passes if it holds for every bit.
  int failures;

  task automatic check_chain(input int c);
    int delay;
    int mismatches;
    int unknown;
    logic sense;
    delay = expected[c];
    mismatches = 0;
    unknown = 0;
    sense = shifted_out[delay][c] ^ shifted_in[0][c];
    for (int t = delay; t < shifted_out.size(); t++) begin
      if ($isunknown(shifted_out[t][c]))
        unknown++;
      else if (shifted_out[t][c] !== (shifted_in[t - delay][c] ^ sense))
        mismatches++;
    end
    if (unknown != 0 || mismatches != 0 || $isunknown(sense)) begin
      failures++;
      $display("SCAN chain %0d FAIL: delay %0d, %0d bits differ, %0d unknown", c, delay, mismatches, unknown);
    end else begin
      $display("SCAN chain %0d ok: %0d cycles, %0d bits compared%s", c, delay,
               shifted_out.size() - delay, sense ? ", inverted" : "");
    end
  endtask

  initial begin
    read_expected();
    for (int c = 0; c < CHAINS; c++)
      lfsr[c] = 32'h1357_9BDF ^ (32'(c) * 32'h0101_0101) ^ 32'h8000_0001;
    failures = 0;

    shift(longest + MARGIN);
    for (int c = 0; c < CHAINS; c++)
      check_chain(c);

    $display("FIGURE scan_chains_passing %0d", CHAINS - failures);
    if (failures == 0)
      $display("SCAN PASS: %0d chains shift, longest %0d cycles", CHAINS, longest);
    else
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
