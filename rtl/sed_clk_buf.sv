// Clock buffer, SLVT, for a forwarded clock.
module sed_clk_buf (
  input  logic clk_in,
  output logic clk_out
);

  BUFx12f_ASAP7_75t_SL u_buf (
    .A(clk_in),
    .Y(clk_out)
  );

endmodule
