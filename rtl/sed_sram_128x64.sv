// Two-port 128x64 register file, one read and one write a cycle on one clock.
module sed_sram_128x64 (
  input  logic clk,
  input  logic read,
  input  logic [6:0] raddr,
  output logic [63:0] rdata,
  input  logic write,
  input  logic [6:0] waddr,
  input  logic [63:0] wdata
);

  fakeregfile_128x64 u_macro (
    .rclk(clk),
    .wclk(clk),
    .ren_in(read),
    .raddr_in(raddr),
    .rdata_out(rdata),
    .wen_in(write),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in({64{1'b1}})
  );

endmodule
