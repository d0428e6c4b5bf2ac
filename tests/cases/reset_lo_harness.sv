// Link reset synchronizer miter harness
module reset_lo_harness #(
  parameter int  SPACING        = 12,
  parameter int  COLD_SETTLE    = 4,
  parameter int  LINK_SETTLE    = 2,
  parameter bit  LINK_ALONE     = 1,
  parameter bit  RATE_EXCEPTION = 1,
  parameter bit  INSIDE         = 0,
  parameter bit  OVERLAP        = 0
) (
  input logic wake,
  input logic link_busy,
  input logic rate_half,
  input logic cold,
  input logic tx_idle,
  input logic lclk_rst_n,
  input logic fclk_rst_n
);

  // One global step is a quarter period of lclk_lo, so lclk_hi toggles every
  // step and lclk_lo every second step, at any fixed phase between them.
  (* anyconst *) logic [1:0] lo_offset;
  logic [1:0] step_q = '0;
  logic lclk_hi;
  logic lclk_lo;
  logic lo_rise;

  always @($global_clock) begin
    step_q <= step_q + 2'd1;
  end

  assign lclk_hi = step_q[0];
  assign lclk_lo = 2'(step_q + lo_offset) >> 1;
  assign lo_rise = 2'(step_q + lo_offset) == 2'd2;

  // original and mutant, on the same inputs
  logic lclk_original;
  logic lclk_mutant;
  logic switch_hold_original;
  logic switch_hold_mutant;
  logic half_original;
  logic half_mutant;

  wfm_lclk_mux u_original (
    .lclk_hi       (lclk_hi),
    .lclk_lo       (lclk_lo),
    .scan_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .lclk_rst_n    (lclk_rst_n),
    .fclk_rst_n    (fclk_rst_n),
    .wake          (wake),
    .link_busy     (link_busy),
    .rate_half     (rate_half),
    .cold          (cold),
    .tx_idle       (tx_idle),
    .switch_hold   (switch_hold_original),
    .phy_tx_half_q (half_original),
    .lclk          (lclk_original)
  );

  wfm_lclk_mux u_mutant (
    .lclk_hi       (lclk_hi),
    .lclk_lo       (lclk_lo),
    .scan_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .lclk_rst_n    (lclk_rst_n),
    .fclk_rst_n    (fclk_rst_n),
    .wake          (wake),
    .link_busy     (link_busy),
    .rate_half     (rate_half),
    .cold          (cold),
    .tx_idle       (tx_idle),
    .switch_hold   (switch_hold_mutant),
    .phy_tx_half_q (half_mutant),
    .lclk          (lclk_mutant)
  );

  // mux state, connected by the proof script
  logic [35:0] state_original;
  logic [35:0] state_mutant;
  logic [3:0]  latches_original;
  logic [3:0]  latches_mutant;
  logic [3:0]  enables_original;
  logic [3:0]  enables_mutant;
  logic [3:0]  rate_original;
  logic        hi_sel_original;
  logic        lo_sel_original;
  logic        hi_sel_mutant;
  logic        lo_sel_mutant;

  // Start both copies in the same state, whichever it is.
  always_comb begin
    if ($initstate) begin
      assume (state_original == state_mutant);
      assume (latches_original == latches_mutant);
    end
  end

  // reset edges
  logic link_q = 1'b0;
  logic fabric_q = 1'b0;
  logic link_fall;
  logic fabric_fall;
  logic assertion;

  assign link_fall = link_q && !lclk_rst_n;
  assign fabric_fall = fabric_q && !fclk_rst_n;
  assign assertion = link_fall || fabric_fall;

  // count the steps since both resets were low and since either was
  logic [3:0] both_low_q = '0;
  logic [3:0] any_low_q = '0;

  always @($global_clock) begin
    link_q <= lclk_rst_n;
    fabric_q <= fclk_rst_n;
    both_low_q <= (!lclk_rst_n && !fclk_rst_n) ? '0 : (both_low_q != '1) ? both_low_q + 4'd1 : both_low_q;
    any_low_q <= (!lclk_rst_n || !fclk_rst_n) ? '0 : (any_low_q != '1) ? any_low_q + 4'd1 : any_low_q;
  end

  // Keep the lclk_lo edges since the last assertion and what it was. The
  // power-up reset counts as a cold reset from the first step.
  logic [3:0] edges_q = '0;
  logic cold_reset_q = 1'b1;
  logic link_alone_q = 1'b0;
  logic quiet_q = 1'b1;
  logic missed_q = 1'b0;
  logic apart_q = 1'b0;
  logic later_q = 1'b0;
  logic [3:0] edges;
  logic cold_reset;
  logic link_alone;
  logic quiet;
  logic missed;
  logic apart;
  logic rate_still;

  // no rate switch requested or under way in the original
  assign rate_still = rate_original == {4{rate_half}};

  always_comb begin
    if (assertion) begin
      edges = '0;
      cold_reset = link_fall && fabric_fall;
      link_alone = link_fall && !fabric_fall;
      quiet = rate_still;
      missed = lclk_original && !lclk_mutant;
    end else begin
      edges = (lo_rise && edges_q != '1) ? edges_q + 4'd1 : edges_q;
      cold_reset = cold_reset_q;
      link_alone = link_alone_q;
      quiet = (edges_q > 4'(LINK_SETTLE)) ? quiet_q : quiet_q && rate_still;
      missed = missed_q || (lclk_original && !lclk_mutant);
    end
  end

  // A pulse that the mutant misses while the rate moves leaves the copies
  // apart until the next cold reset.
  assign apart = cold_reset ? 1'b0 : apart_q || (link_alone && missed && !quiet);

  always @($global_clock) begin
    edges_q <= edges;
    cold_reset_q <= cold_reset;
    link_alone_q <= link_alone;
    quiet_q <= quiet;
    missed_q <= missed;
    apart_q <= apart;
    later_q <= later_q || assertion;
  end

  // Hold a cold reset for 8 lclk_lo edges. Assert each reset only while both
  // have been high for SPACING steps, so that no reset meets another one
  // inside the synchronizers.
  always_comb begin
    if (cold_reset && edges < 4'd8) begin
      assume (!lclk_rst_n && !fclk_rst_n);
    end
    if (link_fall && !fabric_fall) begin
      assume (LINK_ALONE && fclk_rst_n);
    end
    if (fabric_fall && !link_fall) begin
      assume (lclk_rst_n);
    end
    if (assertion) begin
      assume (any_low_q >= 4'(SPACING));
    end
  end

  // The channel's cold term is set with both resets and cleared through
  // synchronizers on lclk, within three lclk_lo cycles of the first release.
  always_comb begin
    if (!lclk_rst_n && !fclk_rst_n) begin
      assume (cold);
    end
    if ((lclk_rst_n || fclk_rst_n) && both_low_q >= 4'd12) begin
      assume (!cold);
    end
  end

  // reached cases
  always_comb begin
    cover (later_q && cold_reset && edges == 4'd0 && enables_original[2]);
    cover (later_q && link_alone && edges == 4'(LINK_SETTLE) && lclk_original && !lclk_mutant && !apart);
    cover (later_q && link_alone && edges == 4'(LINK_SETTLE) && lclk_original && !lclk_mutant && apart);
    cover (later_q && !cold_reset && !link_alone && edges == 4'd0 && enables_original[2]);
  end

  // Compare state and outputs once the window has passed. A reset of fclk
  // alone does not reach the mutated stage, so it opens no window.
  logic [3:0] settle_edge;
  logic excused;
  logic outputs_equal;

  assign settle_edge = link_alone ? 4'(LINK_SETTLE) : cold_reset ? 4'(COLD_SETTLE) : 4'd0;
  assign excused = RATE_EXCEPTION && apart;
  assign outputs_equal = lclk_original == lclk_mutant && switch_hold_original == switch_hold_mutant && half_original == half_mutant && enables_original == enables_mutant;

  always_comb begin
    if (edges >= settle_edge && !excused) begin
      assert (state_original == state_mutant);
    end
    if ((edges > settle_edge || (INSIDE && later_q)) && !excused) begin
      assert (outputs_equal);
    end
  end

  // Inside the window of a link reset alone, the mutant's lclk can only lack
  // the pulse of the second lclk_lo edge, and the other outputs of the mux
  // stay equal until it does.
  always_comb begin
    if (link_alone && !missed && !excused) begin
      assert (switch_hold_original == switch_hold_mutant && half_original == half_mutant);
    end
    if (link_alone && edges < 4'(LINK_SETTLE) && !excused) begin
      assert (lclk_original == lclk_mutant);
    end
    if (link_alone && edges == 4'(LINK_SETTLE) && !excused) begin
      assert (lclk_original || !lclk_mutant);
    end
  end

  // Check that the mutant's selected clocks pulse together only where the
  // original's already have. The power-up state is arbitrary, so count from
  // the first reset after it.
  logic overlap_original;
  logic overlap_original_q = 1'b0;

  assign overlap_original = overlap_original_q || (later_q && hi_sel_original && lo_sel_original);

  always @($global_clock) begin
    overlap_original_q <= overlap_original;
  end

  always_comb begin
    if (OVERLAP && later_q && !overlap_original) begin
      assert (!(hi_sel_mutant && lo_sel_mutant));
    end
  end

endmodule
