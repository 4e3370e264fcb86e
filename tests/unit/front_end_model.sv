// Test stand-in for the front end with a fixed latency.
module front_end_model #(
  parameter int LATENCY = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [41:0] smp_data,
  input  logic        fe_open,
  input  logic        fe_strobe_wait,
  input  logic        beat_window,
  input  logic        beat_first,
  input  logic        beat_last,
  input  logic [31:0] fe_load_state,
  output logic        beat_valid,
  output logic        beat_frame,
  output logic [39:0] beat_data,
  output logic        smp_drop,
  output logic        sym_valid,
  output logic [47:0] sym_data,
  output logic        sym_window,
  output logic        sym_first,
  output logic        sym_last,
  output logic [31:0] fe_state
);

  // INPUT STAGE
  logic [2:0] spacing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_frame <= 1'b0;
      smp_drop   <= 1'b0;
      spacing    <= 3'd4;
    end else begin
      beat_valid <= 1'b0;
      smp_drop   <= 1'b0;
      if (spacing != 3'd4) begin
        spacing <= spacing + 3'd1;
      end
      if (smp_valid && fe_open && spacing == 3'd4 && (smp_data[41] || !fe_strobe_wait)) begin
        beat_valid <= 1'b1;
        beat_frame <= smp_data[41];
        beat_data  <= smp_data[39:0];
        spacing    <= 3'd1;
      end else if (smp_valid) begin
        smp_drop <= 1'b1;
      end
    end
  end

  // STATE
  // The state counts window beats from the loaded word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_state <= '0;
    end else if (beat_valid && beat_first) begin
      fe_state <= fe_load_state + 32'd1;
    end else if (beat_valid && beat_window) begin
      fe_state <= fe_state + 32'd1;
    end
  end

  // PIPELINE
  logic [LATENCY-1:0]       stage_valid;
  logic [LATENCY-1:0][39:0] stage_data;
  logic [LATENCY-1:0][2:0]  stage_tags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LATENCY-2:0], beat_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_data <= {stage_data[LATENCY-2:0], beat_data};
    stage_tags <= {stage_tags[LATENCY-2:0], {beat_window, beat_first, beat_last}};
  end

  assign sym_valid  = stage_valid[LATENCY-1];
  assign sym_data   = {8'h0, stage_data[LATENCY-1]};
  assign sym_window = stage_tags[LATENCY-1][2];
  assign sym_first  = stage_tags[LATENCY-1][1];
  assign sym_last   = stage_tags[LATENCY-1][0];

endmodule
