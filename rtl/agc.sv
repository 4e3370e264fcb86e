// Gain multiply, symbol assembly and the power loop that sets the gain.
module agc (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [15:0]        cfg_agc_target,
  input  logic [15:0]        load_gain,
  input  logic               load_chain,
  input  logic               y_ahead,
  input  logic               y_ahead_first,
  input  logic               y_valid,
  input  logic [1:0]         y_index,
  input  logic [2:0]         y_tags,
  input  logic signed [12:0] y_sample,        // input scale, two fraction bits
  output logic               sample_valid,
  output logic [1:0]         sample_index,
  output logic signed [11:0] sample,
  output logic               sym_valid,
  output logic [47:0]        sym_data,
  output logic               sym_window,
  output logic               sym_first,
  output logic               sym_last,
  output logic [15:0]        saved_gain
);

  // GAIN PER JOB
  // Every sample of a job uses the gain held when its first sample arrives; a state load
  // applies from the first sample of the burst's first beat.
  logic [15:0] job_gain;
  logic [15:0] gain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      job_gain <= 16'h1000;
    else if (y_ahead)
      job_gain <= y_ahead_first ? load_gain : gain;
  end

  // MULTIPLY
  // The gain is split into bytes so that each product is a short array; the halves are
  // added in the saturation stage.
  logic signed [21:0] product_high;
  logic signed [21:0] product_low;
  logic               product_valid;
  logic [1:0]         product_index;
  logic [2:0]         product_tags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_index <= 2'd0;
      product_tags  <= '0;
      product_high  <= '0;
      product_low   <= '0;
    end else begin
      product_valid <= y_valid;
      product_index <= y_index;
      product_tags  <= y_tags;
      product_high  <= y_sample * $signed({1'b0, job_gain[15:8]});
      product_low   <= y_sample * $signed({1'b0, job_gain[7:0]});
    end
  end

  // ROUND AND SATURATE
  // Rounding rather than truncation keeps a DC offset of half a step off the equalizer,
  // whose taps cannot remove it. At unity gain and zero delay the output is still exactly
  // four times the input.
  logic signed [29:0] product;
  logic signed [17:0] product_scaled;
  logic signed [11:0] saturated;
  logic [2:0]         sample_tags;

  assign product        = (30'(product_high) <<< 8) + 30'(product_low);
  assign product_scaled = 18'((product + 30'sd2048) >>> 12);

  always_comb begin
    if (product_scaled[17:11] == {7{product_scaled[17]}})
      saturated = product_scaled[11:0];
    else
      saturated = {product_scaled[17], {11{~product_scaled[17]}}};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_index <= 2'd0;
      sample_tags  <= '0;
      sample       <= '0;
    end else begin
      sample_valid <= product_valid;
      sample_index <= product_index;
      sample_tags  <= product_tags;
      sample       <= saturated;
    end
  end

  // SYMBOL WORD
  logic [11:0] held_i0;
  logic [11:0] held_q0;
  logic [11:0] held_i1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_i0    <= '0;
      held_q0    <= '0;
      held_i1    <= '0;
      sym_valid  <= 1'b0;
      sym_data   <= '0;
      sym_window <= 1'b0;
      sym_first  <= 1'b0;
      sym_last   <= 1'b0;
    end else begin
      sym_valid <= sample_valid & (sample_index == 2'd3);

      if (sample_valid & (sample_index == 2'd0))
        held_i0 <= sample;
      if (sample_valid & (sample_index == 2'd1))
        held_q0 <= sample;
      if (sample_valid & (sample_index == 2'd2))
        held_i1 <= sample;

      if (sample_valid & (sample_index == 2'd3)) begin
        sym_data   <= {sample, held_i1, held_q0, held_i0};
        sym_window <= sample_tags[0];
        sym_first  <= sample_tags[1];
        sym_last   <= sample_tags[2];
      end
    end
  end

  // POWER ERROR
  // Eight times (target - (I0^2 + Q0^2) / 128) from magnitudes rounded to nine bits, so
  // the error of a symbol is complete one clock after its symbol word. The error register
  // also holds the rounding constant of the gain step, which keeps that add off the
  // accumulator path.
  logic [11:0]        magnitude;
  logic [9:0]         magnitude_rounded;
  logic [8:0]         level;
  logic [1:0]         level_index;
  logic               level_valid;
  logic [17:0]        level_square;
  logic [1:0]         square_index;
  logic               square_valid;
  logic signed [20:0] error;          // with the rounding constant 32
  logic signed [20:0] target_rounded;

  assign magnitude         = sample[11] ? 12'(-sample) : 12'(sample);
  assign target_rounded    = $signed({2'b00, cfg_agc_target, 3'b000}) + 21'sd32;
  assign magnitude_rounded = 10'((magnitude + 12'd2) >> 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level        <= '0;
      level_index  <= 2'd0;
      level_valid  <= 1'b0;
      level_square <= '0;
      square_index <= 2'd0;
      square_valid <= 1'b0;
      error        <= '0;
    end else begin
      level        <= magnitude_rounded[9] ? 9'd511 : magnitude_rounded[8:0];
      level_index  <= sample_index;
      level_valid  <= sample_valid;
      level_square <= level * level;
      square_index <= level_index;
      square_valid <= level_valid;

      if (square_valid & (square_index == 2'd0))
        error <= target_rounded - $signed({3'b000, level_square});
      if (square_valid & (square_index == 2'd1))
        error <= error - $signed({3'b000, level_square});
    end
  end

  // GAIN LOOP
  // The gain moves by 1/8192 of the relative power error per symbol of a burst. The
  // symbol-to-symbol power of dense QAM then leaves a gain wander of about 0.3 %, which the
  // equalizer's cursor tap follows. Ten fraction bits below the saved gain keep small errors
  // from being lost.
  logic               adapt;
  logic               gain_load;
  logic               first_done;
  logic               finishing;
  logic [25:0]        saved_accumulator;
  logic signed [20:0] error_scaled;
  logic [25:0]        accumulator;
  logic [25:0]        accumulator_base;
  logic signed [27:0] accumulator_next;
  logic [25:0]        accumulator_stepped;

  assign adapt            = sym_valid & sym_window;
  assign gain_load        = y_ahead & y_ahead_first;
  assign error_scaled     = error >>> 6;
  assign accumulator_base = finishing ? saved_accumulator : accumulator;
  assign accumulator_next = $signed({2'b00, accumulator_base}) + 28'(error_scaled);
  assign gain             = accumulator[25:10];
  assign saved_gain       = saved_accumulator[25:10];

  always_comb begin
    if (accumulator_next[27])
      accumulator_stepped = '0;
    else if (accumulator_next[26])
      accumulator_stepped = '1;
    else
      accumulator_stepped = accumulator_next[25:0];
  end

  // A burst that continues its terminal's previous burst takes the saved copy once that burst's
  // symbols are through.
  logic chained;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      accumulator <= {16'h1000, 10'd0};
    else if (gain_load)
      accumulator <= {load_gain, 10'd0};
    else if (finishing & first_done & chained)
      accumulator <= adapt ? accumulator_stepped : accumulator_base;
    else if (adapt & ~finishing)
      accumulator <= accumulator_stepped;
  end

  // SAVED GAIN
  // From a burst's gain load until its first symbol word is formed, the symbols still in the
  // loop belong to the burst before. Their steps go to the saved copy that the write side reads,
  // while the loaded gain serves the new burst. Outside that window the copy follows the
  // accumulator.
  assign first_done = sample_valid & (sample_index == 2'd3) & sample_tags[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finishing         <= 1'b0;
      chained           <= 1'b0;
      saved_accumulator <= {16'h1000, 10'd0};
    end else begin
      if (gain_load)
        finishing <= 1'b1;
      else if (first_done)
        finishing <= 1'b0;

      if (gain_load)
        chained <= load_chain;

      saved_accumulator <= adapt ? accumulator_stepped : accumulator_base;
    end
  end

endmodule
