// Testbench common state
`timescale 1ns/1ps
package wfm_tb_pkg;
  import wfm_ref_pkg::*;

  // models
  fence_model fence;
  generation_model gens;
  link_receiver links[CHANNELS];

  // run settings
  string test_name = "";
  string inject = "";
  real remote_delay_ns = 100.0;
  real remote_batch_ns = 0.0;
  real stray_period_ns = 0.0;

  // slow fclk steps and remote batch spacings, so that returns group at every epoch index
  real slow_periods_ns[5] = '{6.5, 8.5, 2.3, 7.3, 9.7};
  real batch_periods_ns[3] = '{40.0, 23.0, 57.0};

  // fabric state the link checks read
  longint epochs_retired = 0;
  bit link_reset_seen = 0;
  real lclk_offset_ns[CHANNELS] = '{0.137, 0.411, 0.733, 0.059};
  bit bench_ready = 0;

  // outputs mean nothing until the first reset has acted on them
  bit outputs_judged = 0;

  // remote die, one ack queue per channel
  typedef struct {
    real due_ns;
    logic [31:0] word;
    int covered;
    int marker;
    bit echo;
  } ack_item_t;

  ack_item_t remote_queue[CHANNELS][$];
  bit remote_gen[CHANNELS];
  int remote_count[CHANNELS];
  int remote_markers[CHANNELS];
  int marker_epochs[CHANNELS][$];
  int marker_cover_pos[CHANNELS][$];
  bit echo_published[CHANNELS];
  int sync_count[CHANNELS];

  // a test sets this when a reset ends: the first flit launched after it must be a SYNC
  real sync_due_ns[CHANNELS];

  // ack words at the PHY
  bit ack_hold[CHANNELS];
  int marker_shown[CHANNELS];
  real held_change_ns[CHANNELS];

  // link activity
  longint flits_taken[CHANNELS];
  real last_flit_ns[CHANNELS];

  // rate switches
  real switch_request_ns[CHANNELS] = '{-1.0, -1.0, -1.0, -1.0};
  int switches_seen[CHANNELS];
  real resume_max_ns = 0.0;

  // rate switch tally by channel and direction, 0 full to half and 1 half to full
  typedef struct {
    int switches;
    int timed;
    int resume_cycles;
    real resume_ns;
    longint flits;
    int flits_lost;
    int flits_reordered;
    int flits_duplicated;
    int writes_lost;
    int writes_reordered;
    int writes_duplicated;
  } switch_tally_t;

  switch_tally_t switch_tally[CHANNELS][2];
  int switch_direction[CHANNELS];

  // latency of lone writes
  bit latency_enable = 0;
  real latency_max_ns = 0.0;
  int latency_samples = 0;

  // errors
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("[%0.3f ns] ERROR: %s", $realtime, message);
    if (error_count >= 20) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void fail_all(string prefix, ref string errors[$]);
    foreach (errors[i])
      fail({prefix, errors[i]});
    errors.delete();
  endfunction

  function automatic void init_models();
    fence = new();
    gens = new();
    for (int c = 0; c < CHANNELS; c++) begin
      links[c] = new();
      remote_gen[c] = 0;
      remote_count[c] = 0;
      remote_markers[c] = 0;
      echo_published[c] = 0;
      sync_count[c] = 0;
      sync_due_ns[c] = -1.0;
      ack_hold[c] = 0;
      marker_shown[c] = 0;
      held_change_ns[c] = -1.0;
      flits_taken[c] = 0;
      last_flit_ns[c] = -1.0;
      switches_seen[c] = 0;
      switch_direction[c] = -1;
      for (int d = 0; d < 2; d++)
        switch_tally[c][d] = '{default: 0};
    end
    bench_ready = 1;
  endfunction

  // remote die forgets everything (cold reset of the link)
  function automatic void remote_clear(int channel);
    remote_queue[channel].delete();
    remote_count[channel] = 0;
    echo_published[channel] = 0;
  endfunction

endpackage
