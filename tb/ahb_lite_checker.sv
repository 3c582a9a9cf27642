// AHB-Lite slave response checker for the testbench.
module ahb_lite_checker #(
  parameter int MAX_WAIT = 400
) (
  input  logic hclk,
  input  logic hresetn,
  input  logic hsel,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic hready,
  input  logic hreadyout,
  input  logic hresp,
  input  logic [31:0] hrdata,
  input  logic enable,
  output int errors
);

  timeunit 1ns;
  timeprecision 1ps;

  logic data_phase;
  logic data_read;
  logic last_hresp;
  logic last_hreadyout;
  int wait_cycles;
  int reset_edges;

  initial begin
    data_phase = 1'b0;
    data_read = 1'b0;
    last_hresp = 1'b0;
    last_hreadyout = 1'b1;
    wait_cycles = 0;
    reset_edges = 0;
    errors = 0;
  end

  function automatic void report(string text);
    errors++;
    $display("BENCH ERROR %0t ahb: %s", $realtime, text);
  endfunction

  always @(posedge hclk) begin
    if (!enable) begin
      data_phase = 1'b0;
      last_hresp = 1'b0;
      last_hreadyout = 1'b1;
      wait_cycles = 0;
    end else if (hresetn !== 1'b1) begin
      // A slave holds HREADYOUT high in reset, from the first edge that sees it
      if (reset_edges > 0 && hreadyout !== 1'b1)
        report("hreadyout low during reset");
      reset_edges++;
      data_phase = 1'b0;
      last_hresp = 1'b0;
      last_hreadyout = 1'b1;
      wait_cycles = 0;
    end else begin
      reset_edges = 0;

      // KNOWN VALUES
      if ($isunknown({hreadyout, hresp}))
        report($sformatf("unknown response hreadyout=%b hresp=%b", hreadyout, hresp));

      // NO TRANSFER, OKAY AND NO WAIT
      if (!data_phase && (hreadyout !== 1'b1 || hresp !== 1'b0))
        report($sformatf("response without a transfer: hreadyout=%b hresp=%b", hreadyout, hresp));

      // TWO-CYCLE ERROR
      if (last_hresp && !last_hreadyout && !(hresp && hreadyout))
        report("error response not completed in its second cycle");
      if (hresp && hreadyout && !(last_hresp && !last_hreadyout))
        report("error response without its first cycle");

      // WAIT STATES
      if (data_phase && !hreadyout) begin
        wait_cycles++;
        if (wait_cycles == MAX_WAIT)
          report($sformatf("%0d wait states", MAX_WAIT));
      end else begin
        wait_cycles = 0;
      end

      // READ DATA, ZERO OUTSIDE THE LAST CYCLE OF A READ
      if (data_phase && data_read && hreadyout && !hresp) begin
        if ($isunknown(hrdata))
          report($sformatf("unknown read data %h", hrdata));
      end else if (hrdata !== 32'h0) begin
        report($sformatf("hrdata %h outside a read completion", hrdata));
      end

      // NEXT DATA PHASE
      if (hready) begin
        data_phase = hsel && htrans[1];
        data_read = !hwrite;
      end
      last_hresp = hresp;
      last_hreadyout = hreadyout;
    end
  end

endmodule
