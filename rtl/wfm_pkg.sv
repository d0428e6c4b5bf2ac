// Bosten-WFM shared constants
package wfm_pkg;

  // sizing
  localparam int EPOCHS = 8;
  localparam int EPOCH_W = 5;
  localparam int CHANNELS = 4;
  localparam int UNITS = 64;

  // fabric beat and pool entry
  localparam int DATA_W = 256;
  localparam int BE_W = 32;
  localparam int HDR_W = 48;
  localparam int BEAT_W = DATA_W + BE_W + HDR_W;
  localparam int POOL_ENTRIES = 256;
  localparam int POOL_IDX_W = 8;
  localparam int POOL_WORD_W = 384;

  // crossing FIFO
  localparam int XFIFO_DEPTH = 64;
  localparam int XFIFO_PTR_W = 7;
  localparam int XFIFO_WORD_W = 384;

  // flit
  localparam int FLIT_W = 256;
  localparam int FLIT_HDR_W = 16;
  localparam int FLIT_PAYLOAD_W = 224;
  localparam int CRC_W = 16;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_MARKER = 2'd2;
  localparam logic [1:0] KIND_SYNC = 2'd3;

  // ack word from the PHY
  localparam int ACK_W = 32;
  localparam int ACK_COUNT_W = 16;

  // marker returns cross as a Gray count of this width
  localparam int MK_COUNT_W = 5;
  localparam int MK_RETURN_W = 2;

  // scan chains
  localparam int CHAN_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 8;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + CHANNELS * CHAN_SCAN_CHAINS;

endpackage
