// Clock mux

module cmp_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_select;

  // test_mode changes only while both clocks are stopped, so a plain AND-OR
  // mux from kit cells is enough and no glitch-free switch is needed.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A(test_mode),
    .Y(functional_select)
  );

  AO22x2_ASAP7_75t_R u_clock_select (
    .A1(clk),
    .A2(functional_select),
    .B1(scan_clk),
    .B2(test_mode),
    .Y(clk_out)
  );

endmodule
