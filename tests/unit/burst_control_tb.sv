`timescale 1ns/1ps
// Unit bench of burst control, its memories and FIFOs, with stand-ins for the front end and datapath.
module burst_control_tb;

  localparam real PERIOD      = 7.2727;
  localparam int  TAPS        = 12;
  localparam int  FE_LATENCY  = 24;
  localparam int  DP_LATENCY  = 16;
  localparam int  DP_TAIL     = 8;
  localparam int  HDR_LATENCY = 40;
  localparam int  HOLD        = 32;          // FEC hold allowance per burst, clocks
  localparam int  NOISE       = 255;

  localparam int GOOD   = 0;
  localparam int CLOSE7 = 1;
  localparam int ANY    = 2;
  localparam int RESET6 = 3;

  // CLOCK AND RESET
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  int unsigned cycle = 0;
  int          errors = 0;

  always #(PERIOD / 2.0) clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE
  logic               map_valid = 1'b0;
  logic [31:0]        map_data = '0;
  logic               map_ready;
  logic               dec_valid;
  logic [25:0]        dec_data;
  logic               dec_ready = 1'b1;
  logic               fe_open;
  logic               fe_strobe_wait;
  logic               beat_valid;
  logic               beat_frame;
  logic [39:0]        beat_data;
  logic               beat_window;
  logic               beat_first;
  logic               beat_last;
  logic [31:0]        fe_load_state;
  logic               smp_drop;
  logic               sym_valid;
  logic [47:0]        sym_data;
  logic               sym_window;
  logic               sym_first;
  logic               sym_last;
  logic [31:0]        fe_state;
  logic               rd_start;
  logic               rd_valid;
  logic [47:0]        rd_data;
  logic               rd_clear;
  logic [1:0]         rd_kind;
  logic [2:0]         rd_mod;
  logic               rd_first;
  logic               rd_last;
  logic               tap_load;
  logic [TAPS*32-1:0] tap_load_data;
  logic [TAPS*32-1:0] tap_state;
  logic               carrier_load;
  logic [31:0]        carrier_load_state;
  logic [31:0]        carrier_state;
  logic               quad_valid;
  logic [1:0]         quad_rot;
  logic               out_valid;
  logic [21:0]        out_word;
  logic               out_last;
  logic               datapath_busy;
  logic               hdr_start;
  logic               hdr_valid;
  logic [7:0]         hdr_soft_i;
  logic [7:0]         hdr_soft_q;
  logic               hdr_done;
  logic               hdr_ok;
  logic [2:0]         hdr_mod;
  logic [1:0]         hdr_rot;
  logic               drain_request = 1'b0;
  logic [1:0]         drain_sync;
  logic               drain_ack;
  logic               ports_open;
  logic               creg_req = 1'b0;
  logic               creg_write = 1'b0;
  logic [7:0]         creg_addr = '0;
  logic [31:0]        creg_wdata = '0;
  logic               creg_ack;
  logic [31:0]        creg_rdata;
  logic               smp_valid = 1'b0;
  logic [41:0]        smp_data = '0;

  // The drain request passes two flops that share the core reset, as at the top level.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_sync <= '0;
    end else begin
      drain_sync <= {drain_sync[0], drain_request};
    end
  end

  burst_control #(.TAPS(TAPS)) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_en            (1'b0),
    .map_valid          (map_valid),
    .map_data           (map_data),
    .map_ready          (map_ready),
    .dec_valid          (dec_valid),
    .dec_data           (dec_data),
    .dec_ready          (dec_ready),
    .fe_open            (fe_open),
    .fe_strobe_wait     (fe_strobe_wait),
    .beat_valid         (beat_valid),
    .beat_frame         (beat_frame),
    .beat_window        (beat_window),
    .beat_first         (beat_first),
    .beat_last          (beat_last),
    .fe_load_state      (fe_load_state),
    .smp_drop           (smp_drop),
    .sym_valid          (sym_valid),
    .sym_data           (sym_data),
    .sym_window         (sym_window),
    .sym_first          (sym_first),
    .sym_last           (sym_last),
    .fe_state           (fe_state),
    .rd_start           (rd_start),
    .rd_valid           (rd_valid),
    .rd_data            (rd_data),
    .rd_clear           (rd_clear),
    .rd_kind            (rd_kind),
    .rd_mod             (rd_mod),
    .rd_first           (rd_first),
    .rd_last            (rd_last),
    .tap_load           (tap_load),
    .tap_load_data      (tap_load_data),
    .tap_state          (tap_state),
    .carrier_load       (carrier_load),
    .carrier_load_state (carrier_load_state),
    .carrier_state      (carrier_state),
    .quad_valid         (quad_valid),
    .quad_rot           (quad_rot),
    .out_valid          (out_valid),
    .out_word           (out_word),
    .out_last           (out_last),
    .datapath_busy      (datapath_busy),
    .hdr_start          (hdr_start),
    .hdr_done           (hdr_done),
    .hdr_ok             (hdr_ok),
    .hdr_mod            (hdr_mod),
    .hdr_rot            (hdr_rot),
    .drain_req          (drain_sync[1]),
    .drain_ack          (drain_ack),
    .ports_open         (ports_open),
    .creg_req           (creg_req),
    .creg_write         (creg_write),
    .creg_addr          (creg_addr),
    .creg_wdata         (creg_wdata),
    .creg_ack           (creg_ack),
    .creg_rdata         (creg_rdata)
  );

  // STAND-INS
  front_end_model #(.LATENCY(FE_LATENCY)) u_front_end (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .fe_open       (fe_open),
    .fe_strobe_wait (fe_strobe_wait),
    .beat_window   (beat_window),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .fe_load_state (fe_load_state),
    .beat_valid    (beat_valid),
    .beat_frame    (beat_frame),
    .beat_data     (beat_data),
    .smp_drop      (smp_drop),
    .sym_valid     (sym_valid),
    .sym_data      (sym_data),
    .sym_window    (sym_window),
    .sym_first     (sym_first),
    .sym_last      (sym_last),
    .fe_state      (fe_state)
  );

  datapath_model #(.TAPS(TAPS), .LATENCY(DP_LATENCY), .TAIL(DP_TAIL)) u_datapath (
    .clk                (clk),
    .rst_n              (rst_n),
    .rd_start           (rd_start),
    .rd_valid           (rd_valid),
    .rd_data            (rd_data),
    .rd_clear           (rd_clear),
    .rd_kind            (rd_kind),
    .rd_last            (rd_last),
    .tap_load           (tap_load),
    .tap_load_data      (tap_load_data),
    .tap_state          (tap_state),
    .carrier_load       (carrier_load),
    .carrier_load_state (carrier_load_state),
    .carrier_state      (carrier_state),
    .hdr_valid          (hdr_valid),
    .hdr_soft_i         (hdr_soft_i),
    .hdr_soft_q         (hdr_soft_q),
    .out_valid          (out_valid),
    .out_word           (out_word),
    .out_last           (out_last),
    .busy               (datapath_busy)
  );

  header_decoder_model #(.LATENCY(HDR_LATENCY)) u_header_decoder (
    .clk        (clk),
    .rst_n      (rst_n),
    .hdr_start  (hdr_start),
    .hdr_valid  (hdr_valid),
    .hdr_soft_i (hdr_soft_i),
    .hdr_done   (hdr_done),
    .hdr_ok     (hdr_ok),
    .hdr_mod    (hdr_mod),
    .hdr_rot    (hdr_rot)
  );

  task automatic fail(input string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // SAMPLE SOURCE
  // Every fourth clock a beat; its word names the burst, the symbol and the header result.
  logic [39:0] plan_word [16384];
  bit          strobe_request = 1'b0;
  bit          carry_request = 1'b0;
  bit          extra_request = 1'b0;
  bit          source_on = 1'b0;
  bit          accepted = 1'b0;
  int          source_index = 0;
  int          source_phase = 0;

  function automatic logic [39:0] symbol_word(input int id, input int offset, input logic [7:0] flags);
    return {13'h0, 8'(id), 11'(offset), flags};
  endfunction

  // A strobe with carry moves the rest of the old frame's plan to the new frame's indices.
  always @(negedge clk) begin
    smp_valid <= 1'b0;
    if (source_on) begin
      source_phase = (source_phase + 1) % 4;
      if (source_phase == 0) begin
        if (strobe_request) begin
          for (int index = 0; index < 16384; index++) begin
            if (carry_request && source_index + index < 16384) begin
              plan_word[index] = plan_word[source_index + index];
            end else begin
              plan_word[index] = symbol_word(NOISE, 0, 8'h00);
            end
          end
          source_index   = 0;
          strobe_request = 1'b0;
          carry_request  = 1'b0;
        end
        smp_valid    <= 1'b1;
        smp_data     <= {source_index == 0, 1'b0, plan_word[source_index % 16384]};
        source_index = source_index + 1;
      end else if (source_phase == 2 && extra_request) begin
        smp_valid     <= 1'b1;
        smp_data      <= {2'b00, symbol_word(NOISE, 0, 8'h00)};
        extra_request = 1'b0;
      end
    end
  end

  // Beat index i of the frame is taken 4 * i clocks after the strobe beat.
  int strobe_cycle = 0;

  always @(posedge clk) begin
    if (rst_n && beat_valid && beat_frame) begin
      strobe_cycle = cycle;
    end
  end

  task automatic new_frame(input bit carry = 1'b0);
    while (!fe_open) @(negedge clk);
    carry_request  = carry;
    strobe_request = 1'b1;
    while (strobe_request) @(negedge clk);
  endtask

  // BURSTS AND EXPECTED WORDS
  int  next_id = 0;
  int  burst_terminal [256];
  int  burst_length [256];
  int  burst_mod [256];
  int  burst_kind [256];
  bit  burst_touched [256];
  bit  burst_started [256];
  int  burst_progress [256];
  int  expected_id [$];
  int  expected_kind [$];
  int  closed_count = 0;
  int  good_count = 0;

  task automatic plan_burst(input int terminal, input int start, input int length, input int mod,
                            input bit header_ok, input int kind, output int id);
    id = next_id;
    next_id = (next_id + 1) % NOISE;
    burst_terminal[id] = terminal;
    burst_length[id]   = length;
    burst_mod[id]      = mod;
    burst_kind[id]     = kind;
    burst_touched[id]  = 1'b0;
    burst_started[id]  = 1'b0;
    burst_progress[id] = 0;
    for (int offset = 0; offset <= 18 + length; offset++) begin
      plan_word[start + offset] = symbol_word(id, offset, offset == 0 ? {header_ok, 3'(mod), 2'(id), 2'b00} : 8'h00);
    end
  endtask

  // An entry that is expected late gets no symbols of its own.
  task automatic late_entry(input int terminal, input int start, input int length);
    int id;
    id = next_id;
    next_id = (next_id + 1) % NOISE;
    burst_terminal[id] = terminal;
    burst_length[id]   = length;
    burst_mod[id]      = 0;
    burst_kind[id]     = CLOSE7;
    burst_touched[id]  = 1'b0;
    burst_started[id]  = 1'b0;
    push_entry(id, start);
  endtask

  task automatic push_entry(input int id, input int start);
    @(negedge clk);
    map_valid = 1'b1;
    map_data  = {6'(burst_terminal[id]), 16'(start), 10'(burst_length[id])};
    do @(negedge clk); while (!accepted);
    map_valid = 1'b0;
    expected_id.push_back(id);
    expected_kind.push_back(burst_kind[id]);
  endtask

  // Acceptance is judged on the rising edge, where the FIFO takes the entry.
  always @(posedge clk) begin
    accepted <= map_valid && map_ready;
  end

  // The entry is taken exactly lead clocks before the beat with index start.
  task automatic timed_burst(input int terminal, input int start, input int length, input int lead,
                             output int id);
    int target;
    plan_burst(terminal, start, length, 1, 1'b1, GOOD, id);
    target = strobe_cycle + 4 * start - lead;
    if (cycle >= target) begin
      fail("timed entry set up too late");
    end
    while (cycle != target) @(negedge clk);
    map_valid = 1'b1;
    map_data  = {6'(terminal), 16'(start), 10'(length)};
    @(negedge clk);
    map_valid = 1'b0;
    if (!accepted) begin
      fail("timed entry not taken");
    end
    expected_id.push_back(id);
    expected_kind.push_back(GOOD);
  endtask

  task automatic burst(input int terminal, input int start, input int length, input int mod,
                       input bit header_ok, input int kind, output int id);
    plan_burst(terminal, start, length, mod, header_ok, kind, id);
    push_entry(id, start);
  endtask

  // DECISION CHECKER
  always @(posedge clk) begin
    if (rst_n && dec_valid && dec_ready) begin
      check_word(dec_data);
    end
  end

  task automatic check_word(input logic [25:0] word);
    int  id;
    int  kind;
    bit  closing;
    int  code;
    id      = int'(word[21:14]);
    code    = int'(word[24:22]);
    closing = word[25] && word[21:0] == 22'h0;
    if (expected_id.size() == 0) begin
      fail($sformatf("unexpected word %h", word));
      return;
    end
    kind = expected_kind[0];
    if (kind == RESET6 || kind == CLOSE7) begin
      if (!(closing && code == (kind == RESET6 ? 6 : 7))) begin
        fail($sformatf("expected closing word %0d, got %h", kind == RESET6 ? 6 : 7, word));
      end
      retire();
      return;
    end
    if (closing) begin
      if (code != 7 || (kind == GOOD && burst_length[expected_id[0]] != 0)) begin
        fail($sformatf("burst %0d closed with %h", expected_id[0], word));
      end
      if (kind == GOOD) begin
        good_count++;
      end
      retire();
      return;
    end
    if (id != expected_id[0] || int'(word[13:3]) != 16 + burst_progress[id] || code != burst_mod[id]) begin
      fail($sformatf("burst %0d word %0d: got %h", expected_id[0], burst_progress[expected_id[0]], word));
      retire();
      return;
    end
    burst_progress[id]++;
    if (word[25] != (burst_progress[id] == burst_length[id])) begin
      fail($sformatf("burst %0d last flag wrong at word %0d", id, burst_progress[id]));
    end
    if (word[25]) begin
      good_count++;
      retire();
    end
  endtask

  task automatic retire();
    void'(expected_id.pop_front());
    void'(expected_kind.pop_front());
    closed_count++;
  endtask

  task automatic wait_closed(input int limit);
    int start = cycle;
    while (expected_id.size() != 0 && cycle - start < limit) @(negedge clk);
    if (expected_id.size() != 0) begin
      fail($sformatf("%0d bursts still open", expected_id.size()));
    end
    repeat (60) @(negedge clk);
  endtask

  // MEMORY MODEL
  // The memories are undefined after power-up, so the bench writes the default words first.
  localparam logic [63:0] DEFAULT_STATE = 64'h0000_0000_1000_0000;
  localparam logic [63:0] DEFAULT_T3    = 64'h0000_0000_0000_4000;

  logic [5:0][63:0] tap_model [64];
  logic [63:0]      state_model [64];
  logic [31:0]      fe_expected [64];
  bit               uncertain [64];

  function automatic logic [TAPS*32-1:0] taps_of(input int terminal);
    logic [TAPS*32-1:0] value;
    logic [63:0]        word;
    for (int tap = 0; tap < TAPS; tap++) begin
      word = tap_model[terminal][tap / 2];
      value[32 * tap +: 32] = word[32 * (tap % 2) +: 32];
    end
    return value;
  endfunction

  // LOAD CHECKS
  logic [TAPS*32-1:0] loaded_taps [256];
  logic [31:0]        loaded_carrier [256];
  logic [31:0]        loaded_fe [256];
  logic [TAPS*32-1:0] load_taps;
  logic [31:0]        load_carrier;
  bit                 load_seen = 1'b0;
  int                 load_checks = 0;
  int                 fe_checks = 0;

  always @(posedge clk) begin
    if (rst_n && tap_load) begin
      if (datapath_busy) begin
        fail("tap load while the datapath is busy");
      end
      load_taps    = tap_load_data;
      load_carrier = carrier_load_state;
      load_seen    = 1'b1;
    end
    if (rst_n && rd_start && rd_valid && rd_clear) begin
      int id;
      int terminal;
      id = int'(rd_data[26:19]);
      terminal = burst_terminal[id];
      if (!load_seen) begin
        fail("first slot without a load");
      end
      load_seen = 1'b0;
      loaded_taps[id]    = load_taps;
      loaded_carrier[id] = load_carrier;
      if (!uncertain[terminal]) begin
        load_checks++;
        if (load_taps != taps_of(terminal)) begin
          fail($sformatf("burst %0d terminal %0d loaded wrong taps", id, terminal));
        end
        if (load_carrier != state_model[terminal][63:32]) begin
          fail($sformatf("burst %0d terminal %0d loaded carrier %h, expected %h", id, terminal,
                         load_carrier, state_model[terminal][63:32]));
        end
      end
    end
    if (rst_n && beat_valid && beat_first) begin
      int id;
      int terminal;
      id = int'(beat_data[26:19]);
      terminal = burst_terminal[id];
      loaded_fe[id] = fe_load_state;
      if (!uncertain[terminal]) begin
        fe_checks++;
        if (fe_load_state != fe_expected[terminal]) begin
          fail($sformatf("burst %0d terminal %0d front-end state %h, expected %h", id, terminal,
                         fe_load_state, fe_expected[terminal]));
        end
      end
    end
  end

  // MODEL UPDATES FROM GOOD BURSTS
  always @(posedge clk) begin
    if (rst_n && beat_valid && beat_last) begin
      int id;
      int terminal;
      id = int'(beat_data[26:19]);
      terminal = burst_terminal[id];
      if (burst_kind[id] == GOOD && !burst_touched[id] && !uncertain[terminal]) begin
        fe_expected[terminal]       = loaded_fe[id] + 32'(19 + burst_length[id]);
        state_model[terminal][31:0] = fe_expected[terminal];
      end
    end
    if (rst_n && out_valid && out_last) begin
      int id;
      int terminal;
      id = int'(out_word[21:14]);
      terminal = burst_terminal[id];
      if (burst_kind[id] == GOOD && !burst_touched[id] && !uncertain[terminal]) begin
        logic [TAPS*32-1:0] trained;
        trained = loaded_taps[id];
        trained[15:0] = trained[15:0] + 16'(burst_length[id]);
        for (int memory = 0; memory < TAPS / 2; memory++) begin
          tap_model[terminal][memory] = trained[64 * memory +: 64];
        end
        state_model[terminal][63:32] = loaded_carrier[id] + 32'(burst_length[id]);
      end
    end
  end

  // SLOT MONITOR
  // Header stall: bubbles between the slot of header 15 and the slot of payload 0.
  int  slot_offset = 0;
  int  slot_id = 0;
  int  header_slots = 0;
  bit  stalling = 1'b0;
  int  stall = 0;
  int  stall_min = 1000;
  int  stall_max = 0;
  bit  quad_seen = 1'b0;
  int  first_beat_cycle [256];
  int  first_slot_cycle = 0;
  int  last_slot_cycle = 0;
  int  previous_id = -1;
  int  guard_needed = 0;
  int  backlogged_bursts = 0;

  always @(posedge clk) begin
    if (rst_n && beat_valid && beat_first) begin
      first_beat_cycle[int'(beat_data[26:19])] = cycle;
      burst_started[int'(beat_data[26:19])]    = 1'b1;
    end
    if (rst_n && quad_valid) begin
      quad_seen = 1'b1;
      if (quad_rot != 2'(slot_id)) begin
        fail("quadrant rotation differs from the header's");
      end
    end
    if (rst_n && rd_start && rd_valid) begin
      if (rd_clear) begin
        int id;
        id = int'(rd_data[26:19]);
        // Backlog: the burst's first symbol was in the bank before the previous burst's last slot.
        if (previous_id >= 0 && first_beat_cycle[id] + FE_LATENCY + 8 < last_slot_cycle) begin
          int periods;
          periods = (cycle - first_slot_cycle) / 4;
          backlogged_bursts++;
          if (periods - 16 - burst_length[previous_id] > guard_needed) begin
            guard_needed = periods - 16 - burst_length[previous_id];
          end
        end
        previous_id      = id;
        first_slot_cycle = cycle;
        slot_id          = id;
        slot_offset      = 0;
        header_slots     = 0;
        quad_seen        = 1'b0;
        stalling         = 1'b0;
      end
      if (int'(rd_data[26:19]) != slot_id || int'(rd_data[18:8]) != slot_offset) begin
        fail($sformatf("slot reads burst %0d symbol %0d, expected %0d symbol %0d",
                       rd_data[26:19], rd_data[18:8], slot_id, slot_offset));
      end
      if (rd_kind != (slot_offset < 3 ? 2'd0 : slot_offset < 19 ? 2'd1 : 2'd2)) begin
        fail($sformatf("slot %0d has kind %0d", slot_offset, rd_kind));
      end
      if (rd_first != (slot_offset == 19) || rd_last != (slot_offset == 18 + burst_length[slot_id] && slot_offset >= 19)) begin
        fail($sformatf("slot %0d first or last tag wrong", slot_offset));
      end
      if (rd_kind == 2'd2 && rd_mod != 3'(burst_mod[slot_id])) begin
        fail("payload slot with the wrong modulation");
      end
      if (rd_first) begin
        if (!quad_seen) begin
          fail("payload before the quadrant correction");
        end
        if (stall < stall_min) stall_min = stall;
        if (stall > stall_max) stall_max = stall;
        stalling = 1'b0;
      end
      if (rd_kind == 2'd1) begin
        header_slots++;
        if (header_slots == 16) begin
          stalling = 1'b1;
          stall    = 0;
        end
      end
      slot_offset++;
      last_slot_cycle = cycle;
    end else if (rst_n && rd_start && stalling) begin
      stall++;
    end
  end

  // FEC HOLD
  // One hold of the stated allowance per burst, at a random point of its output.
  bit hold_on = 1'b0;

  initial begin
    forever begin
      @(posedge clk);
      if (hold_on && dec_valid && dec_ready && dec_data[25]) begin
        repeat ($urandom_range(0, 120)) @(negedge clk);
        if (hold_on) begin
          dec_ready = 1'b0;
          repeat (HOLD) @(negedge clk);
          dec_ready = 1'b1;
        end
      end
    end
  end

  // REGISTER ACCESS
  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int start;
    @(negedge clk);
    creg_req   = 1'b1;
    creg_write = write;
    creg_addr  = address;
    creg_wdata = data;
    @(negedge clk);
    creg_req = 1'b0;
    start = cycle;
    while (!creg_ack && cycle - start < 200) @(negedge clk);
    if (!creg_ack) begin
      fail($sformatf("no acknowledge for register %h", address));
    end
    read_data = creg_rdata;
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'h0, data);
  endtask

  task automatic memory_write(input int memory, input int terminal, input logic [63:0] data);
    register_write(8'h20, {21'h0, 3'(memory), 2'b00, 6'(terminal)});
    register_write(8'h24, data[31:0]);
    register_write(8'h28, data[63:32]);
    register_write(8'h2C, 32'h2);
    if (memory < 6) begin
      tap_model[terminal][memory] = data;
    end else begin
      state_model[terminal] = data;
      fe_expected[terminal] = data[31:0];
    end
    for (int index = 0; index < expected_id.size(); index++) begin
      if (burst_terminal[expected_id[index]] == terminal && expected_kind[index] != RESET6
          && burst_started[expected_id[index]]) begin
        burst_touched[expected_id[index]] = 1'b1;
      end
    end
  endtask

  task automatic memory_read(input int memory, input int terminal, output logic [63:0] data);
    register_write(8'h20, {21'h0, 3'(memory), 2'b00, 6'(terminal)});
    register_write(8'h2C, 32'h1);
    register_read(8'h24, data[31:0]);
    register_read(8'h28, data[63:32]);
  endtask

  task automatic memory_check(input int memory, input int terminal);
    logic [63:0] data;
    logic [63:0] expected;
    memory_read(memory, terminal, data);
    expected = memory < 6 ? tap_model[terminal][memory] : state_model[terminal];
    if (data !== expected) begin
      fail($sformatf("memory %0d terminal %0d reads %h, expected %h", memory, terminal, data, expected));
    end
  endtask

  task automatic counter_check(input logic [7:0] address, input int expected, input string name);
    logic [31:0] value;
    register_read(address, value);
    $display("  %s = %0d", name, value);
    if (expected >= 0 && value != 32'(expected)) begin
      fail($sformatf("%s is %0d, expected %0d", name, value, expected));
    end
  endtask

  // PORT CHECKS
  // Between a reset and the first frame strobe the map port must stay closed.
  bit map_must_close = 1'b0;

  always @(posedge clk) begin
    if (!rst_n && (map_ready || dec_valid || fe_open || creg_ack)) begin
      fail("a port is open during reset");
    end
    if (map_must_close && (map_ready || ports_open)) begin
      fail("map port open before the first frame strobe");
    end
    if (rst_n && beat_valid && beat_frame) begin
      map_must_close = 1'b0;
    end
  end

  // SCENARIOS
  task automatic sustained(input int count, input int guard);
    int start;
    int id;
    int length;
    new_frame();
    start = 40;
    for (int index = 0; index < count; index++) begin
      case ($urandom_range(0, 5))
        0: length = 0;
        1: length = $urandom_range(1, 8);
        default: length = $urandom_range(10, 200);
      endcase
      burst($urandom_range(1, 6), start, length, $urandom_range(0, 4), 1'b1, GOOD, id);
      start = start + 16 + length + guard;
    end
    wait_closed(20000);
  endtask

  task automatic reset_core();
    @(negedge clk);
    rst_n = 1'b0;
    map_valid = 1'b0;
    expected_id.delete();
    expected_kind.delete();
    expected_id.push_back(0);
    expected_kind.push_back(RESET6);
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    map_must_close = 1'b1;
  endtask

  initial begin
    int          id;
    int          first_id;
    int          long_id;
    int          next_terminal_id;
    logic [31:0] value;
    logic [63:0] word;

    expected_id.push_back(0);
    expected_kind.push_back(RESET6);
    source_on = 1'b1;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    map_must_close = 1'b1;

    // DEFAULT WORDS
    for (int terminal = 0; terminal < 64; terminal++) begin
      uncertain[terminal] = 1'b0;
      for (int memory = 0; memory < 6; memory++) begin
        memory_write(memory, terminal, memory == 3 ? DEFAULT_T3 : 64'h0);
      end
      memory_write(6, terminal, DEFAULT_STATE);
    end
    wait_closed(100);

    // MEMORY ACCESS
    $display("memory access");
    memory_write(3, 9, 64'h0123_4567_89AB_CDEF);
    memory_write(6, 9, 64'h0000_0011_1000_0022);
    memory_check(3, 9);
    memory_check(6, 9);
    register_write(8'h20, 32'h0000_0709);
    register_write(8'h2C, 32'h2);
    register_read(8'h20, value);
    if (value != 32'h0000_0709) begin
      fail("MEM_ADDR does not read back");
    end
    register_write(8'h20, 32'h0000_0309);
    register_write(8'h24, 32'hDEAD_BEEF);
    register_write(8'h2C, 32'h3);
    memory_check(3, 9);
    extra_request = 1'b1;
    repeat (20) @(negedge clk);
    counter_check(8'h04, 1, "CNT_SMP_DROP");
    for (int memory = 0; memory < 6; memory++) begin
      memory_write(memory, 12, {32'(memory), 32'h1234_0000 + 32'(memory)});
    end
    memory_write(6, 12, 64'h0007_0100_1100_0000);
    wait_closed(100);

    // SUSTAINED BURSTS AT THE MINIMUM GUARD
    $display("sustained bursts, guard 32, hold %0d clocks per burst", HOLD);
    good_count = 0;
    hold_on = 1'b1;
    sustained(40, 32);
    hold_on = 1'b0;
    $display("  header stall %0d to %0d slots, guard needed %0d over %0d backlogged bursts",
             stall_min, stall_max, guard_needed, backlogged_bursts);
    if (guard_needed > 32) begin
      fail("the bursts need more than the minimum guard");
    end
    counter_check(8'h10, 0, "CNT_OVERFLOW");
    counter_check(8'h14, good_count, "CNT_BURSTS");
    register_read(8'h00, value);
    $display("  peak bank occupancy %0d", value[15:8]);

    // GUARD PROBE
    // A short guard builds a backlog, so every burst shows what the read side spends on it.
    for (int hold = 0; hold < 2; hold++) begin
      guard_needed = 0;
      backlogged_bursts = 0;
      hold_on = hold == 1;
      sustained(8, 12);
      hold_on = 1'b0;
      $display("  guard needed %0d over %0d backlogged bursts, %0s FEC hold", guard_needed,
               backlogged_bursts, hold == 1 ? "with" : "without");
    end

    // FAILED HEADER, LATE AND OVERLAPPING ENTRIES
    $display("failed header, late entries");
    register_write(8'h18, 32'h0);
    good_count = 0;
    new_frame();
    burst(21, 40, 30, 2, 1'b1, GOOD, id);
    burst(23, 120, 10, 1, 1'b1, GOOD, id);
    burst(21, 200, 40, 3, 1'b0, CLOSE7, id);
    late_entry(24, 250, 10);
    burst(23, 320, 10, 1, 1'b1, GOOD, id);
    late_entry(25, 10, 10);
    burst(21, 420, 20, 4, 1'b1, GOOD, id);
    burst(26, 5000, 20, 4, 1'b1, CLOSE7, id);
    while (expected_id.size() > 1) @(negedge clk);
    new_frame();
    wait_closed(3000);
    counter_check(8'h08, 3, "CNT_MAP_LATE");
    counter_check(8'h0C, 1, "CNT_HDR_FAIL");
    counter_check(8'h14, 4, "CNT_BURSTS");
    memory_check(0, 21);
    memory_check(6, 21);

    // ENTRY TAKEN EIGHT CLOCKS BEFORE ITS START
    // The front-end half is restored from S in that time, so the burst starts on its start beat.
    $display("entry eight clocks before its start");
    new_frame();
    repeat (4) @(negedge clk);
    timed_burst(13, 30, 20, 8, id);
    wait_closed(2000);
    if (!burst_started[id] || first_beat_cycle[id] != strobe_cycle + 4 * 30) begin
      fail("entry taken eight clocks ahead did not start on its start beat");
    end

    // FRAME STROBE INSIDE A BURST
    // The burst keeps counting its own symbols, and an entry of the new frame inside it is late.
    $display("frame strobe inside a burst");
    register_write(8'h18, 32'h0);
    new_frame();
    burst(27, 40, 100, 2, 1'b1, GOOD, id);
    while (source_index < 100) @(negedge clk);
    new_frame(1'b1);
    late_entry(28, 20, 10);
    burst(28, 120, 10, 1, 1'b1, GOOD, id);
    wait_closed(3000);
    counter_check(8'h08, 1, "CNT_MAP_LATE");
    counter_check(8'h14, 2, "CNT_BURSTS");

    // HOST WRITES DURING A BURST AND PREFETCH INVALIDATION
    $display("host access during bursts");
    new_frame();
    burst(10, 40, 20, 1, 1'b1, GOOD, id);
    burst(10, 120, 300, 2, 1'b1, GOOD, long_id);
    burst(12, 470, 40, 3, 1'b1, GOOD, next_terminal_id);
    burst(10, 560, 20, 1, 1'b1, GOOD, id);
    while (!(rd_start && rd_valid && int'(rd_data[26:19]) == long_id && int'(rd_data[18:8]) == 150)) @(negedge clk);
    memory_read(1, 12, word);
    memory_write(2, 10, 64'hAAAA_5555_0000_FFFF);
    memory_write(4, 12, 64'h4444_0000_0000_4444);
    memory_read(6, 12, word);
    wait_closed(5000);
    memory_check(2, 10);
    memory_check(4, 12);
    memory_check(0, 10);
    memory_check(6, 10);
    memory_check(6, 12);

    // STATE OF A BURST WHOSE HEADER IS STILL OPEN
    // A long FEC hold keeps the read side on burst A while B and C of one terminal are written,
    // so C must start from B's saved state before B's header is decoded.
    $display("restore from a pending state");
    new_frame();
    burst(32, 40, 200, 2, 1'b1, GOOD, first_id);
    fork
      begin
        while (!(out_valid && int'(out_word[21:14]) == first_id)) @(negedge clk);
        dec_ready = 1'b0;
        repeat (600) @(negedge clk);
        dec_ready = 1'b1;
      end
    join_none
    burst(31, 287, 0, 1, 1'b1, GOOD, id);
    burst(31, 334, 10, 3, 1'b1, GOOD, id);
    while (!(beat_valid && beat_first && int'(beat_data[26:19]) == id)) @(negedge clk);
    if (expected_id.size() < 3) begin
      fail("the read side had already decoded the earlier header");
    end
    wait_closed(5000);

    // OVERFLOW
    $display("bank overflow");
    register_write(8'h18, 32'h0);
    for (int terminal = 50; terminal < 53; terminal++) begin
      uncertain[terminal] = 1'b1;
    end
    new_frame();
    burst(50, 40, 700, 4, 1'b1, ANY, first_id);
    burst(51, 800, 30, 0, 1'b1, ANY, id);
    fork
      begin
        while (!(out_valid && int'(out_word[21:14]) == first_id)) @(negedge clk);
        dec_ready = 1'b0;
        repeat (2500) @(negedge clk);
        dec_ready = 1'b1;
      end
    join_none
    burst(52, 1300, 30, 0, 1'b1, GOOD, id);
    burst(1, 1400, 30, 1, 1'b1, GOOD, id);
    wait_closed(8000);
    counter_check(8'h10, -1, "CNT_OVERFLOW");
    register_read(8'h10, value);
    if (value == 32'h0) begin
      fail("no overflow counted");
    end
    register_read(8'h00, value);
    if (value[15:8] != 8'hFF) begin
      fail("peak occupancy did not saturate");
    end

    // RESET ALONE IN MID-TRAFFIC
    $display("core reset in mid-traffic");
    new_frame();
    burst(2, 40, 100, 1, 1'b1, GOOD, id);
    burst(3, 180, 100, 1, 1'b1, GOOD, id);
    while (!(rd_start && rd_valid && int'(rd_data[26:19]) == id - 1 && int'(rd_data[18:8]) == 60)) @(negedge clk);
    reset_core();
    uncertain[2] = 1'b1;
    uncertain[3] = 1'b1;
    map_valid = 1'b1;
    map_data  = {6'd4, 16'd300, 10'd50};
    counter_check(8'h14, 0, "CNT_BURSTS after reset");
    repeat (200) begin
      @(negedge clk);
      if (accepted) begin
        fail("map entry taken before the frame strobe");
      end
    end
    new_frame();
    plan_burst(4, 300, 50, 1, 1'b1, GOOD, id);
    do @(negedge clk); while (!accepted);
    map_valid = 1'b0;
    expected_id.push_back(id);
    expected_kind.push_back(GOOD);
    burst(4, 400, 20, 2, 1'b1, GOOD, id);
    wait_closed(3000);

    // PLAN DRAIN
    $display("plan drain");
    for (int terminal = 40; terminal < 45; terminal++) begin
      uncertain[terminal] = 1'b1;
    end
    new_frame();
    fork
      begin
        burst(40, 40, 100, 1, 1'b1, GOOD, id);
        burst(41, 180, 100, 1, 1'b1, GOOD, id);
        burst(42, 320, 100, 1, 1'b1, GOOD, id);
        burst(43, 460, 100, 1, 1'b1, GOOD, id);
        burst(44, 600, 100, 1, 1'b1, GOOD, id);
      end
    join_none
    repeat (1200) @(negedge clk);
    drain_request = 1'b1;
    dec_ready = 1'b0;
    repeat (6) @(negedge clk);
    disable fork;
    map_valid = 1'b0;
    for (int index = 0; index < expected_kind.size(); index++) begin
      expected_kind[index] = ANY;
    end
    // Words held by the FEC must leave before the acknowledge.
    repeat (400) begin
      @(negedge clk);
      if (drain_ack) begin
        fail("drain acknowledged while the FEC holds words");
      end
    end
    dec_ready = 1'b1;
    while (!drain_ack) @(negedge clk);
    if (expected_id.size() != 0 || dec_valid) begin
      fail("drain acknowledged with words still to come");
    end
    repeat (300) begin
      @(negedge clk);
      if (map_ready || fe_open || dec_valid || !drain_ack) begin
        fail("ports open during the drain");
      end
    end
    drain_request = 1'b0;
    map_must_close = 1'b1;
    repeat (10) @(negedge clk);
    if (drain_ack) begin
      fail("drain acknowledge stays high");
    end

    // Until the first strobe after the drain, beats are ignored and not counted, even one that
    // comes two clocks after another.
    extra_request = 1'b1;
    repeat (8) @(negedge clk);
    if (!fe_open || !fe_strobe_wait || map_ready) begin
      fail("sample port not waiting for the first strobe after the drain");
    end
    new_frame();
    repeat (4) @(negedge clk);
    if (fe_strobe_wait) begin
      fail("sample port still waiting after the strobe beat");
    end
    burst(5, 40, 30, 3, 1'b1, GOOD, id);
    wait_closed(2000);
    counter_check(8'h04, 0, "CNT_SMP_DROP after the drain");

    // RESET DURING A DRAIN
    $display("core reset during a drain");
    drain_request = 1'b1;
    while (!drain_ack) @(negedge clk);
    reset_core();
    repeat (12) @(negedge clk);
    if (!drain_ack || fe_open) begin
      fail("drain not acknowledged at once after reset");
    end
    repeat (100) @(negedge clk);
    if (dec_valid) begin
      fail("closing word sent during the drain");
    end
    drain_request = 1'b0;
    map_must_close = 1'b1;
    new_frame();
    burst(6, 40, 30, 0, 1'b1, GOOD, id);
    wait_closed(2000);

    $display("%0d bursts closed, %0d load checks, %0d state checks", closed_count, load_checks, fe_checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD * 400000);
    $display("mode %0d writer busy %0d queue empty %0d reader %0d fifo %0d map %0d dp %0d ack %0d",
             dut.mode, dut.writer_busy, dut.queue_empty, dut.u_burst_reader.state, dut.fifo_level,
             dut.map_level, datapath_busy, drain_ack);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
