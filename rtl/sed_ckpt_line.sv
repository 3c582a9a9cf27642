// Checkpoint and line store shared by the engines, with its request arbiter.
module sed_ckpt_line
  import sed_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic [NUM_ENGINES-1:0] cl_req,
  input  logic [NUM_ENGINES-1:0] cl_we,
  input  logic [NUM_ENGINES-1:0][7:0] cl_addr,
  input  logic [NUM_ENGINES-1:0][127:0] cl_wdata,
  output logic [NUM_ENGINES-1:0] cl_gnt,
  output logic [NUM_ENGINES-1:0] cl_rvalid,
  output logic [127:0] cl_rdata,

  output logic clk_req
);

  // ARBITER
  // The grant is the request ANDed with a registered one-hot turn, so the
  // path from an engine's request register back into the engine is one gate.
  logic [NUM_ENGINES-1:0] turn;
  logic [NUM_ENGINES-1:0] turn_next;
  logic [NUM_ENGINES-1:0] waiting;

  assign cl_gnt = cl_req & turn;
  assign waiting = cl_req & ~cl_gnt;

  // next turn: first waiting engine after the current turn, else keep
  always_comb begin
    turn_next = turn;
    for (int step = NUM_ENGINES - 1; step >= 1; step--) begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (turn[e] && waiting[(e + step) % NUM_ENGINES]) begin
          turn_next = '0;
          turn_next[(e + step) % NUM_ENGINES] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      turn <= NUM_ENGINES'(1);
    else
      turn <= turn_next;
  end

  // MACRO INPUT REGISTERS
  logic ram_enable;
  logic ram_write;
  logic [7:0] ram_addr;
  logic [127:0] ram_wdata;
  logic [127:0] grant_wdata;
  logic [7:0] grant_addr;
  logic grant_write;

  always_comb begin
    grant_wdata = '0;
    grant_addr = '0;
    grant_write = 1'b0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      grant_wdata = grant_wdata | ({128{turn[e]}} & cl_wdata[e]);
      grant_addr = grant_addr | ({8{turn[e]}} & cl_addr[e]);
      grant_write = grant_write | (turn[e] & cl_we[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_addr <= '0;
      ram_wdata <= '0;
    end else begin
      ram_enable <= |cl_gnt;
      ram_write <= grant_write & (|cl_gnt);
      if (|cl_gnt) begin
        ram_addr <= grant_addr;
        ram_wdata <= grant_wdata;
      end
    end
  end

  sed_sram_256x128 u_ram (
    .clk(clk),
    .enable(ram_enable),
    .write(ram_write),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(cl_rdata)
  );

  // READ RETURN
  // The macro output drives cl_rdata directly, and the engine registers it in
  // the cycle its cl_rvalid is high, two cycles after the grant.
  logic [NUM_ENGINES-1:0] read_access;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_access <= '0;
      cl_rvalid <= '0;
    end else begin
      read_access <= cl_gnt & ~cl_we;
      cl_rvalid <= read_access;
    end
  end

  assign clk_req = (|cl_req) | ram_enable | (|read_access) | (|cl_rvalid);

endmodule
