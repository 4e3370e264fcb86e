`timescale 1ns/1ps
// Random-phase switching of the routed clock switch and core clock root with SDF delays.
module clock_switch_timed_tb;

  localparam real PERIOD_A     = 7.2727;
  localparam real PERIOD_B     = 9.0909;
  localparam real PULSE_LIMIT  = 3.3;   // ns
  localparam real SWITCH_LIMIT = 8.0;   // clk_b cycles
  localparam real TOLERANCE    = 0.01;  // ns between an output edge and its source edge plus path delay
  localparam int  SWITCHES     = 400;
  localparam int  RESET_EVERY  = 50;
  localparam int  POINTS       = `POINTS;

  logic             clk_a;
  logic             clk_b;
  logic             scan_clk;
  logic             rst_n;
  logic             test_mode;
  logic             select_b;
  wire [POINTS-1:0] observed;   // switch output, test mux output, root buffers

  clock_switch_extract dut (
    .clk_a     (clk_a),
    .clk_b     (clk_b),
    .scan_clk  (scan_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .select_b  (select_b),
    .observed  (observed)
  );

  initial begin
    $sdf_annotate(`SDF_FILE, dut);
  end

  // SOURCE CLOCKS
  // A stopped leg gets a random extra low time before every switch, so each switch
  // meets a new relative phase instead of the five that the 4:5 period ratio allows.
  real     stretch_a;
  real     stretch_b;
  realtime rises_a [3];
  realtime rises_b [3];
  int unsigned seed;

  initial begin : source_a
    real stretch;
    clk_a = 1'b0;
    stretch_a = 0.0;
    rises_a = '{-100.0, -100.0, -100.0};
    #($urandom_range(0, 7272) / 1000.0);
    forever begin
      rises_a[2] = rises_a[1];
      rises_a[1] = rises_a[0];
      rises_a[0] = $realtime;
      clk_a = 1'b1;
      #(PERIOD_A / 2.0);
      clk_a = 1'b0;
      stretch = stretch_a;
      stretch_a = 0.0;
      #(PERIOD_A / 2.0 + stretch);
    end
  end

  initial begin : source_b
    real stretch;
    clk_b = 1'b0;
    stretch_b = 0.0;
    rises_b = '{-100.0, -100.0, -100.0};
    #($urandom_range(0, 9090) / 1000.0);
    forever begin
      rises_b[2] = rises_b[1];
      rises_b[1] = rises_b[0];
      rises_b[0] = $realtime;
      clk_b = 1'b1;
      #(PERIOD_B / 2.0);
      clk_b = 1'b0;
      stretch = stretch_b;
      stretch_b = 0.0;
      #(PERIOD_B / 2.0 + stretch);
    end
  end

  // The scan clock stays low, as in the functional modes; a test mux that passed it would stop every
  // output. Toggling, it changed the test mux's two data inputs in one time step on run R11, where
  // Icarus took the output delay from the wrong arc and moved a clk_b edge 30 ps (a false foreign edge).
  initial scan_clk = 1'b0;

  // OUTPUT MONITORS
  real     delay_a [POINTS];
  real     delay_b [POINTS];
  realtime last_rise [POINTS];
  realtime last_fall [POINTS];
  real     min_high [POINTS];
  real     min_low [POINTS];
  real     max_switch [POINTS];
  logic    new_edge_seen [POINTS];
  realtime new_edge_time [POINTS];
  int      foreign_edges;
  int      ambiguous_edges;
  int      mixed_edges;
  int      missing_edges;
  int      unknown_values;
  logic    monitoring;
  logic    switching;
  logic    resetting;
  logic    target_b;
  logic    all_seen;

  function automatic logic near(real offset);
    near = offset < TOLERANCE && offset > -TOLERANCE;
  endfunction

  function automatic logic caused_by_a(realtime moment, real delay);
    caused_by_a = near(moment - rises_a[0] - delay)
               || near(moment - rises_a[1] - delay)
               || near(moment - rises_a[2] - delay);
  endfunction

  function automatic logic caused_by_b(realtime moment, real delay);
    caused_by_b = near(moment - rises_b[0] - delay)
               || near(moment - rises_b[1] - delay)
               || near(moment - rises_b[2] - delay);
  endfunction

  initial begin
    for (int k = 0; k < POINTS; k++) begin
      delay_a[k] = 0.0;
      delay_b[k] = 0.0;
      last_rise[k] = -1.0;
      last_fall[k] = -1.0;
      min_high[k] = 1.0e9;
      min_low[k] = 1.0e9;
      max_switch[k] = 0.0;
      new_edge_seen[k] = 1'b0;
      new_edge_time[k] = 0.0;
    end
    foreign_edges = 0;
    ambiguous_edges = 0;
    mixed_edges = 0;
    missing_edges = 0;
    unknown_values = 0;
    monitoring = 1'b0;
    switching = 1'b0;
    resetting = 1'b0;
    target_b = 1'b0;
  end

  for (genvar k = 0; k < POINTS; k++) begin : point
    always @(posedge observed[k]) begin : rising
      logic from_a;
      logic from_b;
      from_a = caused_by_a($realtime, delay_a[k]);
      from_b = caused_by_b($realtime, delay_b[k]);
      if (monitoring) begin
        if (last_fall[k] >= 0.0 && $realtime - last_fall[k] < min_low[k]) begin
          min_low[k] = $realtime - last_fall[k];
        end

        // Where both sources rose one path delay apart, the edge cannot tell the legs apart.
        if (!from_a && !from_b) begin
          foreign_edges++;
        end else if (from_a && from_b) begin
          ambiguous_edges++;
        end else if (switching) begin
          if ((target_b && from_b) || (!target_b && from_a)) begin
            if (!new_edge_seen[k]) begin
              new_edge_seen[k] = 1'b1;
              new_edge_time[k] = $realtime;
            end
          end else if (new_edge_seen[k]) begin
            mixed_edges++;
          end
        end else if ((select_b && !from_b) || (!select_b && !from_a)) begin
          mixed_edges++;
        end
      end
      last_rise[k] = $realtime;
    end

    always @(negedge observed[k]) begin
      if (monitoring && last_rise[k] >= 0.0 && $realtime - last_rise[k] < min_high[k]) begin
        min_high[k] = $realtime - last_rise[k];
      end
      last_fall[k] = $realtime;
    end
  end

  always @(observed) begin
    if (monitoring && $isunknown(observed)) begin
      unknown_values++;
    end
  end

  // Every edge of the selected source must reach every point while no switch is under way.
  task automatic expect_edges(input logic from_b);
    realtime start;
    real latest;
    start = $realtime;
    latest = 0.0;
    for (int k = 0; k < POINTS; k++) begin
      if ((from_b ? delay_b[k] : delay_a[k]) > latest) begin
        latest = from_b ? delay_b[k] : delay_a[k];
      end
    end
    #(latest + 2.0 * TOLERANCE);
    for (int k = 0; k < POINTS; k++) begin
      if (last_rise[k] < start + (from_b ? delay_b[k] : delay_a[k]) - TOLERANCE) begin
        missing_edges++;
      end
    end
  endtask

  always @(posedge clk_a) begin
    if (monitoring && !switching && !resetting && !select_b) begin
      expect_edges(1'b0);
    end
  end

  always @(posedge clk_b) begin
    if (monitoring && !switching && !resetting && select_b) begin
      expect_edges(1'b1);
    end
  end

  // PATH DELAYS
  // Each point's rising delay from either source is taken from a few steady cycles before the
  // random switching starts, and must not vary by more than a picosecond between cycles.
  int calibration_errors;

  task automatic measure_delays(input logic from_b);
    realtime start;
    real delay;
    real previous [POINTS];
    for (int k = 0; k < POINTS; k++) begin
      previous[k] = -1.0;
    end
    repeat (4) begin
      if (from_b) begin
        @(posedge clk_b);
      end else begin
        @(posedge clk_a);
      end
      start = $realtime;
      #(PERIOD_A / 2.0 - 0.1);
      for (int k = 0; k < POINTS; k++) begin
        delay = last_rise[k] - start;
        if (delay <= 0.0 || (previous[k] >= 0.0 && (delay - previous[k] > 0.001 || previous[k] - delay > 0.001))) begin
          calibration_errors++;
        end
        previous[k] = delay;
        if (from_b) begin
          delay_b[k] = delay;
        end else begin
          delay_a[k] = delay;
        end
      end
    end
  endtask

  // SWITCH SEQUENCE
  int  switches;
  int  timeouts;
  int  phase_bins [10];
  int  source_bins [10];
  int  bins_hit;
  int  source_bins_hit;
  logic pass;

  task automatic settle_and_reset(input int index);
    if (index % RESET_EVERY == RESET_EVERY - 1) begin
      #($urandom_range(0, 20000) / 1000.0);
      resetting = 1'b1;
      rst_n = 1'b0;
      #($urandom_range(1000, 30000) / 1000.0);
      rst_n = 1'b1;
      #100.0;
      resetting = 1'b0;
    end
  endtask

  function automatic int phase_bin(real offset, real period);
    real phase;
    phase = offset - period * $floor(offset / period);
    phase_bin = int'($floor(10.0 * phase / period));
    if (phase_bin > 9) begin
      phase_bin = 9;
    end
  endfunction

  initial begin
    realtime change_time;
    real duration;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    rst_n = 1'b0;
    test_mode = 1'b0;
    select_b = 1'b0;
    switches = 0;
    timeouts = 0;
    calibration_errors = 0;
    foreach (phase_bins[i]) begin
      phase_bins[i] = 0;
      source_bins[i] = 0;
    end

    #53.0;
    rst_n = 1'b1;
    #100.0;
    measure_delays(1'b0);
    select_b = 1'b1;
    #(30.0 * PERIOD_B);
    measure_delays(1'b1);
    select_b = 1'b0;
    #(30.0 * PERIOD_B);
    monitoring = 1'b1;

    for (int n = 0; n < SWITCHES; n++) begin
      if (select_b) begin
        stretch_a = $urandom_range(0, 7272) / 1000.0;
      end else begin
        stretch_b = $urandom_range(0, 9090) / 1000.0;
      end
      #(20.0 + $urandom_range(0, 60000) / 1000.0);

      phase_bins[phase_bin($realtime - rises_b[0], PERIOD_B)]++;
      source_bins[phase_bin(rises_b[0] - rises_a[0], PERIOD_A)]++;

      target_b = !select_b;
      for (int k = 0; k < POINTS; k++) begin
        new_edge_seen[k] = 1'b0;
      end
      switching = 1'b1;
      select_b = target_b;
      change_time = $realtime;
      // The points lie on several branches, so the switch ends when every one of them has seen the
      // new source, whichever is last.
      fork
        for (int k = 0; k < POINTS; k++) begin
          wait (new_edge_seen[k]);
        end
        #(30.0 * PERIOD_B);
      join_any
      disable fork;

      all_seen = 1'b1;
      for (int k = 0; k < POINTS; k++) begin
        all_seen &= new_edge_seen[k];
      end
      if (all_seen) begin
        for (int k = 0; k < POINTS; k++) begin
          duration = new_edge_seen[k] ? (new_edge_time[k] - change_time) / PERIOD_B : 1.0e9;
          if (duration > max_switch[k]) begin
            max_switch[k] = duration;
          end
        end
      end else begin
        timeouts++;
      end
      switches++;

      // Wait out the old leg's last synchronizer edge before steady-state checks resume.
      #(2.0 * PERIOD_A);
      switching = 1'b0;
      settle_and_reset(n);
    end

    bins_hit = 0;
    source_bins_hit = 0;
    foreach (phase_bins[i]) begin
      bins_hit += phase_bins[i] != 0;
      source_bins_hit += source_bins[i] != 0;
    end

    pass = timeouts == 0
        && foreign_edges == 0
        && mixed_edges == 0
        && missing_edges == 0
        && unknown_values == 0
        && calibration_errors == 0
        && switches >= 200;
    for (int k = 0; k < POINTS; k++) begin
      pass &= min_high[k] >= PULSE_LIMIT && min_low[k] >= PULSE_LIMIT && max_switch[k] <= SWITCH_LIMIT;
      $display("FIGURE point%0d_delay_a_ns %0.3f", k, delay_a[k]);
      $display("FIGURE point%0d_delay_b_ns %0.3f", k, delay_b[k]);
      $display("FIGURE point%0d_min_high_ns %0.3f", k, min_high[k]);
      $display("FIGURE point%0d_min_low_ns %0.3f", k, min_low[k]);
      $display("FIGURE point%0d_max_switch_clk_b_cycles %0.3f", k, max_switch[k]);
    end
    $display("FIGURE switches %0d", switches);
    $display("FIGURE timeouts %0d", timeouts);
    $display("FIGURE foreign_edges %0d", foreign_edges);
    $display("FIGURE ambiguous_edges %0d", ambiguous_edges);
    $display("FIGURE mixed_edges %0d", mixed_edges);
    $display("FIGURE missing_edges %0d", missing_edges);
    $display("FIGURE unknown_values %0d", unknown_values);
    $display("FIGURE calibration_errors %0d", calibration_errors);
    $display("FIGURE phase_bins_hit %0d", bins_hit);
    $display("FIGURE source_phase_bins_hit %0d", source_bins_hit);
    if (pass) begin
      $display("CLOCK SWITCH TIMED PASS");
    end else begin
      $display("CLOCK SWITCH TIMED FAIL");
    end
    $finish;
  end

endmodule
