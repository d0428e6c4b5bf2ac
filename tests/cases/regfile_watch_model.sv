// Watched word model of fakeregfile_64x64
module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  // Keep one word at a free constant address, and read any data elsewhere.
  // The address is chosen by the solver, so a proof covers every address.
  (* anyconst *) logic [5:0] watch_addr;
  (* anyseq *) logic [63:0] other_data;
  logic [63:0] watch_word;

  // write the watched word
  always_ff @(posedge wclk) begin
    if (wen_in && (waddr_in == watch_addr)) begin
      watch_word <= (watch_word & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // registered read
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= (raddr_in == watch_addr) ? watch_word : other_data;
    end
  end

endmodule
