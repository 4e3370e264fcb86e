// Read-side datapath: equalizer, carrier loop and slicer, one symbol per four-clock slot.
module demod_datapath #(
  parameter int TAPS = 12
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               rd_start,
  input  logic               rd_valid,
  input  logic [47:0]        rd_data,
  input  logic               rd_clear,
  input  logic [1:0]         rd_kind,
  input  logic [2:0]         rd_mod,
  input  logic               rd_first,
  input  logic               rd_last,
  input  logic [5*32-1:0]    cfg_mod_table,
  input  logic               lms_enable,
  input  logic               tap_load,
  input  logic [TAPS*32-1:0] tap_load_data,
  output logic [TAPS*32-1:0] tap_state,
  input  logic               carrier_load,
  input  logic [31:0]        carrier_load_state,
  output logic [31:0]        carrier_state,
  input  logic               quad_valid,
  input  logic [1:0]         quad_rot,
  output logic               hdr_valid,
  output logic [7:0]         hdr_soft_i,
  output logic [7:0]         hdr_soft_q,
  output logic               out_valid,
  output logic [21:0]        out_word,
  output logic               out_last,
  output logic               busy
);

  // The pipeline has a fixed latency in clocks, and the tags of a symbol move
  // one stage per slot. Stage k holds the symbol read k slots ago, and stage 4
  // covers its last tap and NCO writes.
  localparam int STAGES = 5;

  // SLOT PHASE
  logic [3:0] phase;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      phase <= '0;
    else
      phase <= {phase[2:0], rd_start};

  // SLOT TAGS
  logic [STAGES-1:0] tag_shift;     // the slot moved the delay line
  logic [STAGES-1:0] tag_output;    // the slot yields an output symbol
  logic [4:0]        tag_payload;
  logic [2:0]        tag_last;
  logic [2:0]        tag_modulation [3];
  logic              payload;

  assign payload = rd_valid & (rd_kind == 2'd2);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tag_shift   <= '0;
      tag_output  <= '0;
      tag_payload <= '0;
      tag_last    <= '0;
    end else if (rd_start) begin
      tag_shift   <= {tag_shift[STAGES-2:0], rd_valid};
      tag_output  <= {tag_output[STAGES-2:0], rd_valid & (rd_kind != 2'd0)};
      tag_payload <= {tag_payload[3:0], payload};
      tag_last    <= {tag_last[1:0], payload & rd_last};
    end

  // Header symbols use entry 0 whatever rd_mod carries.
  always_ff @(posedge clk)
    if (rd_start) begin
      tag_modulation[0] <= payload ? rd_mod : 3'd0;
      tag_modulation[1] <= tag_modulation[0];
      tag_modulation[2] <= tag_modulation[1];
    end

  // MODULATION TABLE
  // Entry bits 31:28 are reserved. Codes above 4 read entry 0.
  function automatic logic [7:0] entry_base(input logic [2:0] modulation);
    return (modulation <= 3'd4) ? 8'(32 * modulation) : 8'd0;
  endfunction

  logic [7:0]  scale_base;
  logic [7:0]  loop_base;
  logic [15:0] scale;          // of the symbol in the equalizer output
  logic [3:0]  step_shift;     // of the symbol in the phase detector
  logic [3:0]  kp_shift;
  logic [3:0]  ki_shift;

  assign scale_base = entry_base(tag_modulation[0]);
  assign loop_base  = entry_base(tag_modulation[2]);

  always_ff @(posedge clk)
    if (rd_start) begin
      scale      <= cfg_mod_table[scale_base +: 16];
      step_shift <= cfg_mod_table[loop_base + 8'd16 +: 4];
      kp_shift   <= cfg_mod_table[loop_base + 8'd20 +: 4];
      ki_shift   <= cfg_mod_table[loop_base + 8'd24 +: 4];
    end

  // EQUALIZER
  logic [15:0] filtered;
  logic [11:0] error_i;
  logic [11:0] error_q;

  equalizer #(
    .TAPS (TAPS)
  ) u_equalizer (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (test_en),
    .slot_start    (rd_start),
    .slot_valid    (rd_valid),
    .slot_clear    (rd_clear),
    .symbol        (rd_data),
    .error_i       (error_i),
    .error_q       (error_q),
    .error_update  (tag_payload[3] & lms_enable),
    .error_step    (step_shift),
    .tap_load      (tap_load),
    .tap_load_data (tap_load_data),
    .tap_state     (tap_state),
    .filtered      (filtered)
  );

  // CARRIER LOOP AND SLICER
  // The integrator takes payload symbols only, so the header's phase pull-in leaves no frequency behind.
  carrier_loop u_carrier_loop (
    .clk                (clk),
    .rst_n              (rst_n),
    .slot_start         (rd_start),
    .filtered           (filtered),
    .scale              (scale),
    .slicer_modulation  (tag_modulation[2]),
    .emit_payload       (phase[3] & tag_payload[2]),
    .emit_header        (phase[3] & tag_output[2] & ~tag_payload[2]),
    .emit_last          (tag_last[2]),
    .kp_shift           (kp_shift),
    .ki_shift           (ki_shift),
    .integrate          (phase[0] & tag_payload[4]),
    .accumulate         (phase[1] & tag_output[4]),
    .quad_valid         (quad_valid),
    .quad_rot           (quad_rot),
    .carrier_load       (carrier_load),
    .carrier_load_state (carrier_load_state),
    .carrier_state      (carrier_state),
    .error_i            (error_i),
    .error_q            (error_q),
    .out_valid          (out_valid),
    .out_word           (out_word),
    .out_last           (out_last),
    .hdr_valid          (hdr_valid),
    .hdr_soft_i         (hdr_soft_i),
    .hdr_soft_q         (hdr_soft_q)
  );

  // BUSY
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      busy <= 1'b0;
    else
      busy <= (rd_start & rd_valid) | (|tag_shift);

  // CHECKS
  // Every stage above assumes slots exactly four clocks apart.
  logic [2:0] burst_modulation;

  always_ff @(posedge clk)
    if (rd_start & rd_valid & rd_first)
      burst_modulation <= rd_mod;

  always @(posedge clk) begin
    if (rd_start)
      assert (!(phase[0] | phase[1] | phase[2]));
    if (phase[3])
      assert (rd_start);
    if (tap_load | carrier_load)
      assert (!busy);
    if (payload & rd_start & ~rd_first)
      assert (rd_mod == burst_modulation);
  end

endmodule
