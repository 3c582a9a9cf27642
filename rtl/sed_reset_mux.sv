// Scan bypass of the core reset from kit cells, so that test_mode held at 0 cuts the pin's path.
module sed_reset_mux (
  input  logic rst_synced,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst
);

  logic rst_pin;
  logic test_mode_n;

  INVx2_ASAP7_75t_SL u_pin_inv (
    .A(rst_pin_n),
    .Y(rst_pin)
  );

  INVx2_ASAP7_75t_SL u_select_inv (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x2_ASAP7_75t_SL u_mux (
    .A1(rst_pin),
    .A2(test_mode),
    .B1(rst_synced),
    .B2(test_mode_n),
    .Y(rst)
  );

endmodule
