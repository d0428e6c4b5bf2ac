// AHB-Lite register slave
module wfm_regs
  import wfm_pkg::*;
(
  input  logic                clk,
  input  logic                fclk_rst_n,
  input  logic                rst_n,
  input  logic                rst_gated_n,

  // AHB-Lite
  input  logic                hsel,
  input  logic [11:0]         haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]          htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                hwrite,
  input  logic [31:0]         hwdata,
  input  logic                hready,
  output logic [31:0]         hrdata,
  output logic                hreadyout,
  output logic                hresp,

  // clock control
  input  logic                gate_on,
  output logic                gate_allow,
  output logic                reg_wake,

  // status and counters
  input  logic [EPOCH_W-1:0]  in_flight,
  input  logic                pool_empty,
  input  logic                release_held,
  input  logic [CHANNELS-1:0] link_in_reset,
  input  logic [31:0]         write_total,
  input  logic [31:0]         release_total,
  input  logic [31:0]         retire_total,

  // channel register bus
  output logic [CHANNELS-1:0] reg_sel,
  output logic                reg_write,
  output logic [2:0]          reg_addr,
  output logic [31:0]         reg_wdata,
  input  logic [31:0]         reg_rdata [CHANNELS],
  input  logic [CHANNELS-1:0] reg_ready
);

  localparam logic [31:0] ID_VALUE = 32'h5746_4D01;

  logic                take;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0]         addr_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                write_q;
  logic                phase_q;
  logic                hreadyout_q;
  logic [31:0]         hrdata_q;
  logic                issue_q;
  logic                collect_q;

  logic                gate_allow_q;
  logic [CHANNELS-1:0] reg_sel_q;
  logic                reg_write_q;
  logic [2:0]          reg_addr_q;
  logic [31:0]         reg_wdata_q;

  logic                channel_hit;
  logic [1:0]          channel;
  logic                top_ready;
  logic                channel_ready;
  logic [31:0]         top_rdata;
  logic [11:0]         word_addr;

  // address phase, kept without reset
  assign take = hsel && hready && htrans[1];

  always_ff @(posedge clk) begin
    if (take) begin
      addr_q <= haddr;
      write_q <= hwrite;
    end
  end

  // decode
  assign channel_hit = (addr_q[11:7] == 5'b00010) && (addr_q[4:2] <= 3'd4);
  assign channel = addr_q[6:5];
  assign top_ready = rst_n && rst_gated_n;
  assign channel_ready = rst_n && gate_on && reg_ready[channel];

  assign word_addr = {addr_q[11:2], 2'b00};

  always_comb begin
    case (word_addr)
      12'h000: top_rdata = ID_VALUE;
      12'h004: top_rdata = {31'd0, gate_allow_q};
      12'h008: top_rdata = {16'd0, link_in_reset, 2'd0, release_held, pool_empty, 3'd0, in_flight};
      12'h00C: top_rdata = 32'(EPOCHS);
      12'h010: top_rdata = write_total;
      12'h014: top_rdata = release_total;
      12'h018: top_rdata = retire_total;
      default: top_rdata = '0;
    endcase
  end

  // Data phase. The raw reset port clears the phase and raises hreadyout, so
  // a transfer from before the reset never completes after it, while a
  // transfer taken once the port is high waits for the logic behind it.
  always_ff @(posedge clk) begin
    if (!fclk_rst_n) begin
      phase_q <= 1'b0;
      hreadyout_q <= 1'b1;
      issue_q <= 1'b0;
      collect_q <= 1'b0;
      reg_sel_q <= '0;
    end else if (!phase_q || hreadyout_q) begin
      phase_q <= take;
      hreadyout_q <= !take;
      issue_q <= 1'b0;
      collect_q <= 1'b0;
      reg_sel_q <= '0;
    end else if (channel_hit) begin
      if (collect_q) begin
        hreadyout_q <= 1'b1;
        collect_q <= 1'b0;
      end else if (issue_q) begin
        reg_sel_q <= '0;
        issue_q <= 1'b0;
        collect_q <= 1'b1;
      end else if (channel_ready) begin
        reg_sel_q[channel] <= 1'b1;
        issue_q <= 1'b1;
      end
    end else if (top_ready) begin
      hreadyout_q <= 1'b1;
    end
  end

  // channel bus write data and address
  always_ff @(posedge clk) begin
    if (phase_q && !hreadyout_q && channel_hit && !issue_q && !collect_q) begin
      reg_write_q <= write_q;
      reg_addr_q <= addr_q[4:2];
      reg_wdata_q <= hwdata;
    end
  end

  // read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hrdata_q <= '0;
    end else if (phase_q && !hreadyout_q) begin
      if (channel_hit) begin
        if (collect_q) begin
          hrdata_q <= write_q ? '0 : reg_rdata[channel];
        end
      end else if (top_ready) begin
        hrdata_q <= write_q ? '0 : top_rdata;
      end
    end
  end

  // CTRL register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_allow_q <= 1'b1;
    end else if (phase_q && !hreadyout_q && write_q && top_ready && (word_addr == 12'h004)) begin
      gate_allow_q <= hwdata[0];
    end
  end

  assign hrdata = hrdata_q;
  assign hreadyout = hreadyout_q;
  assign hresp = 1'b0;

  assign gate_allow = gate_allow_q;
  assign reg_wake = phase_q && channel_hit;

  assign reg_sel = reg_sel_q;
  assign reg_write = reg_write_q;
  assign reg_addr = reg_addr_q;
  assign reg_wdata = reg_wdata_q;

endmodule
