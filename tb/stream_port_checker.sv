// Ready and reset checker of the stream input port.
module stream_port_checker (
  input  logic es_clk,
  input  logic es_rst_n,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic es_tvalid,
  input  logic es_tready,
  input  logic enable,
  output int errors
);

  timeunit 1ns;
  timeprecision 1ps;

  int es_reset_edges;
  int core_reset_edges;                         // es_clk edges since the core entered reset
  int core_edges_since_fall;
  realtime core_entry_time;
  logic core_in_reset;
  int core_edges_since_rise;
  logic core_reset_pending;
  int edges_since_release;                      // -1 when no release is being timed
  realtime release_time;
  logic stream_reset_seen;

  initial begin
    es_reset_edges = 0;
    core_reset_edges = 0;
    core_edges_since_fall = 0;
    core_entry_time = 0.0;
    core_in_reset = 1'b0;
    core_edges_since_rise = 0;
    core_reset_pending = 1'b0;
    edges_since_release = -1;
    release_time = 0.0;
    stream_reset_seen = 1'b0;
    errors = 0;
  end

  function automatic void report(string text);
    errors++;
    $display("BENCH ERROR %0t stream: %s", $realtime, text);
  endfunction

  // CORE ENTRY AND RELEASE
  // The core enters reset at the second core clock edge after core_rst_n falls and leaves it
  // at the second edge after core_rst_n rises.
  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      core_edges_since_rise = 0;
      core_reset_pending = 1'b1;
      core_edges_since_fall++;
      if (core_edges_since_fall == 2) begin
        core_in_reset = 1'b1;
        core_entry_time = $realtime;
      end
    end else begin
      core_edges_since_fall = 0;
      core_in_reset = 1'b0;
    end

    if (core_rst_n === 1'b1 && core_reset_pending) begin
      core_edges_since_rise++;
      if (core_edges_since_rise == 2) begin
        core_reset_pending = 1'b0;
        edges_since_release = 0;
        release_time = $realtime;
        stream_reset_seen = 1'b0;
      end
    end
  end

  always @(posedge es_clk) begin
    if (es_rst_n !== 1'b1)
      es_reset_edges++;
    else
      es_reset_edges = 0;
    if (!core_in_reset)
      core_reset_edges = 0;
    else if ($realtime > core_entry_time)
      core_reset_edges++;

    if (enable) begin
      if (es_reset_edges == 0 && $isunknown(es_tready))
        report("es_tready unknown");

      // The stream reset clears es_tready at its first edge
      if (es_reset_edges > 1 && es_tready !== 1'b0)
        report("es_tready high during the stream reset");

      // The core reset reaches the stream clock within three edges of the core's entry
      if (core_reset_edges > 3 && es_tready !== 1'b0)
        report($sformatf("es_tready high %0d es_clk edges after the core entered reset", core_reset_edges));

      if (es_reset_edges > 0 && es_tvalid !== 1'b0)
        report("bench drove es_tvalid during the stream reset");
    end

    // es_tready rises within three es_clk edges of the core's release, so the fourth edge
    // samples it high unless the stream reset came in between. An es_clk edge at the
    // instant of the release is not counted.
    if (edges_since_release >= 0 && $realtime > release_time) begin
      if (es_rst_n !== 1'b1 || core_rst_n !== 1'b1)
        stream_reset_seen = 1'b1;
      edges_since_release++;
      if (edges_since_release == 4) begin
        if (enable && !stream_reset_seen && es_tready !== 1'b1)
          report("es_tready still low three es_clk edges after the core's release");
        edges_since_release = -1;
      end
    end
  end

endmodule
