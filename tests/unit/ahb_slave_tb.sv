`timescale 1ns/1ps
// AHB slave, register bank, plan sequence and core-side crossing on their real clocks.
module ahb_slave_tb;

  localparam real PERIOD_A = 7.2727;
  localparam real PERIOD_B = 9.0909;
  localparam real PERIOD_H = 13.3333;

  localparam logic [31:0] MOD_DEFAULT_0 = 32'h0810_0080;
  localparam logic [31:0] MOD_DEFAULT_4 = 32'h0C55_093C;

  // CLOCKS AND RESETS
  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic test_mode = 1'b0;

  initial begin
    #1.3;
    forever #(PERIOD_A / 2.0) clk_a = !clk_a;
  end

  initial begin
    #2.9;
    forever #(PERIOD_B / 2.0) clk_b = !clk_b;
  end

  always #(PERIOD_H / 2.0) hclk = !hclk;

  // DEVICE: THE AHB SIDE OF THE TOP LEVEL
  logic clk;
  logic plan_active;
  logic core_rst_n;
  logic ahb_rst_n;
  logic cfg_rst_n;

  clock_switch u_clock_switch (
    .clk_a     (clk_a),
    .clk_b     (clk_b),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .select_b  (plan_active),
    .clk_out   (clk)
  );

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // As at the top level, the slave takes hresetn directly.
  assign ahb_rst_n = hresetn;

  reset_sync u_cfg_reset_sync (
    .clk       (hclk),
    .rst_n     (rst_n | hresetn),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_n)
  );

  logic         hsel;
  logic [15:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         creg_req_h;
  logic         creg_write_h;
  logic [7:0]   creg_addr_h;
  logic [31:0]  creg_wdata_h;
  logic         creg_done_h;
  logic         creg_error_h;
  logic [31:0]  creg_rdata_h;
  logic         core_ready_h;
  logic         ports_open_h;
  logic         drain_req_h;
  logic         drain_ack_h;
  logic         cfg_toggle_h;
  logic [11:0]  cfg_hdr_thresh_h;
  logic [15:0]  cfg_agc_target_h;
  logic         cfg_lms_enable_h;
  logic [159:0] cfg_mod_table_h;

  ahb_slave dut (
    .clk            (hclk),
    .rst_n          (ahb_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .test_en        (1'b0),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hreadyout),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .core_ready     (core_ready_h),
    .ports_open     (ports_open_h),
    .drain_ack      (drain_ack_h),
    .drain_req      (drain_req_h),
    .plan_active    (plan_active),
    .creg_req       (creg_req_h),
    .creg_write     (creg_write_h),
    .creg_addr      (creg_addr_h),
    .creg_wdata     (creg_wdata_h),
    .creg_done      (creg_done_h),
    .creg_error     (creg_error_h),
    .creg_rdata     (creg_rdata_h),
    .cfg_toggle     (cfg_toggle_h),
    .cfg_hdr_thresh (cfg_hdr_thresh_h),
    .cfg_agc_target (cfg_agc_target_h),
    .cfg_lms_enable (cfg_lms_enable_h),
    .cfg_mod_table  (cfg_mod_table_h)
  );

  logic         creg_req;
  logic         creg_write;
  logic [7:0]   creg_addr;
  logic [31:0]  creg_wdata;
  logic         creg_ack;
  logic [31:0]  creg_rdata;
  logic         drain_req;
  logic         drain_ack;
  logic [11:0]  cfg_hdr_thresh;
  logic [15:0]  cfg_agc_target;
  logic         cfg_lms_enable;
  logic [159:0] cfg_mod_table;

  cdc_handshake u_cdc_handshake (
    .clk_ahb      (hclk),
    .ahb_rst_n    (ahb_rst_n),
    .req_h        (creg_req_h),
    .write_h      (creg_write_h),
    .addr_h       (creg_addr_h),
    .wdata_h      (creg_wdata_h),
    .done_h       (creg_done_h),
    .error_h      (creg_error_h),
    .rdata_h      (creg_rdata_h),
    .core_ready_h (core_ready_h),
    .clk_core     (clk),
    .core_rst_n   (core_rst_n),
    .req_c        (creg_req),
    .write_c      (creg_write),
    .addr_c       (creg_addr),
    .wdata_c      (creg_wdata),
    .ack_c        (creg_ack),
    .rdata_c      (creg_rdata)
  );

  sync_2ff u_drain_req_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (drain_req_h),
    .q     (drain_req)
  );

  sync_2ff u_drain_ack_sync (
    .clk   (hclk),
    .rst_n (ahb_rst_n),
    .d     (drain_ack),
    .q     (drain_ack_h)
  );

  sync_2ff u_ports_open_sync (
    .clk   (hclk),
    .rst_n (ahb_rst_n),
    .d     (!drain_ack),
    .q     (ports_open_h)
  );

  config_sync u_config_sync (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .cfg_toggle_h     (cfg_toggle_h),
    .cfg_hdr_thresh_h (cfg_hdr_thresh_h),
    .cfg_agc_target_h (cfg_agc_target_h),
    .cfg_lms_enable_h (cfg_lms_enable_h),
    .cfg_mod_table_h  (cfg_mod_table_h),
    .cfg_hdr_thresh   (cfg_hdr_thresh),
    .cfg_agc_target   (cfg_agc_target),
    .cfg_lms_enable   (cfg_lms_enable),
    .cfg_mod_table    (cfg_mod_table)
  );

  // CORE-SIDE RESPONDER
  logic [31:0] core_registers [64];
  int          response_delay;
  int          core_accesses;
  int          countdown;
  logic        pending;
  logic [7:0]  pending_addr;
  logic        pending_write;
  logic [31:0] pending_wdata;

  initial begin
    response_delay = 3;
    core_accesses = 0;
    foreach (core_registers[i]) begin
      core_registers[i] = {16'hC0DE, 10'd0, 6'(i)};
    end
  end

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending <= 1'b0;
      creg_ack <= 1'b0;
      creg_rdata <= 32'd0;
      countdown <= 0;
    end else begin
      creg_ack <= 1'b0;
      if (creg_req) begin
        pending <= 1'b1;
        countdown <= response_delay;
        pending_addr <= creg_addr;
        pending_write <= creg_write;
        pending_wdata <= creg_wdata;
      end else if (pending && countdown != 0) begin
        countdown <= countdown - 1;
      end else if (pending) begin
        pending <= 1'b0;
        creg_ack <= 1'b1;
        core_accesses <= core_accesses + 1;
        if (pending_write) begin
          core_registers[pending_addr[7:2]] <= pending_wdata;
        end else begin
          creg_rdata <= core_registers[pending_addr[7:2]];
        end
      end
    end
  end

  // DRAIN RESPONDER
  logic [5:0] drain_delay;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drain_delay <= 6'd0;
      drain_ack <= 1'b0;
    end else begin
      drain_delay <= {drain_delay[4:0], drain_req};
      drain_ack <= drain_delay[5];
    end
  end

  // CHECKS
  int errors = 0;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    end
  endtask

  // The select may change only with the core drained or in reset.
  always @(posedge plan_active or negedge plan_active) begin
    if (cfg_rst_n) begin
      check(drain_ack || !core_rst_n, "plan_active changed without drain acknowledge");
    end
  end

  realtime select_change;
  realtime drain_release;

  always @(posedge plan_active or negedge plan_active) select_change = $realtime;
  always @(negedge drain_req_h) drain_release = $realtime;

  int drain_releases = 0;

  always @(negedge drain_req_h) drain_releases++;

  // A toggle-driven copy must see the data that was held when the toggle flipped.
  // Both change only at rising hclk edges, so the data is recorded at the falling edge.
  logic [188:0] data_at_flip;
  logic         toggle_seen;

  always @(negedge hclk) begin
    if (cfg_toggle_h !== toggle_seen) begin
      data_at_flip = {cfg_hdr_thresh_h, cfg_agc_target_h, cfg_lms_enable_h, cfg_mod_table_h};
    end
    toggle_seen = cfg_toggle_h;
  end

  always @(posedge clk) begin
    if (core_rst_n && u_config_sync.load && u_config_sync.prime_count == 2'd3) begin
      check({cfg_hdr_thresh_h, cfg_agc_target_h, cfg_lms_enable_h, cfg_mod_table_h} === data_at_flip,
            "configuration changed under the core copy");
    end
  end

  // The core copies reset to the same values as the register bank.
  logic defaults_checked = 1'b0;

  always @(posedge clk) begin
    if (core_rst_n && u_config_sync.prime_count == 2'd0 && !defaults_checked) begin
      defaults_checked <= 1'b1;
      check({cfg_hdr_thresh, cfg_agc_target, cfg_lms_enable, cfg_mod_table}
            === {cfg_hdr_thresh_h, cfg_agc_target_h, cfg_lms_enable_h, cfg_mod_table_h},
            "core copies reset to the register bank defaults");
    end
  end

  realtime clk_rise;
  real     clk_period;

  always @(posedge clk) begin
    clk_period = $realtime - clk_rise;
    clk_rise = $realtime;
  end

  // AHB MASTER
  logic [31:0] read_value;
  logic        error_seen;

  initial begin
    hsel = 1'b0;
    haddr = 16'd0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = 32'd0;
  end

  task automatic transfer(input logic write, input logic [15:0] address, input logic [2:0] size,
                          input logic [31:0] data, output logic [31:0] value, output logic error);
    int cycles;
    logic first_error;
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    @(negedge hclk);
    while (!hreadyout) begin
      @(negedge hclk);
    end
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : 32'hDEAD_BEEF;
    cycles = 0;
    first_error = 1'b0;
    @(negedge hclk);
    while (!hreadyout && cycles < 400) begin
      first_error = hresp;
      cycles++;
      @(negedge hclk);
    end
    check(cycles < 400, $sformatf("transfer to %h hangs", address));
    value = hrdata;
    error = hresp;
    if (error) begin
      check(first_error, $sformatf("ERROR to %h without its first cycle", address));
    end
    @(posedge hclk);
  endtask

  // Two transfers with the second address phase inside the first data phase.
  task automatic pipelined(input logic first_write, input logic [15:0] first_address, input logic [31:0] first_data,
                           input logic second_write, input logic [15:0] second_address, input logic [31:0] second_data,
                           output logic [31:0] value);
    int cycles;
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    haddr = first_address;
    htrans = 2'b10;
    hwrite = first_write;
    hsize = 3'b010;
    @(posedge hclk);
    #1;
    haddr = second_address;
    hwrite = second_write;
    hwdata = first_data;
    cycles = 0;
    @(negedge hclk);
    while (!hreadyout && cycles < 400) begin
      cycles++;
      @(negedge hclk);
    end
    check(!hresp, "first pipelined transfer got ERROR");
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = second_data;
    @(negedge hclk);
    while (!hreadyout && cycles < 400) begin
      cycles++;
      @(negedge hclk);
    end
    check(cycles < 400, "pipelined transfers hang");
    check(!hresp, "second pipelined transfer got ERROR");
    value = hrdata;
    @(posedge hclk);
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    transfer(1'b1, address, 3'b010, data, unused, error_seen);
    check(!error_seen, $sformatf("write to %h got ERROR", address));
  endtask

  task automatic read_word(input logic [15:0] address, input logic [31:0] expected);
    transfer(1'b0, address, 3'b010, 32'd0, read_value, error_seen);
    check(!error_seen, $sformatf("read of %h got ERROR", address));
    check(read_value == expected, $sformatf("read %h = %h, expected %h", address, read_value, expected));
  endtask

  task automatic expect_error(input logic write, input logic [15:0] address, input logic [2:0] size);
    transfer(write, address, size, 32'h1234_5678, read_value, error_seen);
    check(error_seen, $sformatf("access to %h size %0d got no ERROR", address, size));
  endtask

  task automatic wait_plan(input logic plan);
    int cycles;
    cycles = 0;
    do begin
      transfer(1'b0, 16'h0008, 3'b010, 32'd0, read_value, error_seen);
      cycles++;
    end while ((read_value[1] || read_value[0] != plan) && cycles < 200);
    check(cycles < 200, "plan switch does not finish");
  endtask

  // Address phase in the clock in which hresetn rises, or a few clocks later.
  task automatic first_cycle_read(input logic [15:0] address, input logic [31:0] expected, input int after = 0);
    int cycles;
    int accesses;
    accesses = core_accesses;
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    repeat (after) @(posedge hclk);
    #1;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'b010;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    cycles = 0;
    @(negedge hclk);
    while (!hreadyout && cycles < 400) begin
      check(hrdata == 32'd0, "read data during a wait state");
      cycles++;
      @(negedge hclk);
    end
    check(!hresp, $sformatf("first-cycle read of %h got ERROR", address));
    check(hrdata == expected, $sformatf("first-cycle read %h = %h, expected %h", address, hrdata, expected));
    @(posedge hclk);
    repeat (4) @(posedge hclk);
    check(core_accesses == accesses + (address[8] ? 1 : 0),
          $sformatf("read of %h %0d clocks after hresetn served %0d times", address, after, core_accesses - accesses));
  endtask

  task automatic check_core_copy(input string when);
    repeat (12) @(posedge hclk);
    check(cfg_hdr_thresh == cfg_hdr_thresh_h, {"core threshold copy ", when});
    check(cfg_agc_target == cfg_agc_target_h, {"core AGC target copy ", when});
    check(cfg_lms_enable == cfg_lms_enable_h, {"core LMS enable copy ", when});
    check(cfg_mod_table == cfg_mod_table_h, {"core modulation table copy ", when});
  endtask

  // WATCHDOG
  initial begin
    #200000;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // SEQUENCE
  initial begin
    int accesses;
    int releases;

    #40;
    rst_n = 1'b1;
    hresetn = 1'b1;
    wait (core_ready_h);
    repeat (4) @(posedge hclk);

    // defaults
    check(defaults_checked, "core copies compared with the bank defaults");
    read_word(16'h0000, 32'h4B44_0100);
    read_word(16'h0004, 32'd0);
    read_word(16'h0008, 32'h0000_000C);
    read_word(16'h000C, 32'd1024);
    read_word(16'h0010, 32'h1000);
    read_word(16'h0014, 32'd1);
    read_word(16'h0020, MOD_DEFAULT_0);
    read_word(16'h0024, 32'h0930_011E);
    read_word(16'h0028, 32'h0A41_024B);
    read_word(16'h002C, 32'h0B43_049C);
    read_word(16'h0030, MOD_DEFAULT_4);
    check_core_copy("after reset");

    // register writes
    write_word(16'h000C, 32'hFFFF_F321);
    write_word(16'h0010, 32'hABCD_1234);
    write_word(16'h0014, 32'h0000_0000);
    write_word(16'h0028, 32'hFFFF_FFFF);
    write_word(16'h0030, 32'h0123_4567);
    read_word(16'h000C, 32'h0000_0321);
    read_word(16'h0010, 32'h0000_1234);
    read_word(16'h0014, 32'h0000_0000);
    read_word(16'h0028, 32'h0FFF_FFFF);
    read_word(16'h0030, 32'h0123_4567);
    write_word(16'h0000, 32'h0);
    read_word(16'h0000, 32'h4B44_0100);
    write_word(16'h0040, 32'h5555_5555);
    read_word(16'h0040, 32'd0);
    read_word(16'h0204, 32'd0);
    check_core_copy("after writes");
    pipelined(1'b1, 16'h0020, 32'h0000_1111, 1'b1, 16'h0020, 32'h0000_2222, read_value);
    pipelined(1'b1, 16'h000C, 32'h0000_0777, 1'b0, 16'h000C, 32'd0, read_value);
    check(read_value == 32'h0000_0777, "read right after a write sees the new value");
    pipelined(1'b1, 16'h0004, 32'h0000_0000, 1'b0, 16'h0020, 32'd0, read_value);
    check(read_value == 32'h0000_2222, "back-to-back table writes keep the last value");
    pipelined(1'b1, 16'h000C, 32'h0000_0321, 1'b1, 16'h0020, 32'h0C68_0080, read_value);
    check_core_copy("after pipelined writes");

    // word accesses only
    expect_error(1'b0, 16'h0000, 3'b000);
    expect_error(1'b1, 16'h000C, 3'b001);
    expect_error(1'b0, 16'h0104, 3'b000);
    read_word(16'h000C, 32'h0000_0321);

    // core-side window
    accesses = core_accesses;
    read_word(16'h0104, {16'hC0DE, 10'd0, 6'd1});
    write_word(16'h0120, 32'h0000_0725);
    read_word(16'h0120, 32'h0000_0725);
    response_delay = 20;
    write_word(16'h0124, 32'h89AB_CDEF);
    read_word(16'h0124, 32'h89AB_CDEF);
    response_delay = 3;
    check(core_accesses == accesses + 5, "each core-side access served exactly once");

    // core in reset: ERROR at once, then ERROR during a slow access
    rst_n = 1'b0;
    repeat (4) @(posedge hclk);
    expect_error(1'b0, 16'h0104, 3'b010);
    read_word(16'h000C, 32'h0000_0321);
    rst_n = 1'b1;
    wait (core_ready_h);
    check_core_copy("after a core reset");
    read_word(16'h0120, 32'h0000_0725);

    response_delay = 60;
    fork
      expect_error(1'b0, 16'h0104, 3'b010);
      begin
        repeat (10) @(posedge hclk);
        rst_n = 1'b0;
        repeat (3) @(posedge hclk);
        rst_n = 1'b1;
      end
    join
    response_delay = 3;
    wait (core_ready_h);
    repeat (2) @(posedge hclk);
    read_word(16'h0120, 32'h0000_0725);

    // short AHB resets across core accesses never return another access's data
    for (int trial = 0; trial < 96; trial++) begin
      response_delay = trial < 16 ? (trial * 7) % 41 : trial % 3;
      fork
        transfer(1'b0, 16'h0124, 3'b010, 32'd0, read_value, error_seen);
        begin
          #(trial < 16 ? 10.0 + 9.7 * trial : 40.0 + 1.3 * (trial - 16));
          hresetn = 1'b0;
          #1.0;
          hresetn = 1'b1;
        end
      join
      wait (ahb_rst_n);
      read_word(16'h0120, 32'h0000_0725);
    end
    response_delay = 3;

    // plan change with drain
    write_word(16'h0004, 32'd1);
    transfer(1'b0, 16'h0008, 3'b010, 32'd0, read_value, error_seen);
    check(read_value[1], "STATUS busy during the plan change");
    wait_plan(1'b1);
    check(drain_release - select_change >= 8.0 * PERIOD_H - 0.1, "drain released before the switch wait");
    check(clk_period > PERIOD_B - 0.01 && clk_period < PERIOD_B + 0.01, "core clock is clk_b in plan B");
    read_word(16'h0004, 32'd1);

    // a second request during the drain is followed
    write_word(16'h0004, 32'd0);
    write_word(16'h0004, 32'd1);
    write_word(16'h0004, 32'd0);
    wait_plan(1'b0);
    check(clk_period > PERIOD_A - 0.01 && clk_period < PERIOD_A + 0.01, "core clock is clk_a in plan A");
    write_word(16'h0004, 32'd1);
    wait_plan(1'b1);

    // hresetn during a drain holds the switch until the core has drained
    write_word(16'h0004, 32'd0);
    repeat (2) @(posedge hclk);
    hresetn = 1'b0;
    #1.0;
    hresetn = 1'b1;
    wait_plan(1'b0);
    write_word(16'h0004, 32'd1);
    wait_plan(1'b1);

    // a write during the switch wait keeps the core drained into the next switch
    write_word(16'h0004, 32'd0);
    wait (!plan_active);
    releases = drain_releases;
    repeat (2) @(posedge hclk);
    write_word(16'h0004, 32'd1);
    wait_plan(1'b1);
    check(drain_releases == releases + 1, "drain request dropped between two switches");
    check(clk_period > PERIOD_B - 0.01 && clk_period < PERIOD_B + 0.01, "core clock is clk_b after two switches");

    // hresetn alone keeps the plan and the table, and answers in its first cycle
    write_word(16'h0024, 32'h0AAA_5555);
    accesses = core_accesses;
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    hresetn = 1'b1;
    wait (ahb_rst_n);
    read_word(16'h0124, 32'h89AB_CDEF);
    read_word(16'h0004, 32'd1);
    read_word(16'h0008, 32'h0000_000D);
    read_word(16'h0024, 32'h0AAA_5555);
    read_word(16'h0030, 32'h0123_4567);
    check(plan_active, "plan B kept through hresetn");
    check(core_accesses == accesses + 1, "one core access after hresetn");
    check_core_copy("after hresetn");

    // a transfer in the first clock after hresetn rises waits and then completes
    first_cycle_read(16'h0000, 32'h4B44_0100);
    for (int after = 0; after < 5; after++)
      first_cycle_read(16'h0120, 32'h0000_0725, after);

    // plan change while the core is in reset goes ahead without a drain
    rst_n = 1'b0;
    write_word(16'h0004, 32'd0);
    wait_plan(1'b0);
    rst_n = 1'b1;
    wait (core_ready_h);
    read_word(16'h0120, 32'h0000_0725);

    // both resets return the configuration to its defaults
    write_word(16'h0004, 32'd1);
    wait_plan(1'b1);
    rst_n = 1'b0;
    hresetn = 1'b0;
    #40;
    rst_n = 1'b1;
    hresetn = 1'b1;
    wait (core_ready_h);
    read_word(16'h0004, 32'd0);
    read_word(16'h0030, MOD_DEFAULT_4);
    check(!plan_active, "plan A after both resets");
    check_core_copy("after both resets");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
