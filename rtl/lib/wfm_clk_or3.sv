// Clock OR of three gated clocks
module wfm_clk_or3 (
  input  logic a,
  input  logic b,
  input  logic c,
  output logic y
);

  OR3x1_ASAP7_75t_L u_cell (
    .A (a),
    .B (b),
    .C (c),
    .Y (y)
  );

endmodule
