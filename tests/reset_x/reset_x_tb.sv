`timescale 1ns / 1ps

module reset_x_tb;

  localparam real PERIOD_A    = 7.2727;
  localparam real PERIOD_B    = 9.0909;
  localparam real PERIOD_H    = 13.3333;
  localparam real PERIOD_SCAN = 40.0;
  localparam real WATCH_NS    = 10000.0;   // checked after the last release

  // PORTS
  logic        clk_a = 1'b0;
  logic        clk_b = 1'b0;
  logic        hclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        smp_valid = 1'b0;
  logic [41:0] smp_data = '0;
  logic        dec_valid;
  logic [25:0] dec_data;
  logic        dec_ready = 1'b1;
  logic        map_valid = 1'b0;
  logic [31:0] map_data = '0;
  logic        map_ready;
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'd0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  kholm_demod dut (
    .clk_a     (clk_a),
    .clk_b     (clk_b),
    .hclk      (hclk),
    .scan_clk  (scan_clk),
    .rst_n     (rst_n),
    .hresetn   (hresetn),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .dec_valid (dec_valid),
    .dec_data  (dec_data),
    .dec_ready (dec_ready),
    .map_valid (map_valid),
    .map_data  (map_data),
    .map_ready (map_ready),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  assign hready = hreadyout;   // the only slave on the bus

  // CLOCKS
  always #(PERIOD_A / 2.0) clk_a = ~clk_a;
  always #(PERIOD_B / 2.0) clk_b = ~clk_b;
  always #(PERIOD_H / 2.0) hclk = ~hclk;
  always #(PERIOD_SCAN / 2.0) scan_clk = ~scan_clk;

  // SAMPLES
  // Beats every fourth clock with a frame strobe every 64 beats, so map_ready opens. Every sample is
  // +128 on both axes, which is header code 0 and a QPSK payload at the nominal level.
  localparam logic [9:0] LEVEL = 10'd128;

  int clocks = 0;

  always @(negedge clk_a) begin
    smp_valid <= clocks % 4 == 0;
    smp_data  <= {clocks % 256 == 128, 1'b0, LEVEL, LEVEL, LEVEL, LEVEL};
    clocks    <= clocks + 1;
  end

  // BURST MAP
  // One entry in each of two frames, once the terminal's memories hold their default words, so that the
  // two bursts go to different banks. An entry is sent 16 clocks after a strobe beat in a clock where
  // map_ready is already high, so it is taken at the next edge and belongs to that strobe's frame. Its
  // header starts at symbol 16. With +no_map nothing is sent, and the check must then fail for want of
  // a bank write.
  localparam logic [5:0]  TERMINAL = 6'd5;
  localparam logic [31:0] MAP_ENTRY = {TERMINAL, 16'd16, 10'd24};

  logic memories_ready = 1'b0;
  int   map_sent = 0;

  always @(negedge clk_a) begin
    map_valid <= 1'b0;
    if (!$test$plusargs("no_map") && memories_ready && map_sent < 2 && map_ready === 1'b1 &&
        clocks % 256 == 144) begin
      map_valid <= 1'b1;
      map_data  <= MAP_ENTRY;
      map_sent  <= map_sent + 1;
    end
  end

  // CHECKS
  logic    watching = 1'b0;
  realtime released;
  int      core_cycles = 0;
  int      ahb_cycles = 0;
  int      unknown_dec_valid = 0;
  int      unknown_dec_data = 0;
  int      unknown_map_ready = 0;
  int      unknown_hreadyout = 0;
  int      unknown_hresp = 0;
  int      unknown_hrdata = 0;
  int      unknown_scan_out = 0;
  int      unknown_drain_req = 0;
  int      unknown_write_enable[2] = '{0, 0};
  int      words = 0;
  int      map_open = 0;
  int      bank_writes[2] = '{0, 0};

  task automatic note(input string name, inout int count);
    if (count == 0)
      $display("first unknown %s at %0.1f ns after release", name, $realtime - released);
    count++;
  endtask

  always @(negedge clk_a) begin
    if (watching) begin
      core_cycles++;
      if ($isunknown(dec_valid))
        note("dec_valid", unknown_dec_valid);
      if (dec_valid === 1'b1 && $isunknown(dec_data))
        note("dec_data", unknown_dec_data);
      if ($isunknown(map_ready))
        note("map_ready", unknown_map_ready);
      if ($isunknown(scan_out))
        note("scan_out", unknown_scan_out);
      if ($isunknown(dut.u_burst_control.u_symbol_buffer.write_enable[0]))
        note("write_enable[0]", unknown_write_enable[0]);
      if ($isunknown(dut.u_burst_control.u_symbol_buffer.write_enable[1]))
        note("write_enable[1]", unknown_write_enable[1]);
      if (dut.u_burst_control.u_symbol_buffer.write_enable[0] === 1'b1)
        bank_writes[0]++;
      if (dut.u_burst_control.u_symbol_buffer.write_enable[1] === 1'b1)
        bank_writes[1]++;
      if (dec_valid === 1'b1)
        words++;
      if (map_ready === 1'b1)
        map_open++;
    end
  end

  // hrdata reads 0 outside a read, so it must be known in every cycle.
  always @(negedge hclk) begin
    if (watching) begin
      ahb_cycles++;
      if ($isunknown(hreadyout))
        note("hreadyout", unknown_hreadyout);
      if ($isunknown(hresp))
        note("hresp", unknown_hresp);
      if ($isunknown(hrdata))
        note("hrdata", unknown_hrdata);
      if ($isunknown(scan_out))
        note("scan_out", unknown_scan_out);
      if ($isunknown(dut.u_ahb_slave.u_plan_sequencer.drain_req))
        note("drain_req", unknown_drain_req);
    end
  end

  // AHB WRITES
  int ahb_writes = 0;
  int ahb_errors = 0;

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    int cycles = 0;

    @(negedge hclk);
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize  = 3'd2;
    while (hreadyout !== 1'b1 && cycles < 100) begin
      @(negedge hclk);
      cycles++;
    end

    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    while (hreadyout !== 1'b1 && cycles < 100) begin
      @(negedge hclk);
      cycles++;
    end
    ahb_writes++;
    if (hresp !== 1'b0 || cycles >= 100)
      ahb_errors++;
  endtask

  task automatic memory_write(input logic [2:0] memory);
    ahb_write(16'h0120, {21'd0, memory, 2'd0, TERMINAL});
    ahb_write(16'h012C, 32'd2);
  endtask

  // DEFAULT WORDS
  // Software writes these before a terminal's first burst, since the memories power up undefined. The
  // core window is open well within 16 hclk cycles of the release. The staging word is kept between
  // commands, so only its changes are written.
  initial begin
    wait (watching);
    repeat (16) @(posedge hclk);
    ahb_write(16'h0124, 32'd0);
    ahb_write(16'h0128, 32'd0);
    for (int memory = 0; memory < 6; memory++)
      if (memory != 3)
        memory_write(3'(memory));
    ahb_write(16'h0124, 32'h0000_4000);
    memory_write(3'd3);
    ahb_write(16'h0124, 32'h1000_0000);
    memory_write(3'd6);
    memories_ready = 1'b1;
  end

  // RUN
  initial begin
    int unknown;

    repeat (20) @(posedge hclk);
    #(PERIOD_A / 3.0) rst_n = 1'b1;
    repeat (3) @(posedge hclk);
    hresetn <= 1'b1;
    @(posedge hclk);
    released = $realtime;
    watching = 1'b1;
    #(WATCH_NS);
    watching = 1'b0;

    unknown = unknown_dec_valid + unknown_dec_data + unknown_map_ready + unknown_hreadyout + unknown_hresp +
              unknown_hrdata + unknown_scan_out + unknown_drain_req + unknown_write_enable[0] +
              unknown_write_enable[1];
    $display("watched %0.0f ns after release: %0d clk_a cycles, %0d hclk cycles", WATCH_NS, core_cycles, ahb_cycles);
    $display("unknown samples: dec_valid %0d, dec_data %0d, map_ready %0d, hreadyout %0d, hresp %0d, hrdata %0d, scan_out %0d",
             unknown_dec_valid, unknown_dec_data, unknown_map_ready, unknown_hreadyout, unknown_hresp, unknown_hrdata,
             unknown_scan_out);
    $display("unknown samples inside: drain_req %0d, write_enable[0] %0d, write_enable[1] %0d",
             unknown_drain_req, unknown_write_enable[0], unknown_write_enable[1]);
    $display("AHB writes %0d, ERROR responses %0d", ahb_writes, ahb_errors);
    $display("map entries sent %0d, decision words %0d, map_ready high %0d cycles", map_sent, words, map_open);
    $display("clocks with a bank write: bank 0 %0d, bank 1 %0d", bank_writes[0], bank_writes[1]);
    $display("FIGURE core_cycles %0d", core_cycles);
    $display("FIGURE ahb_cycles %0d", ahb_cycles);
    $display("FIGURE unknown_samples %0d", unknown);
    $display("FIGURE bank_writes_0 %0d", bank_writes[0]);
    $display("FIGURE bank_writes_1 %0d", bank_writes[1]);

    // A bank that was never written had its write enable seen only with no burst open, so the run fails.
    $display("RESET X %s", unknown == 0 && bank_writes[0] > 0 && bank_writes[1] > 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
