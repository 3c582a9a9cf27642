// OR of two gated clocks, SLVT, used behind the glitch-free rate mux.
module sed_clk_or2 (
  input  logic clk0,
  input  logic clk1,
  output logic clk_out
);

  OR2x2_ASAP7_75t_SL u_or (
    .A(clk0),
    .B(clk1),
    .Y(clk_out)
  );

endmodule
