// Write-fence merger top level
module bosten_wfm
  import wfm_pkg::*;
(
  // clocks and resets
  input  logic                    fclk,
  input  logic                    fclk_rst_n,
  input  logic                    lclk_hi0,
  input  logic                    lclk_hi1,
  input  logic                    lclk_hi2,
  input  logic                    lclk_hi3,
  input  logic                    lclk_lo0,
  input  logic                    lclk_lo1,
  input  logic                    lclk_lo2,
  input  logic                    lclk_lo3,
  input  logic                    lclk_rst_n0,
  input  logic                    lclk_rst_n1,
  input  logic                    lclk_rst_n2,
  input  logic                    lclk_rst_n3,
  input  logic                    scan_clk,

  // test
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out,

  // fabric ingest
  input  logic                    wr_valid,
  input  logic [DATA_W-1:0]       wr_data,
  input  logic [BE_W-1:0]         wr_byte_en,
  input  logic [HDR_W-1:0]        wr_header,
  output logic                    wr_ready,

  // release and ack
  input  logic                    rel_valid,
  input  logic [15:0]             rel_data,
  output logic                    rel_ready,
  output logic                    ack_valid,
  output logic [UNITS-1:0]        ack_units,

  // AHB-Lite
  input  logic                    hsel,
  input  logic [11:0]             haddr,
  input  logic [1:0]              htrans,
  input  logic                    hwrite,
  input  logic [2:0]              hsize,
  input  logic [2:0]              hburst,
  input  logic [3:0]              hprot,
  input  logic [31:0]             hwdata,
  input  logic                    hready,
  output logic [31:0]             hrdata,
  output logic                    hreadyout,
  output logic                    hresp,

  // PHY channel 0
  output logic [FLIT_W-1:0]       phy0_tx_data,
  output logic                    phy0_tx_valid,
  output logic                    phy0_tx_half,
  input  logic [ACK_W-1:0]        phy0_rx_ack,
  input  logic                    phy0_rx_valid,

  // PHY channel 1
  output logic [FLIT_W-1:0]       phy1_tx_data,
  output logic                    phy1_tx_valid,
  output logic                    phy1_tx_half,
  input  logic [ACK_W-1:0]        phy1_rx_ack,
  input  logic                    phy1_rx_valid,

  // PHY channel 2
  output logic [FLIT_W-1:0]       phy2_tx_data,
  output logic                    phy2_tx_valid,
  output logic                    phy2_tx_half,
  input  logic [ACK_W-1:0]        phy2_rx_ack,
  input  logic                    phy2_rx_valid,

  // PHY channel 3
  output logic [FLIT_W-1:0]       phy3_tx_data,
  output logic                    phy3_tx_valid,
  output logic                    phy3_tx_half,
  input  logic [ACK_W-1:0]        phy3_rx_ack,
  input  logic                    phy3_rx_valid
);

endmodule
