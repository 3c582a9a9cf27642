// Clock muxes, reset synchronizers and the core rate controller of Propus-SED.
module sed_clk_rst (
  input  logic pll_hi,
  input  logic pll_lo,
  input  logic scan_clk,
  input  logic es_clk,
  input  logic hclk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic core_rst_n,
  input  logic es_rst_n,
  input  logic ahb_hresetn,
  output logic core_clk,
  output logic es_clk_root,
  output logic hclk_root,
  output logic core_clk_out,
  output logic core_rst,
  output logic es_rst,
  output logic ahb_rst,
  output logic core_rst_es,
  output logic core_rst_ahb,
  output logic es_rst_core,
  output logic ahb_rst_core,
  input  logic rate_req_lo,
  output logic rate_is_lo,
  output logic rate_busy,
  output logic quiesce_req,
  input  logic quiesce_ack
);

  // GLITCH-FREE RATE MUX
  logic select_lo;
  logic lo_request;
  logic hi_start;
  logic lo_start;
  logic hi_enable;
  logic lo_enable;
  logic hi_gated;
  logic lo_gated;
  logic rate_clk;

  // The pin withdraws the pll_lo request at once, so a core reset also restarts a core clock
  // that a switch has stopped, and the core runs on pll_hi during reset.
  assign lo_request = select_lo & core_rst_n;

  // A branch may start only once the other branch's enable is seen low.
  assign hi_start = ~lo_request & ~lo_enable;
  assign lo_start = lo_request & ~hi_enable;

  // The pll_lo enable is cleared at once by core_rst_n, so a reset during a switch to pll_lo
  // can never leave both branches enabled. The pll_hi enable has no clear: it starts by itself.
  sed_sync_fall u_hi_enable_sync (
    .clk(pll_hi),
    .rst_n(1'b1),
    .d(hi_start),
    .q(hi_enable)
  );

  sed_sync_fall u_lo_enable_sync (
    .clk(pll_lo),
    .rst_n(core_rst_n),
    .d(lo_start),
    .q(lo_enable)
  );

  sed_clk_gate u_hi_gate (
    .clk(pll_hi),
    .enable(hi_enable),
    .test_enable(1'b0),
    .gclk(hi_gated)
  );

  sed_clk_gate u_lo_gate (
    .clk(pll_lo),
    .enable(lo_enable),
    .test_enable(1'b0),
    .gclk(lo_gated)
  );

  sed_clk_or2 u_rate_or (
    .clk0(hi_gated),
    .clk1(lo_gated),
    .clk_out(rate_clk)
  );

  // SCAN CLOCK MUXES
  sed_clk_mux2 u_core_scan_mux (
    .clk0(rate_clk),
    .clk1(scan_clk),
    .select(test_mode),
    .clk_out(core_clk)
  );

  sed_clk_mux2 u_es_scan_mux (
    .clk0(es_clk),
    .clk1(scan_clk),
    .select(test_mode),
    .clk_out(es_clk_root)
  );

  sed_clk_mux2 u_hclk_scan_mux (
    .clk0(hclk),
    .clk1(scan_clk),
    .select(test_mode),
    .clk_out(hclk_root)
  );

  sed_clk_buf u_core_clk_out_buf (
    .clk_in(core_clk),
    .clk_out(core_clk_out)
  );

  // DOMAIN RESETS
  // Both edges of the core reset are synchronized, so the core's synchronous-reset registers
  // see it begin and end at a core clock edge. Only the rate mux takes the pin directly.
  logic core_rst_synced;

  sed_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_core_rst_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(~core_rst_n),
    .q(core_rst_synced)
  );

  // Scan controls the core reset directly from its pin. Synthesis would add a consensus
  // term that keeps the pin's path live in functional mode, so the mux is built from cells.
  sed_reset_mux u_core_rst_mux (
    .rst_synced(core_rst_synced),
    .rst_pin_n(core_rst_n),
    .test_mode(test_mode),
    .rst(core_rst)
  );

  // The stream and AHB resets are asserted asynchronously, so their assertion is synchronized
  // and reaches the domain's registers at a clock edge. Their sources release them synchronously,
  // so the pin ends the reset at once and the first transfer after the release is accepted.
  logic es_rst_synced;
  logic ahb_rst_synced;

  sed_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_es_rst_sync (
    .clk(es_clk_root),
    .rst_n(1'b1),
    .d(~es_rst_n),
    .q(es_rst_synced)
  );

  sed_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_ahb_rst_sync (
    .clk(hclk_root),
    .rst_n(1'b1),
    .d(~ahb_hresetn),
    .q(ahb_rst_synced)
  );

  // In scan test the resets follow their pins, as the core reset does.
  assign es_rst = ~es_rst_n & (es_rst_synced | test_mode);
  assign ahb_rst = ~ahb_hresetn & (ahb_rst_synced | test_mode);

  // RESET LAUNCH REGISTERS
  // The es and AHB resets leave their domains from a register, so that the crossing's
  // delay bound starts at a clock edge and not behind the pin's input budget.
  logic es_rst_launch;
  logic ahb_rst_launch;

  always_ff @(posedge es_clk_root) begin
    es_rst_launch <= es_rst;
  end

  always_ff @(posedge hclk_root) begin
    ahb_rst_launch <= ahb_rst;
  end

  // CROSSING RESETS
  // Both edges are synchronized, so no running register of a partner domain is cleared asynchronously.
  sed_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_core_rst_es_sync (
    .clk(es_clk_root),
    .rst_n(1'b1),
    .d(core_rst),
    .q(core_rst_es)
  );

  sed_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_core_rst_ahb_sync (
    .clk(hclk_root),
    .rst_n(1'b1),
    .d(core_rst),
    .q(core_rst_ahb)
  );

  sed_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_es_rst_core_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(es_rst_launch),
    .q(es_rst_core)
  );

  sed_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_ahb_rst_core_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(ahb_rst_launch),
    .q(ahb_rst_core)
  );

  // RATE CONTROLLER
  // The core clock stops between the last pulse of the old branch and the first of the new one.
  // The controller only waits in that gap, and every signal it reads is stable at both ends of it.
  typedef enum logic [1:0] {
    RATE_IDLE,
    RATE_QUIESCE,
    RATE_SWITCH,
    RATE_DRAIN
  } rate_state_t;

  rate_state_t rate_state;
  logic quiesce_ack_seen;
  logic hi_running;
  logic lo_running;
  logic new_branch_running;

  sed_sync #(.WIDTH(2), .RESET_VALUE(2'b00)) u_branch_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d({hi_enable, lo_enable}),
    .q({hi_running, lo_running})
  );

  assign new_branch_running = select_lo ? (lo_running & ~hi_running) : (hi_running & ~lo_running);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      rate_state <= RATE_IDLE;
      select_lo <= 1'b0;
      rate_is_lo <= 1'b0;
      rate_busy <= 1'b0;
      quiesce_req <= 1'b0;
      quiesce_ack_seen <= 1'b0;
    end else begin
      quiesce_ack_seen <= quiesce_ack;
      case (rate_state)
        RATE_IDLE: begin
          if (rate_req_lo != rate_is_lo) begin
            rate_busy <= 1'b1;
            quiesce_req <= 1'b1;
            rate_state <= RATE_QUIESCE;
          end
        end
        RATE_QUIESCE: begin
          if (quiesce_ack_seen) begin
            select_lo <= ~rate_is_lo;
            rate_state <= RATE_SWITCH;
          end
        end
        RATE_SWITCH: begin
          if (new_branch_running) begin
            rate_is_lo <= select_lo;
            rate_busy <= 1'b0;
            quiesce_req <= 1'b0;
            rate_state <= RATE_DRAIN;
          end
        end
        default: begin
          // Every unit lets its acknowledge fall before the next switch may ask again.
          if (!quiesce_ack_seen) begin
            rate_state <= RATE_IDLE;
          end
        end
      endcase
    end
  end

endmodule
