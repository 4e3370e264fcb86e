module front_end_tb;

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.636 clk = ~clk;

  logic        smp_valid = 1'b0;
  logic [41:0] smp_data = '0;
  logic        fe_open = 1'b0;
  logic        fe_strobe_wait = 1'b0;
  logic [15:0] cfg_agc_target = 16'h1000;
  logic        beat_valid;
  logic        beat_frame;
  logic        beat_window;
  logic        beat_first;
  logic        beat_last;
  logic [31:0] fe_load_state;
  logic        smp_drop;
  logic        sym_valid;
  logic [47:0] sym_data;
  logic        sym_window;
  logic        sym_first;
  logic        sym_last;
  logic [31:0] fe_state;

  front_end dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_en        (1'b0),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .fe_open        (fe_open),
    .fe_strobe_wait (fe_strobe_wait),
    .cfg_agc_target (cfg_agc_target),
    .beat_valid     (beat_valid),
    .beat_frame     (beat_frame),
    .beat_window    (beat_window),
    .beat_first     (beat_first),
    .beat_last      (beat_last),
    .fe_load_state  (fe_load_state),
    .smp_drop       (smp_drop),
    .sym_valid      (sym_valid),
    .sym_data       (sym_data),
    .sym_window     (sym_window),
    .sym_first      (sym_first),
    .sym_last       (sym_last),
    .fe_state       (fe_state)
  );

  // BURST CONTROL MODEL
  // Beats are counted from reset; the window covers [window_start, window_end]. A second window
  // with its own state word can follow it directly.
  int          cycle = 0;
  int          accepted = 0;
  int          window_start = -1;
  int          window_end = -1;
  logic [31:0] load_word = 32'h1000_0000;
  int          second_start = -1;
  int          second_end = -1;
  logic [31:0] second_word = 32'h1000_0000;
  logic        in_first;
  logic        in_second;

  assign in_first      = (accepted >= window_start) && (accepted <= window_end);
  assign in_second     = (accepted >= second_start) && (accepted <= second_end);
  assign beat_window   = beat_valid && (in_first || in_second);
  assign beat_first    = beat_valid && (accepted == window_start || accepted == second_start);
  assign beat_last     = beat_valid && (accepted == window_end || accepted == second_end);
  assign fe_load_state = in_second ? second_word : load_word;

  // SAVE POINTS
  // fe_state as the write side samples it, four clocks after a burst's last symbol.
  logic [31:0] saved_states[$];
  int          save_wait = 0;

  always @(posedge clk) begin
    if (save_wait == 1)
      saved_states.push_back(fe_state);
    if (sym_valid && sym_last)
      save_wait <= 4;
    else if (save_wait != 0)
      save_wait <= save_wait - 1;
  end

  // SCOREBOARD
  typedef struct {
    logic [41:0] data;
    logic [2:0]  tags;
    int          cycle;
    real         ideal_i;       // symbol in QPSK units, 0 when not measured
    real         ideal_q;
    int          gain;
  } beat_record_t;

  beat_record_t sent_queue[$];
  beat_record_t accepted_queue[$];
  beat_record_t pin_record;
  logic         pin_record_valid = 1'b0;
  int           errors = 0;
  int           drops = 0;
  int           outputs = 0;
  int           latency = -1;
  real          error_sum = 0.0;
  int           error_count = 0;
  int           last_cycle = -1;

  function automatic logic signed [11:0] scale(input logic signed [9:0] x, input int gain);
    logic signed [29:0] product;
    product = 30'(x) * 30'(gain) + 30'sd512;
    product = product >>> 10;
    if (product > 2047)
      return 12'sd2047;
    if (product < -2048)
      return -12'sd2048;
    return product[11:0];
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (smp_drop)
      drops <= drops + 1;

    if (beat_frame && !beat_valid) begin
      $display("BENCH FAIL: beat_frame without an accepted beat at cycle %0d", cycle);
      errors++;
    end

    if (beat_valid) begin
      beat_record_t record;
      if (!pin_record_valid) begin
        $display("BENCH FAIL: beat accepted without a sent beat at cycle %0d", cycle);
        errors++;
      end
      record       = pin_record;
      record.tags  = {beat_last, beat_first, beat_window};
      record.cycle = cycle;
      accepted_queue.push_back(record);
      accepted <= accepted + 1;
      if (beat_frame !== record.data[41]) begin
        $display("BENCH FAIL: beat_frame mismatch at cycle %0d", cycle);
        errors++;
      end
    end

    pin_record_valid <= smp_valid;
    if (smp_valid)
      pin_record <= sent_queue.pop_front();

    if (sym_valid) begin
      beat_record_t record;
      outputs <= outputs + 1;
      if (accepted_queue.size() == 0) begin
        $display("BENCH FAIL: output without an accepted beat at cycle %0d", cycle);
        errors++;
      end else begin
        record = accepted_queue.pop_front();
        if (latency < 0)
          latency = cycle - record.cycle;
        else if (cycle - record.cycle != latency) begin
          $display("BENCH FAIL: latency %0d, expected %0d", cycle - record.cycle, latency);
          errors++;
        end
        if ({sym_last, sym_first, sym_window} !== record.tags) begin
          $display("BENCH FAIL: tags %b, expected %b at cycle %0d", {sym_last, sym_first, sym_window},
                   record.tags, cycle);
          errors++;
        end
        if (record.gain > 0) begin
          logic [47:0] expected;
          expected = {scale(record.data[39:30], record.gain), scale(record.data[29:20], record.gain),
                      scale(record.data[19:10], record.gain), scale(record.data[9:0], record.gain)};
          if (sym_data !== expected) begin
            $display("BENCH FAIL: sym_data %h, expected %h at cycle %0d", sym_data, expected, cycle);
            errors++;
          end
        end
        if ((record.ideal_i != 0.0 || record.ideal_q != 0.0) && sym_window) begin
          real error_i;
          real error_q;
          error_i = real'($signed(sym_data[11:0])) - 512.0 * record.ideal_i;
          error_q = real'($signed(sym_data[23:12])) - 512.0 * record.ideal_q;
          error_sum += error_i * error_i + error_q * error_q;
          error_count++;
        end
      end
    end
  end

  // STIMULUS HELPERS
  task automatic send(input logic [41:0] data, input int spacing, input real ideal_i = 0.0, input real ideal_q = 0.0,
                      input int gain = 0);
    beat_record_t record;
    record.data    = data;
    record.tags    = '0;
    record.cycle   = 0;
    record.ideal_i = ideal_i;
    record.ideal_q = ideal_q;
    record.gain    = gain;
    sent_queue.push_back(record);
    @(negedge clk);
    smp_valid = 1'b1;
    smp_data  = data;
    @(negedge clk);
    smp_valid = 1'b0;
    smp_data  = {$urandom, $urandom};
    repeat (spacing - 2) @(negedge clk);
  endtask

  function automatic logic [41:0] pack(input int i0, input int q0, input int i1, input int q1,
                                       input logic frame = 1'b0);
    return {frame, 1'b0, 10'(q1), 10'(i1), 10'(q0), 10'(i0)};
  endfunction

  task automatic settle();
    repeat (40) @(posedge clk);
  endtask

  task automatic expect_true(input logic condition, input string what);
    if (!condition) begin
      $display("BENCH FAIL: %s", what);
      errors++;
    end
  endtask

  // RAISED-COSINE SIGNAL
  // Roll-off 0.35; the time argument is in symbols.
  function automatic real raised_cosine(input real t);
    real alpha;
    real x;
    real sinc;
    alpha = 0.35;
    if (t > -1.0e-9 && t < 1.0e-9)
      return 1.0;
    x = 3.14159265358979 * t;
    sinc = $sin(x) / x;
    if ((2.0 * alpha * t - 1.0) ** 2 < 1.0e-12 || (2.0 * alpha * t + 1.0) ** 2 < 1.0e-12)
      return 3.14159265358979 / 4.0 * $sin(3.14159265358979 / (2.0 * alpha))
             / (3.14159265358979 / (2.0 * alpha));
    return sinc * $cos(alpha * x) / (1.0 - (2.0 * alpha * t) ** 2);
  endfunction

  real symbols_i[];
  real symbols_q[];

  function automatic int shaped(input int axis, input real t);
    real sum;
    int  n0;
    sum = 0.0;
    n0 = int'(t);
    for (int n = n0 - 14; n <= n0 + 14; n++) begin
      if (n >= 0 && n < symbols_i.size())
        sum += (axis == 0 ? symbols_i[n] : symbols_q[n]) * raised_cosine(t - n);
    end
    sum = sum * 128.0;
    if (sum > 511.0)
      return 511;
    if (sum < -512.0)
      return -512;
    return int'(sum);
  endfunction

  // Square QAM with levels per axis, at the nominal power; timing offset in T/2 samples is
  // offset + rate * symbol index.
  task automatic send_shaped(input int count, input real offset, input real rate, input int levels = 2);
    real step;
    step = 1.0 / $sqrt((levels * levels - 1) / 3.0);
    symbols_i = new[count + 20];
    symbols_q = new[count + 20];
    foreach (symbols_i[n]) begin
      int level_i;
      int level_q;
      level_i = $urandom % levels;
      level_q = $urandom % levels;
      symbols_i[n] = step * (2 * level_i - (levels - 1));
      symbols_q[n] = step * (2 * level_q - (levels - 1));
    end
    for (int n = 0; n < count; n++) begin
      real t0;
      real t1;
      t0 = n - (offset + rate * n) / 2.0;
      t1 = n + 0.5 - (offset + rate * n) / 2.0;
      send(pack(shaped(0, t0), shaped(1, t0), shaped(0, t1), shaped(1, t1)), 4, symbols_i[n], symbols_q[n]);
    end
  endtask

  // Clean QPSK whose midpoints are the mean of their neighbours, so the Gardner error is zero.
  task automatic send_clean(input int count, input int level, input int gain, input int spacing = 4);
    int current_i;
    int current_q;
    int next_i;
    int next_q;
    current_i = ($urandom % 2) ? level : -level;
    current_q = ($urandom % 2) ? level : -level;
    for (int n = 0; n < count; n++) begin
      next_i = ($urandom % 2) ? level : -level;
      next_q = ($urandom % 2) ? level : -level;
      send(pack(current_i, current_q, (current_i + next_i) / 2, (current_q + next_q) / 2), spacing, 0, 0, gain);
      current_i = next_i;
      current_q = next_q;
    end
  endtask

  real rms_start;
  real rms_end;
  int  state_at_save;

  // Sends the same shaped stream with either burst of a back-to-back pair, or both, and returns the
  // state saved for each burst that was on. The second burst's first beat follows the first's last.
  task automatic burst_pair(input logic first_on, input logic second_on, output logic [31:0] first_state,
                            output logic [31:0] second_state);
    int base;
    int saves;
    int expected;
    base         = accepted + 4;
    window_start = first_on ? base : -1;
    window_end   = first_on ? base + 39 : -1;
    load_word    = 32'h1800_0004;
    second_start = second_on ? base + 40 : -1;
    second_end   = second_on ? base + 79 : -1;
    second_word  = 32'h0C00_0106;
    saves        = saved_states.size();
    void'($urandom(11));
    send_shaped(90, 0.3, 0.0);
    settle();
    expected = (first_on ? 1 : 0) + (second_on ? 1 : 0);
    expect_true(saved_states.size() == saves + expected,
                $sformatf("%0d save points, expected %0d", saved_states.size() - saves, expected));
    first_state  = first_on ? saved_states[saves] : '0;
    second_state = second_on ? saved_states[saves + expected - 1] : '0;
    window_start = -1;
    window_end   = -1;
    second_start = -1;
    second_end   = -1;
  endtask

  // SEQUENCE
  initial begin
    void'($urandom(7));
    repeat (5) @(negedge clk);
    rst_n   = 1'b1;
    fe_open = 1'b1;
    repeat (5) @(negedge clk);

    // Clean symbols at the nominal level pass with a gain of four.
    window_start = 8;
    window_end   = 50;
    load_word    = 32'h1000_0000;
    send(pack(0, 0, 0, 0, 1'b1), 4, 0, 0, 32'h1000);
    send_clean(69, 128, 32'h1000);
    settle();
    expect_true(fe_state == 32'h1000_0001, $sformatf("loop state moved on clean input: %h", fe_state));
    $display("clean nominal QPSK: %0d outputs, latency %0d clocks, fe_state %h", outputs, latency, fe_state);

    // State load applies from the first beat of the burst and is saved after its last beat, with
    // the delay unchanged on clean input and the burst count advanced.
    window_start = accepted + 10;
    window_end   = accepted + 40;
    load_word    = 32'h2000_0040;
    send_clean(10, 128, 32'h1000);
    send_clean(1, 128, 32'h2000);
    fork
      begin
        @(posedge clk iff (sym_valid && sym_last));
        repeat (4) @(posedge clk);
        state_at_save = fe_state;
        repeat (60) @(posedge clk);
        expect_true(fe_state == state_at_save, "fe_state changed after the save point");
      end
      send_clean(70, 128, 0);
    join
    expect_true(state_at_save[15:0] == 16'h0041, $sformatf("timing state not restored: %h", state_at_save));
    expect_true(state_at_save[31:16] < 16'h2000 && state_at_save[31:16] > 16'h1000,
                $sformatf("gain did not adapt from the loaded value: %h", state_at_save));
    $display("state load 20000040, saved %h", state_at_save);

    // Beats too close together or while the ports are closed are dropped and counted.
    begin
      int drops_before;
      int outputs_before;
      int accepted_before;
      int held_gain;
      drops_before    = drops;
      held_gain       = state_at_save[31:16];
      window_start    = -1;
      window_end      = -1;
      send_clean(4, 128, held_gain);
      send_clean(1, 128, held_gain, 2);
      sent_queue.push_back('{pack(9, 9, 9, 9, 1'b1), 3'b000, 0, 0, 0, 0});
      @(negedge clk);
      smp_valid = 1'b1;
      smp_data  = pack(9, 9, 9, 9, 1'b1);
      @(negedge clk);
      smp_valid = 1'b0;
      @(negedge clk);
      send_clean(3, 128, held_gain, 5);
      send_clean(3, 128, held_gain, 7);
      fe_open = 1'b0;
      send_clean(3, 128, 0);
      fe_open = 1'b1;
      send_clean(4, 128, held_gain);
      settle();
      expect_true(drops - drops_before == 4, $sformatf("%0d drops counted, expected 4", drops - drops_before));
      outputs_before  = outputs;
      accepted_before = accepted;
      $display("drops counted %0d, accepted beats %0d, outputs %0d", drops - drops_before, accepted, outputs);
      expect_true(accepted_before == outputs_before, "outputs differ from accepted beats");
    end

    // While the port waits for a strobe, only the strobe beat is taken.
    begin
      int accepted_before;
      accepted_before = accepted;
      fe_strobe_wait  = 1'b1;
      send_clean(2, 128, 0);
      send_clean(1, 128, 0, 2);
      send(pack(64, 64, 64, 64, 1'b1), 4);
      fe_strobe_wait = 1'b0;
      send_clean(2, 128, 0);
      settle();
      expect_true(accepted - accepted_before == 3,
                  $sformatf("%0d beats taken around a strobe wait, expected 3", accepted - accepted_before));
    end

    // A fractional timing offset is tracked from zero delay.
    for (int trial = 0; trial < 2; trial++) begin
      real offset;
      offset = trial == 0 ? 0.4 : -0.4;
      window_start = accepted + 2;
      window_end   = accepted + 901;
      load_word    = 32'h1000_0000;
      error_sum    = 0.0;
      error_count  = 0;
      fork
        send_shaped(904, offset, 0.0);
        begin
          wait (error_count == 20);
          rms_start = $sqrt(error_sum / 20.0);
          wait (error_count == 700);
          error_sum = 0.0;
          wait (error_count == 900);
          rms_end = $sqrt(error_sum / 200.0);
        end
      join
      settle();
      $display("offset %0.2f T/2: on-time error rms %0.1f over symbols 0-19, %0.1f over 700-899",
               offset, rms_start, rms_end);
      expect_true(rms_end < 0.3 * rms_start, "timing offset not tracked");
    end

    // The saved delay of the offset above is restored for the next burst, which then starts
    // tracked, and the burst count stops at three.
    begin
      logic [15:0] saved;
      saved        = fe_state[15:0];
      window_start = accepted + 2;
      window_end   = accepted + 201;
      load_word    = {16'h1000, saved[15:2], 2'd3};
      error_sum    = 0.0;
      error_count  = 0;
      fork
        send_shaped(204, -0.4, 0.0);
        begin
          wait (error_count == 20);
          rms_start = $sqrt(error_sum / 20.0);
        end
      join
      settle();
      $display("restored delay %0d/8192 T/2: on-time error rms %0.1f over symbols 0-19 (%0.1f after acquisition)",
               $signed(saved[15:2]), rms_start, rms_end);
      expect_true(rms_start < 1.5 * rms_end, "restored delay not applied");
      expect_true(fe_state[1:0] == 2'd3, $sformatf("burst count %0d, expected to stop at 3", fe_state[1:0]));
    end

    // With a held delay away from zero, a job whose next beat is late repeats its last sample;
    // on a constant signal that gives exactly the gain times the input.
    begin
      int held_gain;
      held_gain = fe_state[31:16];
      send(pack(100, -100, 100, -100), 4);
      send(pack(100, -100, 100, -100), 4, 0, 0, held_gain);
      send(pack(100, -100, 100, -100), 7, 0, 0, held_gain);
      send(pack(-400, 400, -400, 400), 4);
      send(pack(-400, 400, -400, 400), 4);
      settle();
    end

    // 1024-QAM at the nominal level: the gain stays near unity and the on-time error is small.
    window_start = accepted + 2;
    window_end   = accepted + 601;
    load_word    = 32'h1000_0000;
    error_sum    = 0.0;
    error_count  = 0;
    fork
      send_shaped(604, 0.0, 0.0, 32);
      begin
        wait (error_count == 16);
        $display("1024-QAM nominal: gain %h after 16 symbols", fe_state[31:16]);
        wait (error_count == 400);
        error_sum = 0.0;
        wait (error_count == 600);
        rms_end = $sqrt(error_sum / 200.0);
      end
    join
    settle();
    $display("1024-QAM nominal: gain %h after 600 symbols, on-time error rms %0.2f (level step %0.1f)",
             fe_state[31:16], rms_end, 512.0 * 2.0 / $sqrt(341.0));
    expect_true(fe_state[31:16] > 16'h0FA0 && fe_state[31:16] < 16'h1060, "AGC moved on a nominal 1024-QAM input");

    // The AGC brings a signal 6 dB below nominal to unity output level.
    window_start = accepted + 2;
    window_end   = accepted + 12001;
    load_word    = 32'h1000_0000;
    send_clean(12000, 64, 0);
    settle();
    $display("input at half level: gain %h after 12000 symbols", fe_state[31:16]);
    expect_true(fe_state[31:16] > 16'h1A00 && fe_state[31:16] < 16'h2080, "AGC did not move towards twice the gain");

    // Back-to-back bursts save exactly the states that each saves alone, although the second has
    // loaded its own before the first's last steps leave the loops.
    begin
      logic [31:0] first_alone;
      logic [31:0] second_alone;
      logic [31:0] first_paired;
      logic [31:0] second_paired;
      logic [31:0] unused;
      burst_pair(1'b1, 1'b0, first_alone, unused);
      burst_pair(1'b0, 1'b1, unused, second_alone);
      burst_pair(1'b1, 1'b1, first_paired, second_paired);
      $display("back to back: first saves %h (alone %h), second saves %h (alone %h)", first_paired,
               first_alone, second_paired, second_alone);
      expect_true(first_alone[31:16] != 16'h1800 && first_alone[15:2] != 14'd1,
                  "first burst's state did not adapt, so the pair tests nothing");
      expect_true(first_paired == first_alone, "first burst of a back-to-back pair saves another state");
      expect_true(second_paired == second_alone, "second burst of a back-to-back pair saves another state");
    end

    $display("outputs %0d, accepted beats %0d, drops %0d", outputs, accepted, drops);
    expect_true(outputs == accepted, "outputs differ from accepted beats");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2_000_000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
