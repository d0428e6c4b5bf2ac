// Flit CRC-16/CCITT
module wfm_crc16 (
  input  logic [15:0]  header,
  input  logic [223:0] payload,
  input  logic         payload_en,
  output logic [15:0]  crc
);

  localparam int BODY_W = 240;
  localparam logic [15:0] POLY = 16'h1021;

  // Run the register over the body symbolically: bit BODY_W of a term is
  // the part that comes from the 0xFFFF start value, the rest are body bits.
  function automatic logic [BODY_W:0] crc_term(input logic [3:0] index);
    logic [BODY_W:0] state [16];
    logic [BODY_W:0] feedback;
    for (int k = 0; k < 16; k++) begin
      state[k] = {1'b1, {BODY_W{1'b0}}};
    end
    for (int i = BODY_W - 1; i >= 0; i--) begin
      feedback = state[15];
      feedback[i] = !feedback[i];
      for (int k = 15; k > 0; k--) begin
        state[k] = POLY[k] ? (state[k-1] ^ feedback) : state[k-1];
      end
      state[0] = feedback;
    end
    return state[index];
  endfunction

  logic [15:0] header_part;
  logic [15:0] payload_part;

  // The payload part is enabled late, so the deep XOR trees start from
  // registers and only one gate follows them.
  for (genvar k = 0; k < 16; k++) begin : g_bit
    localparam logic [BODY_W:0] TERM = crc_term(4'(k));
    assign header_part[k] = TERM[BODY_W] ^ (^(header & TERM[BODY_W-1 -: 16]));
    assign payload_part[k] = ^(payload & TERM[223:0]);
    assign crc[k] = header_part[k] ^ (payload_en & payload_part[k]);
  end

endmodule
