// Release collector
module wfm_release
  import wfm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sleep_ok,

  // release port
  input  logic               rel_valid,
  // bits 15:6 are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]        rel_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               rel_ready,

  // epoch table state from retire
  input  logic               table_full,

  // close the open epoch
  output logic               close_valid,
  output logic [UNITS-1:0]   close_mask,

  output logic               busy,
  output logic               held,
  output logic [31:0]        release_total
);

  logic               rel_ready_q;
  logic               accept;
  logic [5:0]         port_unit;

  logic               input_valid_q;
  logic [5:0]         input_unit_q;
  logic               input_conflict_q;
  logic               input_conflict;
  logic               input_join;
  logic [UNITS-1:0]   join_bit;

  logic [UNITS-1:0]   open_mask_q;
  logic [UNITS-1:0]   joined_mask;
  logic [UNITS-1:0]   next_open_mask;
  logic               close;
  logic               port_conflict;
  logic               input_held_next;
  logic [31:0]        release_total_q;

  // release input register
  assign accept = rel_valid && rel_ready_q;
  assign port_unit = rel_data[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
    end else if (accept) begin
      input_valid_q <= 1'b1;
    end else if (input_join) begin
      input_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      input_unit_q <= port_unit;
    end
  end

  // join the open epoch unless the unit is already in it
  assign input_conflict = input_valid_q && input_conflict_q;
  assign input_join = input_valid_q && !input_conflict_q;

  always_comb begin
    join_bit = '0;
    join_bit[input_unit_q] = input_join;
  end

  assign joined_mask = open_mask_q | join_bit;

  // close in the cycle that the release joins, if the table has room
  assign close = ((open_mask_q != '0) || input_join) && !table_full;
  assign next_open_mask = close ? '0 : joined_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_mask_q <= '0;
    end else begin
      open_mask_q <= next_open_mask;
    end
  end

  assign close_valid = close;
  assign close_mask = joined_mask;

  // A release taken at this edge is held next cycle if its unit is in the
  // next open mask. The check is made at the port, so rel_ready falls at once
  // and the held flag comes from a register rather than a 64-way select.
  assign port_conflict = !close && (open_mask_q[port_unit] || (input_join && (input_unit_q == port_unit)));
  assign input_held_next = accept ? port_conflict : (input_conflict && !close);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_conflict_q <= 1'b0;
      rel_ready_q <= 1'b0;
    end else begin
      input_conflict_q <= input_held_next;
      rel_ready_q <= !sleep_ok && !input_held_next;
    end
  end

  // mask with the reset, which asserts at once, so no beat is taken at the edge that starts it
  assign rel_ready = rel_ready_q && rst_n;

  // RELEASES register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_total_q <= '0;
    end else if (accept) begin
      release_total_q <= release_total_q + 1'b1;
    end
  end

  assign release_total = release_total_q;
  assign busy = input_valid_q || (open_mask_q != '0);
  assign held = input_conflict;

endmodule
