// Channel partition
module wfm_channel
  import wfm_pkg::*;
(
  // clocks and resets
  input  logic                        fclk,
  input  logic                        fclk_rst_n,
  input  logic                        lclk_hi,
  input  logic                        lclk_lo,
  input  logic                        lclk_rst_n,
  input  logic                        scan_clk,

  // test
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [CHAN_SCAN_CHAINS-1:0] scan_in,
  output logic [CHAN_SCAN_CHAINS-1:0] scan_out,

  // beat and marker lane from dispatch
  input  logic                        in_valid,
  input  logic [BEAT_W-1:0]           in_data,
  input  logic                        in_marker_valid,
  input  logic [EPOCH_W-1:0]          in_marker_epoch,
  output logic                        in_ready,

  // marker returns
  output logic [MK_RETURN_W-1:0]      mk_return,
  output logic                        mk_flush,

  // wake and activity
  input  logic                        lclk_wake,
  output logic                        chan_busy,

  // register bus
  input  logic                        reg_sel,
  input  logic                        reg_write,
  input  logic [2:0]                  reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic [31:0]                 reg_rdata,
  output logic                        reg_ready,

  // PHY transmit and ack receive
  output logic [FLIT_W-1:0]           phy_tx_data,
  output logic                        phy_tx_valid,
  output logic                        phy_tx_half,
  input  logic [ACK_W-1:0]            phy_rx_ack,
  input  logic                        phy_rx_valid
);

endmodule
