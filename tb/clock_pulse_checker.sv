// Shortest-pulse checker of the forwarded core clock.
module clock_pulse_checker (
  input  logic clk,
  input  logic enable,
  input  realtime min_pulse,
  output realtime shortest,
  output realtime last_period,
  output int errors
);

  timeunit 1ns;
  timeprecision 1ps;

  realtime last_rise;
  realtime last_fall;
  logic seen_rise;
  logic seen_fall;

  initial begin
    last_rise = 0.0;
    last_fall = 0.0;
    seen_rise = 1'b0;
    seen_fall = 1'b0;
    shortest = 1.0e9;
    last_period = 0.0;
    errors = 0;
  end

  function automatic void measure(realtime width, string level);
    if (width < shortest)
      shortest = width;
    if (width < min_pulse) begin
      errors++;
      $display("BENCH ERROR %0t clock: core clock %s pulse of %0.1f ps", $realtime, level, width * 1000.0);
    end
  endfunction

  always @(posedge clk) begin
    if (enable && seen_fall)
      measure($realtime - last_fall, "low");
    if (enable && seen_rise)
      last_period = $realtime - last_rise;
    seen_rise = enable;
    last_rise = $realtime;
  end

  always @(negedge clk) begin
    if (enable && seen_rise)
      measure($realtime - last_rise, "high");
    seen_fall = enable;
    last_fall = $realtime;
  end

endmodule
