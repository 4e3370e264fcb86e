// Front end: sample input, interpolator, AGC and timing recovery.
module front_end (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        smp_valid,
  input  logic [41:0] smp_data,
  input  logic        fe_open,
  input  logic        fe_strobe_wait,
  input  logic [15:0] cfg_agc_target,
  output logic        beat_valid,
  output logic        beat_frame,
  input  logic        beat_window,
  input  logic        beat_first,
  input  logic        beat_last,
  input  logic [31:0] fe_load_state,
  input  logic        fe_load_chain,
  output logic        smp_drop,
  output logic        sym_valid,
  output logic [47:0] sym_data,
  output logic        sym_window,
  output logic        sym_first,
  output logic        sym_last,
  output logic [31:0] fe_state
);

  // SAMPLE INPUT
  logic        beat_load;
  logic        job_start;
  logic [39:0] job_this_beat;
  logic [39:0] job_next_beat;
  logic [2:0]  job_tags;
  logic [15:0] load_gain;
  logic        load_chain;

  sample_input u_sample_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .fe_open       (fe_open),
    .fe_strobe_wait (fe_strobe_wait),
    .beat_window   (beat_window),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .fe_load_gain  (fe_load_state[31:16]),
    .fe_load_chain (fe_load_chain),
    .beat_valid    (beat_valid),
    .beat_frame    (beat_frame),
    .smp_drop      (smp_drop),
    .beat_load     (beat_load),
    .job_start     (job_start),
    .job_this_beat (job_this_beat),
    .job_next_beat (job_next_beat),
    .job_tags      (job_tags),
    .load_gain     (load_gain),
    .load_chain    (load_chain)
  );

  // INTERPOLATOR CLOCK
  // The interpolator pipeline runs only while a job is in flight, which is all the time
  // while beats arrive and never while the sample ports are closed.
  logic interpolator_busy;
  logic interpolator_clk;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (job_start | interpolator_busy),
    .test_en (test_en),
    .gclk    (interpolator_clk)
  );

  // INTERPOLATOR
  logic [8:0]         job_delay;
  logic               y_ahead;
  logic               y_ahead_first;
  logic               y_valid;
  logic [1:0]         y_index;
  logic [2:0]         y_tags;
  logic signed [12:0] y_sample;

  interpolator u_interpolator (
    .clk           (interpolator_clk),
    .rst_n         (rst_n),
    .job_start     (job_start),
    .job_this_beat (job_this_beat),
    .job_next_beat (job_next_beat),
    .job_tags      (job_tags),
    .job_delay     (job_delay),
    .busy          (interpolator_busy),
    .y_ahead       (y_ahead),
    .y_ahead_first (y_ahead_first),
    .y_valid       (y_valid),
    .y_index       (y_index),
    .y_tags        (y_tags),
    .y_sample      (y_sample)
  );

  // AGC
  logic               sample_valid;
  logic [1:0]         sample_index;
  logic signed [11:0] sample;
  logic [15:0]        saved_gain;

  agc u_agc (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_agc_target (cfg_agc_target),
    .load_gain      (load_gain),
    .load_chain     (load_chain),
    .y_ahead        (y_ahead),
    .y_ahead_first  (y_ahead_first),
    .y_valid        (y_valid),
    .y_index        (y_index),
    .y_tags         (y_tags),
    .y_sample       (y_sample),
    .sample_valid   (sample_valid),
    .sample_index   (sample_index),
    .sample         (sample),
    .sym_valid      (sym_valid),
    .sym_data       (sym_data),
    .sym_window     (sym_window),
    .sym_first      (sym_first),
    .sym_last       (sym_last),
    .saved_gain     (saved_gain)
  );

  // TIMING RECOVERY
  logic [15:0] timing_state;

  timing_recovery u_timing_recovery (
    .clk             (clk),
    .rst_n           (rst_n),
    .beat_load       (beat_load),
    .load_state      (fe_load_state[15:0]),
    .load_chain      (fe_load_chain),
    .job_delay       (job_delay),
    .sample_valid    (sample_valid),
    .sample_index    (sample_index),
    .sample          (sample),
    .previous_symbol (sym_data),
    .sym_valid       (sym_valid),
    .sym_window      (sym_window),
    .sym_first       (sym_first),
    .timing_state    (timing_state)
  );

  assign fe_state = {saved_gain, timing_state};

endmodule
