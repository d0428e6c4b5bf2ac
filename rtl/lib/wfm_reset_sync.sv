// Reset synchronizer
module wfm_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic meta_q;

  // assert at once, release two edges later
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta_q <= 1'b0;
      rst_n_out <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      rst_n_out <= meta_q;
    end
  end

endmodule
