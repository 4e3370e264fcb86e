// Timing loop, write side and burst queue, wired as in front_end and burst_control, with every input of
// the timing loop free.
module saved_state_cluster #(
  localparam int QUEUE_DEPTH = 32,
  localparam int QUEUE_SLOT  = $clog2(QUEUE_DEPTH)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                timing_beat_load,
  input  logic [15:0]         timing_load_state,
  input  logic                timing_load_chain,
  output logic [8:0]          timing_job_delay,
  input  logic                timing_sample_valid,
  input  logic [1:0]          timing_sample_index,
  input  logic signed [11:0]  timing_sample,
  input  logic [47:0]         timing_previous_symbol,
  input  logic                timing_sym_valid,
  input  logic                timing_sym_window,
  input  logic                timing_sym_first,
  input  logic [15:0]         gain_state,
  input  logic                flush,
  input  logic                map_head_valid,
  input  logic [31:0]         map_head_data,
  input  logic [1:0]          map_head_tag,
  input  logic                map_head_missed,
  output logic                map_pop,
  output logic                blocked_beat,
  output logic [15:0]         beat_index,
  output logic [1:0]          frame_tag,
  output logic                frame_strobe,
  input  logic                beat_valid,
  input  logic                beat_frame,
  output logic                beat_window,
  output logic                beat_first,
  output logic                beat_last,
  output logic [31:0]         fe_load_state,
  output logic                fe_load_chain,
  input  logic                sym_valid,
  input  logic [47:0]         sym_data,
  input  logic                sym_window,
  input  logic                sym_first,
  input  logic                sym_last,
  output logic                buffer_write,
  output logic                buffer_bank,
  output logic [47:0]         buffer_data,
  input  logic [1:0]          bank_full,
  input  logic [1:0][8:0]     write_pointer,
  output logic                rewind_valid,
  output logic                rewind_bank,
  output logic [8:0]          rewind_pointer,
  output logic                writer_state_read,
  output logic                writer_state_write,
  output logic [5:0]          writer_state_terminal,
  output logic [31:0]         writer_state_data,
  input  logic [31:0]         state_read_data,
  input  logic                host_state_written,
  input  logic [5:0]          host_terminal,
  input  logic [31:0]         host_state_low,
  output logic                prepared_valid,
  output logic [5:0]          prepared_terminal,
  output logic                late_event,
  output logic                overflow_event,
  output logic                writer_busy,
  output logic                queue_empty,
  input  logic                host_touch,
  input  logic                header_good,
  input  logic                header_failed,
  input  logic                queue_pop,
  output logic                head_valid,
  output logic                head_closing,
  output logic [9:0]          head_length,
  output logic                head_bank,
  output logic                head_aborted,
  output logic                head_complete,
  output logic [8:0]          head_end,
  output logic                head_touched,
  output logic                next_valid,
  output logic                next_closing,
  output logic [5:0]          next_terminal,
  output logic                next_aborted
);

  logic                push;
  logic                push_closing;
  logic [5:0]          push_terminal;
  logic [9:0]          push_length;
  logic                push_bank;
  logic                queue_full;
  logic                closing_room;
  logic [9:0]          head_trail;
  logic [QUEUE_SLOT-1:0] tail_slot;
  logic                burst_pushed;
  logic [QUEUE_SLOT-1:0] burst_slot;
  logic                symbol_whole;
  logic                symbol_cut;
  logic [QUEUE_SLOT-1:0] symbol_slot;
  logic                symbol_abort;
  logic [QUEUE_SLOT-1:0] save_slot;
  logic [QUEUE_SLOT-1:0] live_slot;
  logic                live_pending;
  logic [5:0]          live_terminal;
  logic                symbol_save;
  logic [31:0]         symbol_state;
  logic [8:0]          symbol_end;
  logic                symbol_suppressed;
  logic                symbol_bank;
  logic                save_bank;
  logic [5:0]          lookup_terminal;
  logic                lookup_hit;
  logic [31:0]         lookup_state;
  logic                head_commit_pending;
  logic [5:0]          head_terminal;
  logic [31:0]         head_state;
  logic                commit;
  logic [15:0]   timing_state;
  logic [31:0]   fe_state;

  assign fe_state = {gain_state, timing_state};

  timing_recovery u_timing_recovery (
    .clk                 (clk),
    .rst_n               (rst_n),
    .beat_load           (timing_beat_load),
    .load_state          (timing_load_state),
    .load_chain          (timing_load_chain),
    .job_delay           (timing_job_delay),
    .sample_valid        (timing_sample_valid),
    .sample_index        (timing_sample_index),
    .sample              (timing_sample),
    .previous_symbol     (timing_previous_symbol),
    .sym_valid           (timing_sym_valid),
    .sym_window          (timing_sym_window),
    .sym_first           (timing_sym_first),
    .timing_state        (timing_state)
  );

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
    .state_read_data     (state_read_data),
    .host_state_write    (host_state_written),
    .host_terminal       (host_terminal),
    .host_state_low      (host_state_low),
    .prepared_valid      (prepared_valid),
    .prepared_terminal   (prepared_terminal),
    .late_event          (late_event),
    .overflow_event      (overflow_event),
    .busy                (writer_busy)
  );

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
    .head_state          (head_state),
    .head_trail          (head_trail),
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

endmodule
