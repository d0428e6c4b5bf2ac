// Channel registers
module wfm_chan_regs
  import wfm_pkg::*;
(
  input  logic                   fclk,
  input  logic                   fabric_rst,

  // register bus
  input  logic                   reg_sel,
  input  logic                   reg_write,
  input  logic [2:0]             reg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]            reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]            reg_rdata_q,
  output logic                   reg_ready_q,

  // events
  input  logic                   beat_taken,
  input  logic                   marker_taken,
  input  logic [MK_RETURN_W-1:0] mk_return,
  input  logic                   flush,
  input  logic [5:0]             outstanding,
  input  logic                   lost_set,

  // status
  input  logic                   link_down,
  input  logic                   phy_tx_half,
  input  logic                   echo_wait,
  input  logic                   gen,
  output logic                   rate_half_q,
  output logic                   switching
);

  localparam logic [2:0] ADDR_CHRATE = 3'd0;
  localparam logic [2:0] ADDR_CHSTAT = 3'd1;
  localparam logic [2:0] ADDR_CHBEATS = 3'd2;
  localparam logic [2:0] ADDR_CHMARKERS = 3'd3;
  localparam logic [2:0] ADDR_CHRETURNS = 3'd4;

  logic        rate_in_use;
  logic        echo_wait_f;
  logic        gen_f;
  logic        lost_q;
  logic [31:0] beats_q;
  logic [31:0] markers_q;
  logic [31:0] returns_q;
  logic [31:0] status;
  logic        write_access;

  // link status seen from fclk
  wfm_sync u_sync_rate_in_use (
    .clk   (fclk),
    .rst_n (!fabric_rst),
    .d     (phy_tx_half),
    .q     (rate_in_use)
  );

  wfm_sync u_sync_echo_wait (
    .clk   (fclk),
    .rst_n (!fabric_rst),
    .d     (echo_wait),
    .q     (echo_wait_f)
  );

  wfm_sync u_sync_gen (
    .clk   (fclk),
    .rst_n (!fabric_rst),
    .d     (gen),
    .q     (gen_f)
  );

  assign switching = (rate_half_q != rate_in_use);
  assign status = {26'd0, gen_f, echo_wait_f, link_down, lost_q, switching, rate_in_use};
  assign write_access = reg_sel && reg_write && reg_ready_q;

  // control and sticky status
  always_ff @(posedge fclk) begin
    if (fabric_rst) begin
      reg_ready_q <= 1'b0;
      rate_half_q <= 1'b0;
      lost_q <= 1'b0;
    end else begin
      reg_ready_q <= 1'b1;
      if (write_access && reg_addr == ADDR_CHRATE) begin
        rate_half_q <= reg_wdata[0];
      end

      // a loss in the same cycle as the clear stays recorded
      if (lost_set) begin
        lost_q <= 1'b1;
      end else if (write_access && reg_addr == ADDR_CHSTAT && reg_wdata[2]) begin
        lost_q <= 1'b0;
      end
    end
  end

  // counters
  always_ff @(posedge fclk) begin
    if (fabric_rst) begin
      beats_q <= '0;
      markers_q <= '0;
      returns_q <= '0;
    end else begin
      if (beat_taken) begin
        beats_q <= beats_q + 32'd1;
      end
      if (marker_taken) begin
        markers_q <= markers_q + 32'd1;
      end
      if (flush) begin
        returns_q <= returns_q + 32'(outstanding);
      end else begin
        returns_q <= returns_q + 32'(mk_return);
      end
    end
  end

  // read data, one cycle after the access
  always_ff @(posedge fclk) begin
    if (fabric_rst) begin
      reg_rdata_q <= '0;
    end else if (reg_sel && !reg_write) begin
      case (reg_addr)
        ADDR_CHRATE: reg_rdata_q <= {31'd0, rate_half_q};
        ADDR_CHSTAT: reg_rdata_q <= status;
        ADDR_CHBEATS: reg_rdata_q <= beats_q;
        ADDR_CHMARKERS: reg_rdata_q <= markers_q;
        ADDR_CHRETURNS: reg_rdata_q <= returns_q;
        default: reg_rdata_q <= '0;
      endcase
    end
  end

endmodule
