module gsu_reset_bypass (
  input  wire test_mode,
  input  wire scan_rst_n,
  input  wire func_rst_n,
  output wire rst_n_out
);

  wire test_mode_n;

  // library cells, so that test_mode held low cuts the pin's reset by case analysis; synthesis builds
  // a written mux with a consensus term, which keeps an arc from the pin to every reset register
  INVx1_ASAP7_75t_L u_select_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_L u_select (
    .A1 (test_mode),
    .A2 (scan_rst_n),
    .B1 (test_mode_n),
    .B2 (func_rst_n),
    .Y  (rst_n_out)
  );

endmodule
