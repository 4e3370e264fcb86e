// Sample pins, beat acceptance and the beat history that feeds the interpolator.
module sample_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [41:0] smp_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        fe_open,
  input  logic        fe_strobe_wait,
  input  logic        beat_window,
  input  logic        beat_first,
  input  logic        beat_last,
  input  logic [15:0] fe_load_gain,
  input  logic        fe_load_chain,
  output logic        beat_valid,
  output logic        beat_frame,
  output logic        smp_drop,
  output logic        beat_load,
  output logic        job_start,
  output logic [39:0] job_this_beat,
  output logic [39:0] job_next_beat,
  output logic [2:0]  job_tags,        // {last, first, window}
  output logic [15:0] load_gain,
  output logic        load_chain
);

  // PIN REGISTERS
  // The overrange flag (smp_data[40]) is not used by the core.
  logic        pin_valid;
  logic [40:0] pin_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_data  <= '0;
    end else begin
      pin_valid <= smp_valid;
      pin_data  <= {smp_data[41], smp_data[39:0]};
    end
  end

  // ACCEPTANCE
  logic [1:0] holdoff;
  logic       job_pending;

  assign beat_valid = pin_valid & fe_open & (holdoff == 2'd0) & (pin_data[40] | ~fe_strobe_wait);
  assign beat_frame = beat_valid & pin_data[40];
  assign job_start  = job_pending & (holdoff == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff     <= 2'd0;
      job_pending <= 1'b0;
      smp_drop    <= 1'b0;
    end else begin
      smp_drop    <= pin_valid & ~beat_valid;
      job_pending <= beat_valid | (job_pending & ~job_start);

      if (beat_valid)
        holdoff <= 2'd3;
      else if (holdoff != 2'd0)
        holdoff <= holdoff - 2'd1;
    end
  end

  // BEAT HISTORY AND TAGS
  // The gain of a state load is held until the beat reaches the gain multiply.
  logic [39:0] this_beat;

  assign beat_load = beat_valid & beat_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      this_beat <= '0;
      job_tags  <= '0;
      load_gain <= 16'h1000;
      load_chain <= 1'b0;
    end else begin
      if (beat_valid) begin
        this_beat <= pin_data[39:0];
        job_tags  <= {beat_last, beat_first, beat_window};
      end

      if (beat_load) begin
        load_gain  <= fe_load_gain;
        load_chain <= fe_load_chain;
      end
    end
  end

  // INTERPOLATOR BEATS
  // A job runs four clocks after its beat. The following beat is used only if it arrives
  // exactly then; otherwise the last sample is repeated so that the latency stays fixed.
  assign job_this_beat = this_beat;
  assign job_next_beat = beat_valid ? pin_data[39:0] : {this_beat[39:20], this_beat[39:20]};

endmodule
