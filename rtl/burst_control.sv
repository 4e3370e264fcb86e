// Burst sequencing between the front end, the symbol banks, the datapath and the FEC port.
module burst_control #(
  parameter int TAPS = 12
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,

  // BURST MAP
  input  logic               map_valid,
  input  logic [31:0]        map_data,
  output logic               map_ready,

  // DECISIONS
  output logic               dec_valid,
  output logic [25:0]        dec_data,
  input  logic               dec_ready,

  // FRONT END
  output logic               fe_open,
  output logic               fe_strobe_wait,
  input  logic               beat_valid,
  input  logic               beat_frame,
  output logic               beat_window,
  output logic               beat_first,
  output logic               beat_last,
  output logic [31:0]        fe_load_state,
  output logic               fe_load_chain,
  input  logic               smp_drop,
  input  logic               sym_valid,
  input  logic [47:0]        sym_data,
  input  logic               sym_window,
  input  logic               sym_first,
  input  logic               sym_last,
  input  logic [31:0]        fe_state,

  // DATAPATH
  output logic               rd_start,
  output logic               rd_valid,
  output logic [47:0]        rd_data,
  output logic               rd_clear,
  output logic [1:0]         rd_kind,
  output logic [2:0]         rd_mod,
  output logic               rd_first,
  output logic               rd_last,
  output logic               tap_load,
  output logic [TAPS*32-1:0] tap_load_data,
  input  logic [TAPS*32-1:0] tap_state,
  output logic               carrier_load,
  output logic [31:0]        carrier_load_state,
  input  logic [31:0]        carrier_state,
  output logic               quad_valid,
  output logic [1:0]         quad_rot,
  input  logic               out_valid,
  input  logic [21:0]        out_word,
  input  logic               out_last,
  input  logic               datapath_busy,

  // HEADER DECODER
  output logic               hdr_start,
  input  logic               hdr_done,
  input  logic               hdr_ok,
  input  logic [2:0]         hdr_mod,
  input  logic [1:0]         hdr_rot,

  // PLAN CHANGE
  input  logic               drain_req,
  output logic               drain_ack,
  output logic               ports_open,

  // CORE REGISTERS
  input  logic               creg_req,
  input  logic               creg_write,
  input  logic [7:0]         creg_addr,
  input  logic [31:0]        creg_wdata,
  output logic               creg_ack,
  output logic [31:0]        creg_rdata
);

  localparam int FIFO_DEPTH  = 16;
  localparam int QUEUE_DEPTH = 32;
  localparam int QUEUE_SLOT  = $clog2(QUEUE_DEPTH);

  // PORT STATE
  // Ports open four clocks after reset, once a plan drain request has come through its
  // synchronizer, so that a reset during a drain never opens them.
  typedef enum logic [1:0] {
    STARTUP,
    OPEN,
    CLOSING,
    HALTED
  } mode_t;

  mode_t      mode;
  mode_t      mode_next;
  logic [1:0] startup_count;
  logic       frame_strobe;
  logic       flush;
  logic       quiet;

  always_comb begin
    mode_next = mode;
    case (mode)
      STARTUP: begin
        if (startup_count == 2'd3 && drain_req) begin
          mode_next = CLOSING;
        end else if (startup_count == 2'd3) begin
          mode_next = OPEN;
        end
      end
      OPEN: begin
        if (drain_req) begin
          mode_next = CLOSING;
        end
      end
      CLOSING: begin
        if (quiet && drain_req) begin
          mode_next = HALTED;
        end else if (quiet) begin
          mode_next = OPEN;
        end
      end
      default: begin
        if (!drain_req) begin
          mode_next = OPEN;
        end
      end
    endcase
  end

  // The map port opens at the first frame strobe. The open and acknowledge flags cross to
  // the AHB clock, so they come straight from flops.
  // After a drain the sample port takes nothing but a strobe beat, and counts no drop, until the
  // first strobe. The capture block may still send on the old clock, and its first beats on the
  // new clock need not keep four clocks from its last.
  logic map_open;
  logic open_delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode          <= STARTUP;
      startup_count <= '0;
      fe_open       <= 1'b0;
      fe_strobe_wait <= 1'b0;
      map_open      <= 1'b0;
      drain_ack     <= 1'b0;
      open_delayed     <= 1'b0;
    end else begin
      mode      <= mode_next;
      fe_open   <= mode_next == OPEN;
      fe_strobe_wait <= mode_next == OPEN && (mode == HALTED || (fe_strobe_wait && !frame_strobe));
      map_open  <= mode_next == OPEN && (map_open || frame_strobe);
      drain_ack <= mode_next == HALTED;
      open_delayed <= fe_open && !fe_strobe_wait;
      if (mode == STARTUP) begin
        startup_count <= startup_count + 2'd1;
      end
    end
  end

  assign ports_open = map_open;
  assign flush      = mode == CLOSING;

  // MAP FIFO
  logic        map_head_valid;
  logic [31:0] map_head_data;
  logic [1:0]  map_head_tag;
  logic        map_head_missed;
  logic        map_pop;
  logic        blocked_beat;
  logic [15:0] beat_index;
  logic [1:0]  frame_tag;
  logic [2:0]  map_level;

  map_fifo u_map_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .open         (map_open),
    .map_valid    (map_valid),
    .map_data     (map_data),
    .map_ready    (map_ready),
    .frame_tag    (frame_tag),
    .pop          (map_pop),
    .blocked_beat (blocked_beat),
    .beat_index   (beat_index),
    .head_valid   (map_head_valid),
    .head_data    (map_head_data),
    .head_tag     (map_head_tag),
    .head_missed  (map_head_missed),
    .level        (map_level)
  );

  // BURST QUEUE
  logic            push;
  logic            push_closing;
  logic [5:0]      push_terminal;
  logic [9:0]      push_length;
  logic            push_bank;
  logic            queue_full;
  logic            closing_room;
  logic            queue_empty;
  logic [QUEUE_SLOT-1:0] tail_slot;
  logic                  burst_pushed;
  logic [QUEUE_SLOT-1:0] burst_slot;
  logic                  symbol_whole;
  logic                  symbol_cut;
  logic                  rewind_valid;
  logic                  rewind_bank;
  logic [8:0]            rewind_pointer;
  logic [QUEUE_SLOT-1:0] symbol_slot;
  logic            symbol_abort;
  logic [QUEUE_SLOT-1:0] save_slot;
  logic [QUEUE_SLOT-1:0] live_slot;
  logic            live_pending;
  logic [5:0]      live_terminal;
  logic            symbol_save;
  logic [31:0]     symbol_state;
  logic [8:0]      symbol_end;
  logic            symbol_suppressed;
  logic            symbol_bank;
  logic            save_bank;
  logic [1:0][8:0] write_pointer;
  logic [1:0][8:0] read_pointer;
  logic            host_touch;
  logic [5:0]      host_terminal;
  logic            header_good;
  logic            header_failed;
  logic            commit;
  logic            queue_pop;
  logic            head_valid;
  logic            head_closing;
  logic [5:0]      head_terminal;
  logic [9:0]      head_length;
  logic            head_bank;
  logic            head_aborted;
  logic            head_complete;
  logic [8:0]      head_end;
  logic            head_touched;
  logic            head_commit_pending;
  logic [9:0]      head_trail;
  logic [31:0]     head_state;
  logic            next_valid;
  logic            next_closing;
  logic [5:0]      next_terminal;
  logic            next_aborted;
  logic [5:0]      lookup_terminal;
  logic            lookup_hit;
  logic [31:0]     lookup_state;

  burst_queue #(.DEPTH(QUEUE_DEPTH)) u_burst_queue (
    .clk                 (clk),
    .rst_n               (rst_n),
    .push                (push),
    .push_closing        (push_closing),
    .push_terminal       (push_terminal),
    .push_length         (push_length),
    .push_bank           (push_bank),
    .full                (queue_full),
    .closing_room        (closing_room),
    .empty               (queue_empty),
    .tail_slot           (tail_slot),
    .burst_pushed        (burst_pushed),
    .burst_slot          (burst_slot),
    .symbol_slot         (symbol_slot),
    .symbol_abort        (symbol_abort),
    .save_slot           (save_slot),
    .symbol_save         (symbol_save),
    .symbol_state        (symbol_state),
    .symbol_end          (symbol_end),
    .symbol_whole        (symbol_whole),
    .symbol_cut          (symbol_cut),
    .symbol_suppressed   (symbol_suppressed),
    .symbol_bank         (symbol_bank),
    .save_bank           (save_bank),
    .abort_all           (flush),
    .bank_write_pointer  (write_pointer),
    .host_touch          (host_touch),
    .host_terminal       (host_terminal),
    .header_good         (header_good),
    .header_failed       (header_failed),
    .commit              (commit),
    .pop                 (queue_pop),
    .head_valid          (head_valid),
    .head_closing        (head_closing),
    .head_terminal       (head_terminal),
    .head_length         (head_length),
    .head_bank           (head_bank),
    .head_aborted        (head_aborted),
    .head_complete       (head_complete),
    .head_end            (head_end),
    .head_touched        (head_touched),
    .head_commit_pending (head_commit_pending),
    .head_trail          (head_trail),
    .head_state          (head_state),
    .next_valid          (next_valid),
    .next_closing        (next_closing),
    .next_terminal       (next_terminal),
    .next_aborted        (next_aborted),
    .live_slot           (live_slot),
    .live_pending        (live_pending),
    .live_terminal       (live_terminal),
    .lookup_terminal     (lookup_terminal),
    .lookup_hit          (lookup_hit),
    .lookup_state        (lookup_state)
  );

  // WRITE SIDE
  logic        host_tap_written;
  logic        host_state_written;
  logic        buffer_write;
  logic        buffer_bank;
  logic [47:0] buffer_data;
  logic [1:0]  bank_full;
  logic        writer_state_read;
  logic        writer_state_write;
  logic [5:0]  writer_state_terminal;
  logic [31:0] writer_state_data;
  logic [63:0] state_read_data;
  logic [63:0] host_state_data;
  logic        prepared_valid;
  logic [5:0]  prepared_terminal;
  logic        late_event;
  logic        overflow_event;
  logic        writer_busy;

  burst_writer #(.QUEUE_DEPTH(QUEUE_DEPTH)) u_burst_writer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .flush               (flush),
    .head_valid          (map_head_valid),
    .head_data           (map_head_data),
    .head_tag            (map_head_tag),
    .head_missed         (map_head_missed),
    .pop                 (map_pop),
    .blocked_beat        (blocked_beat),
    .beat_index          (beat_index),
    .frame_tag           (frame_tag),
    .frame_strobe        (frame_strobe),
    .beat_valid          (beat_valid),
    .beat_frame          (beat_frame),
    .beat_window         (beat_window),
    .beat_first          (beat_first),
    .beat_last           (beat_last),
    .fe_load_state       (fe_load_state),
    .fe_load_chain       (fe_load_chain),
    .sym_valid           (sym_valid),
    .sym_data            (sym_data),
    .sym_window          (sym_window),
    .sym_first           (sym_first),
    .sym_last            (sym_last),
    .fe_state            (fe_state),
    .buffer_write        (buffer_write),
    .buffer_bank         (buffer_bank),
    .buffer_data         (buffer_data),
    .bank_full           (bank_full),
    .write_pointer       (write_pointer),
    .rewind_valid        (rewind_valid),
    .rewind_bank         (rewind_bank),
    .rewind_pointer      (rewind_pointer),
    .push                (push),
    .push_closing        (push_closing),
    .push_terminal       (push_terminal),
    .push_length         (push_length),
    .push_bank           (push_bank),
    .queue_full          (queue_full),
    .closing_room        (closing_room),
    .burst_pushed        (burst_pushed),
    .burst_slot          (burst_slot),
    .symbol_slot         (symbol_slot),
    .symbol_abort        (symbol_abort),
    .save_slot           (save_slot),
    .symbol_save         (symbol_save),
    .symbol_state        (symbol_state),
    .symbol_end          (symbol_end),
    .symbol_whole        (symbol_whole),
    .symbol_cut          (symbol_cut),
    .symbol_suppressed   (symbol_suppressed),
    .symbol_bank         (symbol_bank),
    .save_bank           (save_bank),
    .live_slot           (live_slot),
    .live_pending        (live_pending),
    .live_terminal       (live_terminal),
    .lookup_terminal     (lookup_terminal),
    .lookup_hit          (lookup_hit),
    .lookup_state        (lookup_state),
    .head_commit_pending (head_commit_pending),
    .commit_terminal     (head_terminal),
    .commit_state        (head_state),
    .commit              (commit),
    .state_read          (writer_state_read),
    .state_write         (writer_state_write),
    .state_terminal      (writer_state_terminal),
    .state_data          (writer_state_data),
    .state_read_data     (state_read_data[31:0]),
    .host_state_write    (host_state_written),
    .host_terminal       (host_terminal),
    .host_state_low      (host_state_data[31:0]),
    .prepared_valid      (prepared_valid),
    .prepared_terminal   (prepared_terminal),
    .late_event          (late_event),
    .overflow_event      (overflow_event),
    .busy                (writer_busy)
  );

  // SYMBOL BANKS
  logic        read_request;
  logic        read_bank;
  logic        read_grant;
  logic        release_valid;
  logic        release_bank;
  logic [8:0]  release_pointer;
  logic        counter_clear;
  logic [7:0]  peak_occupancy;

  symbol_buffer u_symbol_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_en         (test_en),
    .write_valid     (buffer_write),
    .write_bank      (buffer_bank),
    .write_data      (buffer_data),
    .write_pointer   (write_pointer),
    .bank_full       (bank_full),
    .rewind_valid    (rewind_valid),
    .rewind_bank     (rewind_bank),
    .rewind_pointer  (rewind_pointer),
    .read_request    (read_request),
    .read_bank       (read_bank),
    .read_grant      (read_grant),
    .read_data       (rd_data),
    .read_pointer    (read_pointer),
    .release_valid   (release_valid),
    .release_bank    (release_bank),
    .release_pointer (release_pointer),
    .peak_clear      (counter_clear),
    .peak_occupancy  (peak_occupancy)
  );

  // READ SIDE
  logic        closing_push;
  logic [25:0] closing_word;
  logic [2:0]  burst_mod;
  logic [4:0]  fifo_level;
  logic        reader_tap_read;
  logic        reader_tap_write;
  logic [5:0]  reader_tap_terminal;
  logic        reader_tap_grant;
  logic        reader_state_read;
  logic        reader_state_write;
  logic [5:0]  reader_state_terminal;
  logic        reader_state_grant;
  logic        host_tap_read;
  logic        host_state_read;
  logic        good_event;
  logic        failure_event;
  logic        reader_busy;

  burst_reader #(.DEPTH(FIFO_DEPTH)) u_burst_reader (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .head_valid             (head_valid),
    .head_closing           (head_closing),
    .head_terminal          (head_terminal),
    .head_length            (head_length),
    .head_bank              (head_bank),
    .head_aborted           (head_aborted),
    .head_complete          (head_complete),
    .head_end               (head_end),
    .head_touched           (head_touched),
    .head_commit_pending    (head_commit_pending),
    .head_trail             (head_trail),
    .header_good            (header_good),
    .header_failed          (header_failed),
    .pop                    (queue_pop),
    .next_valid             (next_valid),
    .next_closing           (next_closing),
    .next_terminal          (next_terminal),
    .next_aborted           (next_aborted),
    .prepared_valid         (prepared_valid),
    .prepared_terminal      (prepared_terminal),
    .read_request           (read_request),
    .read_bank              (read_bank),
    .read_grant             (read_grant),
    .read_pointer           (read_pointer),
    .write_pointer          (write_pointer),
    .release_valid          (release_valid),
    .release_bank           (release_bank),
    .release_pointer        (release_pointer),
    .rd_start               (rd_start),
    .rd_valid               (rd_valid),
    .rd_clear               (rd_clear),
    .rd_kind                (rd_kind),
    .rd_mod                 (rd_mod),
    .rd_first               (rd_first),
    .rd_last                (rd_last),
    .tap_load               (tap_load),
    .carrier_load           (carrier_load),
    .hdr_start              (hdr_start),
    .quad_valid             (quad_valid),
    .quad_rot               (quad_rot),
    .out_valid              (out_valid),
    .datapath_busy          (datapath_busy),
    .hdr_done               (hdr_done),
    .hdr_ok                 (hdr_ok),
    .hdr_mod                (hdr_mod),
    .hdr_rot                (hdr_rot),
    .fifo_level             (fifo_level),
    .closing_push           (closing_push),
    .closing_word           (closing_word),
    .burst_mod              (burst_mod),
    .tap_read               (reader_tap_read),
    .tap_write              (reader_tap_write),
    .tap_terminal           (reader_tap_terminal),
    .tap_grant              (reader_tap_grant),
    .state_read             (reader_state_read),
    .state_write            (reader_state_write),
    .state_terminal         (reader_state_terminal),
    .state_grant            (reader_state_grant),
    .tap_clobber            (host_tap_read),
    .tap_written            (host_tap_written),
    .tap_written_terminal   (host_terminal),
    .state_clobber          (writer_state_read || host_state_read),
    .state_written          (host_state_written),
    .state_written_terminal (host_terminal),
    .good_event             (good_event),
    .failure_event          (failure_event),
    .busy                   (reader_busy)
  );

  // TAP STORE
  logic        host_tap_request;
  logic        host_tap_hold;
  logic        host_tap_write;
  logic [2:0]  host_tap_memory;
  logic [5:0]  host_tap_terminal;
  logic [1:0]  host_tap_lane;
  logic [15:0] host_tap_write_data;
  logic        host_tap_grant;
  logic [15:0] host_tap_read_data;

  tap_store #(.TAPS(TAPS)) u_tap_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_en         (test_en),
    .burst_read      (reader_tap_read),
    .burst_write     (reader_tap_write),
    .burst_terminal  (reader_tap_terminal),
    .burst_grant     (reader_tap_grant),
    .tap_state       (tap_state),
    .tap_load_data   (tap_load_data),
    .host_request    (host_tap_request),
    .host_hold       (host_tap_hold),
    .host_write      (host_tap_write),
    .host_memory     (host_tap_memory),
    .host_terminal   (host_tap_terminal),
    .host_lane       (host_tap_lane),
    .host_write_data (host_tap_write_data),
    .host_grant      (host_tap_grant),
    .host_read_data  (host_tap_read_data)
  );

  assign host_tap_written = host_tap_grant && host_tap_write;
  assign host_tap_read    = host_tap_grant && !host_tap_write;

  // STATE STORE
  logic       host_state_read_request;
  logic       host_state_write_request;
  logic [5:0] host_state_terminal;
  logic       host_state_grant;

  state_store u_state_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_en         (test_en),
    .writer_read     (writer_state_read),
    .writer_write    (writer_state_write),
    .writer_terminal (writer_state_terminal),
    .writer_data     (writer_state_data),
    .reader_read     (reader_state_read),
    .reader_write    (reader_state_write),
    .reader_terminal (reader_state_terminal),
    .reader_data     (carrier_state),
    .reader_grant    (reader_state_grant),
    .host_read       (host_state_read_request),
    .host_write      (host_state_write_request),
    .host_terminal   (host_state_terminal),
    .host_data       (host_state_data),
    .host_grant      (host_state_grant),
    .read_data       (state_read_data)
  );

  assign host_state_written = host_state_grant && host_state_write_request;
  assign host_state_read    = host_state_grant && host_state_read_request;
  assign host_touch         = host_tap_written || host_state_written;
  assign host_terminal      = host_tap_terminal;

  assign carrier_load_state = state_read_data[63:32];

  // DECISION OUTPUT
  // After every reset the first word is a closing word with code 6, sent once the ports open.
  // The datapath's word carries no modulation, so the burst's code from its header is added.
  logic        reset_word_due;
  logic        reset_push;
  logic        decision_push;
  logic [25:0] decision_word;

  assign reset_push = reset_word_due && mode == OPEN && !out_valid && !closing_push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_word_due <= 1'b1;
    end else if (reset_push) begin
      reset_word_due <= 1'b0;
    end
  end

  always_comb begin
    decision_push = out_valid || closing_push || reset_push;
    decision_word = {1'b1, 3'd6, 22'h0};
    if (out_valid) begin
      decision_word = {out_last, burst_mod, out_word};
    end else if (closing_push) begin
      decision_word = closing_word;
    end
  end

  decision_output #(.DEPTH(FIFO_DEPTH)) u_decision_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (decision_push),
    .push_word (decision_word),
    .level     (fifo_level),
    .dec_valid (dec_valid),
    .dec_data  (dec_data),
    .dec_ready (dec_ready)
  );

  // DRAIN DONE
  assign quiet = map_level == 3'd0 && !writer_busy && queue_empty && !reader_busy && fifo_level == 5'd0
                 && !datapath_busy;

  // CORE REGISTERS
  core_registers u_core_registers (
    .clk             (clk),
    .rst_n           (rst_n),
    .creg_req        (creg_req),
    .creg_write      (creg_write),
    .creg_addr       (creg_addr),
    .creg_wdata      (creg_wdata),
    .creg_ack        (creg_ack),
    .creg_rdata      (creg_rdata),
    .map_level       (map_level),
    .read_busy       (reader_busy || !queue_empty),
    .write_busy      (writer_busy),
    .peak_occupancy  (peak_occupancy),
    .counter_clear   (counter_clear),
    .smp_drop        (smp_drop && open_delayed),
    .late_event      (late_event),
    .failure_event   (failure_event),
    .overflow_event  (overflow_event),
    .good_event      (good_event),
    .tap_request     (host_tap_request),
    .tap_hold        (host_tap_hold),
    .tap_write       (host_tap_write),
    .tap_memory      (host_tap_memory),
    .tap_terminal    (host_tap_terminal),
    .tap_lane        (host_tap_lane),
    .tap_write_data  (host_tap_write_data),
    .tap_grant       (host_tap_grant),
    .tap_read_data   (host_tap_read_data),
    .state_read      (host_state_read_request),
    .state_write     (host_state_write_request),
    .state_terminal  (host_state_terminal),
    .state_data      (host_state_data),
    .state_grant     (host_state_grant),
    .state_read_data (state_read_data)
  );

endmodule
