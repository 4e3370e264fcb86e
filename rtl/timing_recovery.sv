// Gardner timing detector, proportional loop and the fractional-delay accumulator.
module timing_recovery (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               beat_load,
  input  logic [15:0]        load_state,
  input  logic               load_chain,
  output logic [8:0]         job_delay,          // {integer part is -1, fraction[7:0]}
  input  logic               sample_valid,
  input  logic [1:0]         sample_index,
  input  logic signed [11:0] sample,
  input  logic [47:0]        previous_symbol,
  input  logic               sym_valid,
  input  logic               sym_window,
  input  logic               sym_first,
  output logic [15:0]        timing_state        // {delay[13:0], bursts[1:0]}
);

  // DELAY ACCUMULATOR
  // Delay in T/2 samples with 20 fraction bits, held in [-1, 1) because no sample is ever
  // skipped or repeated. A state load restores the terminal's delay for the burst's first
  // beat; the job of the beat before reads the delay in the same clock and still gets the
  // old value.
  logic signed [21:0] delay;

  assign job_delay = {delay[21], delay[19:12]};

  // DETECTOR
  // error = y1[n-1] * (y0[n-1] - y0[n]) on each axis, with the difference rounded to eight bits.
  logic signed [11:0] previous_on_time;
  logic signed [11:0] previous_midpoint;
  logic signed [13:0] difference;
  logic signed [7:0]  difference_rounded;
  logic               difference_valid;
  logic               difference_axis;
  logic signed [7:0]  difference_held;
  logic signed [19:0] product;
  logic               product_valid;
  logic               product_axis;
  logic signed [19:0] error;

  assign previous_on_time   = sample_index[0] ? previous_symbol[23:12] : previous_symbol[11:0];
  assign previous_midpoint  = difference_axis ? previous_symbol[47:36] : previous_symbol[35:24];
  assign difference         = 14'(previous_on_time) - 14'(sample);
  assign difference_rounded = 8'((difference + 14'sd32) >>> 6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      difference_axis  <= 1'b0;
      difference_held  <= '0;
      product_valid    <= 1'b0;
      product_axis     <= 1'b0;
      product          <= '0;
      error            <= '0;
    end else begin
      difference_valid <= sample_valid & ~sample_index[1];
      difference_axis  <= sample_index[0];
      difference_held  <= difference_rounded;
      product_valid    <= difference_valid;
      product_axis     <= difference_axis;
      product          <= difference_held * previous_midpoint;

      if (product_valid & ~product_axis)
        error <= product;
      if (product_valid & product_axis)
        error <= error + product;
    end
  end

  // SAVED STATE
  // From a burst's first beat until its first symbol leaves, the steps still in the loop belong to
  // the burst before. They take that burst's loop gain and go to the saved copy that the write side
  // reads, while the loaded delay serves the new burst. Outside that window the copy follows the
  // delay. A burst that continues its terminal's previous burst takes the copy as the window ends.
  logic               finishing;
  logic               chained;
  logic signed [21:0] saved_delay;
  logic [1:0]         saved_bursts;
  logic [1:0]         bursts_counted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finishing <= 1'b0;
      chained   <= 1'b0;
    end else if (beat_load) begin
      finishing <= 1'b1;
      chained   <= load_chain;
    end else if (sym_valid & sym_first) begin
      finishing <= 1'b0;
    end
  end

  assign bursts_counted = (saved_bursts == 2'd3) ? 2'd3 : saved_bursts + 2'd1;
  assign timing_state   = {saved_delay[20:7], bursts_counted};

  // LOOP GAIN
  // The delay is the terminal's state, so the loop needs no integral path. Its gain starts at
  // 2^-20 T/2 per unit of error and halves with each of the terminal's first three bursts.
  // The fast gain acquires an offset of half a symbol within a first QPSK burst of 200
  // symbols, and the slow one keeps the detector's self-noise off dense QAM.
  logic [1:0]         bursts;
  logic [1:0]         loop_bursts;
  logic signed [19:0] rounding;
  logic signed [20:0] error_rounded;

  assign loop_bursts   = finishing ? saved_bursts : bursts;
  assign rounding      = (loop_bursts == 2'd0) ? 20'sd0 : 20'sd1 <<< (loop_bursts - 2'd1);
  assign error_rounded = (21'(error) + 21'(rounding)) >>> loop_bursts;

  // LOOP FILTER
  logic               adapt;
  logic               step_valid;
  logic [20:0]        step;
  logic signed [21:0] delay_base;
  logic [22:0]        delay_next;
  logic signed [21:0] delay_stepped;

  assign adapt      = sym_valid & sym_window & ~sym_first;
  assign delay_base = finishing ? saved_delay : delay;
  assign delay_next = 23'(delay_base) + 23'($signed(step));

  always_comb begin
    if (delay_next[22:20] == {3{delay_next[22]}})
      delay_stepped = 22'(delay_next);
    else
      delay_stepped = {{2{delay_next[22]}}, {20{~delay_next[22]}}};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step       <= '0;
      step_valid <= 1'b0;
    end else begin
      step       <= error_rounded;
      step_valid <= adapt;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bursts <= 2'd0;
      delay  <= '0;
    end else if (beat_load) begin
      bursts <= load_state[1:0];
      delay  <= {load_state[15], load_state[15:2], 7'd0};
    end else if (finishing & sym_valid & sym_first & chained) begin
      delay <= step_valid ? delay_stepped : delay_base;
    end else if (step_valid & ~finishing) begin
      delay <= delay_stepped;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saved_delay  <= '0;
      saved_bursts <= 2'd0;
    end else begin
      saved_delay <= step_valid ? delay_stepped : delay_base;
      if (!finishing)
        saved_bursts <= bursts;
    end
  end

endmodule
