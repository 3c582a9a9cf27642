// Valid/ready and reset checker of the damage record port.
module record_port_checker (
  input  logic clk,
  input  logic core_rst_n,
  input  logic dmg_valid,
  input  logic dmg_ready,
  input  logic [63:0] dmg_data,
  input  logic enable,
  output int errors
);

  timeunit 1ns;
  timeprecision 1ps;

  logic held;
  logic [63:0] held_data;
  int reset_edges;

  initial begin
    held = 1'b0;
    held_data = '0;
    reset_edges = 0;
    errors = 0;
  end

  function automatic void report(string text);
    errors++;
    $display("BENCH ERROR %0t records: %s", $realtime, text);
  endfunction

  always @(posedge clk) begin
    if (core_rst_n !== 1'b1)
      reset_edges++;
    else
      reset_edges = 0;

    if (!enable) begin
      held = 1'b0;
    end else if (reset_edges > 3) begin
      // The core reset clears dmg_valid at the third core clock edge after core_rst_n falls
      if (dmg_valid !== 1'b0)
        report("dmg_valid high while the core is in reset");
      held = 1'b0;
    end else begin
      if ($isunknown(dmg_valid))
        report("dmg_valid unknown");
      if (dmg_valid === 1'b1 && $isunknown(dmg_data))
        report($sformatf("dmg_data unknown: %h", dmg_data));

      // A record waiting for ready stays on the port unchanged
      if (held && dmg_valid !== 1'b1)
        report($sformatf("record %016h withdrawn before dmg_ready", held_data));
      else if (held && dmg_data !== held_data)
        report($sformatf("record %016h changed to %016h before dmg_ready", held_data, dmg_data));

      held = (dmg_valid === 1'b1) && (dmg_ready !== 1'b1);
      held_data = dmg_data;
    end
  end

endmodule
