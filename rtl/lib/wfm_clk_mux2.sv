// Static clock mux
module wfm_clk_mux2 (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;

  INVx1_ASAP7_75t_L u_sel_inv (
    .A (sel),
    .Y (sel_n)
  );

  // the select changes only with the mode, so no glitch reaches a running tree
  AO22x1_ASAP7_75t_L u_cell (
    .A1 (clk0),
    .A2 (sel_n),
    .B1 (clk1),
    .B2 (sel),
    .Y  (clk_out)
  );

endmodule
