// Write side of burst control, from map entries to buffer writes.
module burst_writer #(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            flush,

  // MAP
  input  logic            head_valid,
  input  logic [31:0]     head_data,
  input  logic [1:0]      head_tag,
  input  logic            head_missed,
  output logic            pop,
  output logic            blocked_beat,
  output logic [15:0]     beat_index,
  output logic [1:0]      frame_tag,
  output logic            frame_strobe,

  // FRONT END
  input  logic            beat_valid,
  input  logic            beat_frame,
  output logic            beat_window,
  output logic            beat_first,
  output logic            beat_last,
  output logic [31:0]     fe_load_state,
  output logic            fe_load_chain,
  input  logic            sym_valid,
  input  logic [47:0]     sym_data,
  input  logic            sym_window,
  input  logic            sym_first,
  input  logic            sym_last,
  input  logic [31:0]     fe_state,

  // SYMBOL BUFFER
  output logic            buffer_write,
  output logic            buffer_bank,
  output logic [47:0]     buffer_data,
  input  logic [1:0]      bank_full,
  input  logic [1:0][8:0] write_pointer,
  output logic            rewind_valid,
  output logic            rewind_bank,
  output logic [8:0]      rewind_pointer,

  // BURST QUEUE
  output logic            push,
  output logic            push_closing,
  output logic [5:0]      push_terminal,
  output logic [9:0]      push_length,
  output logic            push_bank,
  input  logic            queue_full,
  input  logic            closing_room,
  input  logic            burst_pushed,
  input  logic [$clog2(QUEUE_DEPTH)-1:0] burst_slot,
  output logic [$clog2(QUEUE_DEPTH)-1:0] symbol_slot,
  output logic            symbol_abort,
  output logic [$clog2(QUEUE_DEPTH)-1:0] save_slot,
  output logic            symbol_save,
  output logic [31:0]     symbol_state,
  output logic [8:0]      symbol_end,
  output logic            symbol_whole,
  output logic            symbol_cut,
  input  logic            symbol_suppressed,
  input  logic            symbol_bank,
  input  logic            save_bank,
  output logic [$clog2(QUEUE_DEPTH)-1:0] live_slot,
  input  logic            live_pending,
  input  logic [5:0]      live_terminal,
  output logic [5:0]      lookup_terminal,
  input  logic            lookup_hit,
  input  logic [31:0]     lookup_state,
  input  logic            head_commit_pending,
  input  logic [5:0]      commit_terminal,
  input  logic [31:0]     commit_state,
  output logic            commit,

  // STATE STORE
  output logic            state_read,
  output logic            state_write,
  output logic [5:0]      state_terminal,
  output logic [31:0]     state_data,
  input  logic [31:0]     state_read_data,    // front-end half
  input  logic            host_state_write,
  input  logic [5:0]      host_terminal,
  input  logic [31:0]     host_state_low,

  // EVENTS
  output logic            prepared_valid,
  output logic [5:0]      prepared_terminal,
  output logic            late_event,
  output logic            overflow_event,
  output logic            busy
);

  localparam int SLOT = $clog2(QUEUE_DEPTH);

  // FRAME TIMER
  // index_next is the frame index that the next accepted beat gets, unless it opens a frame.
  // It holds at 65535 until the next strobe.
  logic [15:0] index_next;

  assign frame_strobe = beat_valid && beat_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_next <= '0;
      frame_tag  <= '0;
    end else if (beat_valid) begin
      if (beat_frame) begin
        index_next <= 16'd1;
        frame_tag  <= frame_tag + 2'd1;
      end else if (index_next != 16'hFFFF) begin
        index_next <= index_next + 16'd1;
      end
    end
  end

  // PREPARED ENTRY
  logic        prep_valid;
  logic        prep_settled;
  logic [5:0]  prep_terminal;
  logic [15:0] prep_start;
  logic [9:0]  prep_length;
  logic [1:0]  prep_tag;
  logic [16:0] prep_end;
  logic        prep_missed;        // start beat taken while waiting for room in the queue
  logic        start_match;
  logic        active_valid;
  logic        load;
  logic        activate;
  logic        start_beat;
  logic        bank_drop;
  logic        drop;
  logic        drop_done;

  assign load = head_valid && !prep_valid;
  assign pop  = load;

  // Beats that mark a missed start, here and in the map FIFO
  assign blocked_beat = beat_valid && !beat_frame && queue_full && !active_valid;
  assign beat_index   = index_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_valid   <= 1'b0;
      prep_settled <= 1'b0;
      prep_missed  <= 1'b0;
    end else begin
      prep_settled <= prep_valid && !activate && !drop_done && !bank_drop;
      if (load) begin
        prep_valid  <= 1'b1;
        prep_missed <= head_missed;
      end else begin
        if (activate || drop_done || bank_drop) begin
          prep_valid <= 1'b0;
        end
        if (prep_valid && blocked_beat && prep_tag == frame_tag && prep_start == index_next) begin
          prep_missed <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      prep_terminal <= head_data[31:26];
      prep_start    <= head_data[25:10];
      prep_length   <= head_data[9:0];
      prep_tag      <= head_tag;
      prep_end      <= {1'b0, head_data[25:10]} + 17'd18 + 17'(head_data[9:0]);
    end
  end

  // ENTRY CHECKS
  // Registered one cycle after their inputs move, which is safe because accepted beats are
  // at least four clocks apart.
  logic [16:0] last_end;
  logic        last_end_valid;
  logic        start_passed;
  logic        overlap;
  logic        old_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_match  <= 1'b0;
      start_passed <= 1'b0;
      overlap      <= 1'b0;
      old_frame    <= 1'b0;
    end else begin
      start_match  <= index_next == prep_start;
      start_passed <= index_next > prep_start;
      overlap      <= last_end_valid && {1'b0, prep_start} <= last_end;
      old_frame    <= prep_tag != frame_tag;
    end
  end

  // DROPPED ENTRIES
  // An entry whose start beat was taken while it waited for room in the queue is counted as an
  // overflow, also when its frame has ended since.
  logic late;
  logic overflowed;

  assign late       = old_frame || overlap || start_passed;
  assign drop       = prep_settled && (flush || late);
  assign drop_done  = drop && closing_room;
  assign overflowed = prep_missed && !overlap;

  // RESTORE WORD
  // Writes to the prepared terminal's front-end half are forwarded, and a read still in
  // flight is then ignored.
  logic [31:0] restore_word;
  logic        restore_done;
  logic        restore_ready;
  logic [2:0]  restore_wait;
  logic        restore_cancel;
  logic        restore_issue;
  logic        commit_bypass;
  logic        host_bypass;

  // The read starts in the entry's first clock, before its checks have settled, so that the word
  // is back within eight clocks of the entry being taken. A dropped entry's read goes unused, and
  // once cancelled it does not hold up the next entry's read.
  assign restore_issue = prep_valid && !drop && !restore_done
                         && (restore_wait == 3'd0 || restore_cancel);
  assign commit_bypass = prep_valid && commit && commit_terminal == prep_terminal;
  assign host_bypass   = prep_valid && host_state_write && host_terminal == prep_terminal;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restore_done   <= 1'b0;
      restore_ready  <= 1'b0;
      restore_wait   <= '0;
      restore_cancel <= 1'b0;
    end else begin
      restore_ready <= restore_done && prep_valid && !load;
      if (restore_wait != 3'd0) begin
        restore_wait <= restore_wait - 3'd1;
      end
      if (load) begin
        restore_done   <= 1'b0;
        restore_cancel <= restore_wait > 3'd1;
      end else if (commit_bypass || host_bypass) begin
        restore_done   <= 1'b1;
        restore_cancel <= 1'b1;
      end else if (restore_issue) begin
        restore_wait   <= 3'd4;
        restore_cancel <= 1'b0;
      end else if (restore_wait == 3'd1 && !restore_cancel) begin
        restore_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit_bypass) begin
      restore_word <= commit_state;
    end else if (host_bypass) begin
      restore_word <= host_state_low;
    end else if (restore_wait == 3'd1 && !restore_cancel) begin
      restore_word <= state_read_data;
    end
  end

  // A burst of the same terminal as the last started one, whose record is not saved yet, continues from
  // the state that the front end carries, and takes that burst's last loop steps once they are out.
  // Otherwise the newest saved state of the same terminal still waiting for its header wins, and the
  // restored word serves when there is none. The terminal compare is registered. The live slot and the
  // prepared terminal settle at least two clocks before a burst starts, so it is current when used.
  logic live_started;
  logic live_same;
  logic chain;

  assign lookup_terminal = prep_terminal;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_same <= 1'b0;
    end else begin
      live_same <= live_started && live_terminal == prep_terminal;
    end
  end

  assign chain = live_same && live_pending;

  always_ff @(posedge clk) begin
    fe_load_chain <= chain;
    if (chain) begin
      fe_load_state <= fe_state;
    end else if (lookup_hit) begin
      fe_load_state <= lookup_state;
    end else begin
      fe_load_state <= restore_word;
    end
  end

  // BEAT TAGS
  // A burst counts its own beats, so a frame strobe inside it does not end it.
  logic        parity;
  logic [10:0] remaining;
  logic        final_beat;

  // A burst whose bank is full at its start beat would overrun it with its first symbol. It is dropped
  // there as an overflow, takes its place in the bank order and does not reach the front end.
  assign start_beat = prep_settled && restore_ready && !drop && start_match && !active_valid
                      && beat_valid && !beat_frame;
  assign activate   = start_beat && !queue_full && !bank_full[parity];
  assign bank_drop  = start_beat && bank_full[parity] && closing_room;

  assign beat_first  = activate;
  assign beat_window = activate || (beat_valid && active_valid);
  assign beat_last   = beat_valid && active_valid && final_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_valid   <= 1'b0;
      last_end_valid <= 1'b0;
      live_started   <= 1'b0;
      parity         <= 1'b0;
      remaining      <= '0;
      final_beat     <= 1'b0;
    end else begin
      if (flush || beat_last) begin
        active_valid <= 1'b0;
      end else if (activate) begin
        active_valid <= 1'b1;
      end
      if (activate || bank_drop) begin
        parity <= !parity;
      end
      if (activate) begin
        remaining  <= 11'd18 + 11'(prep_length);
        final_beat <= 1'b0;
      end else if (beat_valid && active_valid) begin
        remaining  <= remaining - 11'd1;
        final_beat <= remaining == 11'd2;
      end
      if (flush || frame_strobe) begin
        last_end_valid <= 1'b0;
      end else if (activate || bank_drop) begin
        last_end_valid <= 1'b1;
      end
      if (flush) begin
        live_started <= 1'b0;
      end else if (activate) begin
        live_started <= 1'b1;
      end
    end
  end

  // The queue writes a started burst's record in its start clock, or a few clocks later when the burst
  // before still has its header to write (burst_queue).
  always_ff @(posedge clk) begin
    if (activate || bank_drop) begin
      last_end <= prep_end;
    end
    if (burst_pushed) begin
      live_slot <= burst_slot;
    end
  end

  // QUEUE PUSH
  assign push          = activate || drop_done || bank_drop;
  assign push_closing  = !activate;
  assign push_terminal = prep_terminal;
  assign push_length   = prep_length;
  assign push_bank     = parity;

  assign late_event     = drop_done && !flush && !overflowed;
  assign overflow_event = (drop_done && !flush && overflowed) || bank_drop || symbol_abort;

  // SLOTS OF STARTED BURSTS
  // Two places cover a front-end latency of up to two bursts. A record written after its start clock
  // belongs to the newest started burst, which is then counted already.
  logic [1:0][SLOT-1:0] started_slot;
  logic [1:0]      started_count;
  logic            symbol_open;
  logic            symbol_take;

  assign symbol_take = sym_valid && sym_first && started_count != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_count <= '0;
    end else if (flush) begin
      started_count <= '0;
    end else begin
      started_count <= started_count + 2'(activate) - 2'(symbol_take);
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_take) begin
      started_slot[0] <= started_slot[1];
    end
    if (burst_pushed) begin
      started_slot[started_count[0] ^ symbol_take ^ !activate] <= burst_slot;
    end
  end

  // SYMBOL WRITES
  logic       symbol_write;
  logic [2:0] save_wait;
  logic [SLOT-1:0] open_slot;
  logic [4:0] open_position;     // symbols of the open burst so far, held at 19
  logic [4:0] symbol_position;   // index of this symbol within its burst, held at 19
  logic       in_header;
  logic       open_dead;         // the open burst was cut before its header was whole
  logic       suppressed;
  logic [8:0] open_start;        // the bank's write pointer at the open burst's first symbol

  assign symbol_slot     = symbol_take ? started_slot[0] : open_slot;
  assign symbol_position = symbol_take ? 5'd0 : open_position;
  assign in_header       = symbol_position < 5'd19;
  assign suppressed      = symbol_suppressed || (open_dead && !symbol_take);

  // No symbol is written in the first drain clock. The queue takes a cut burst's end pointer in that
  // clock, and a write there would leave the write pointer one past the read pointer that is released.
  assign symbol_write = sym_valid && sym_window && !flush && (symbol_open || symbol_take);
  assign buffer_write = symbol_write && !suppressed && !bank_full[symbol_bank];
  assign buffer_bank  = symbol_bank;
  assign buffer_data  = sym_data;
  assign symbol_abort = symbol_write && !suppressed && bank_full[symbol_bank];

  // A burst's header is whole with its symbol at index start + 18. A burst cut before that gives no
  // decision: its symbols are taken back out of the bank, its record becomes a closing (burst_queue),
  // and the rest of its symbols and its save are dropped.
  assign symbol_whole = buffer_write && symbol_position == 5'd18;
  assign symbol_cut   = symbol_abort && in_header;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_position <= '0;
      open_dead     <= 1'b0;
      rewind_valid  <= 1'b0;
    end else begin
      rewind_valid <= symbol_cut;
      if (sym_valid && sym_window && (symbol_open || symbol_take)) begin
        open_position <= in_header ? symbol_position + 5'd1 : 5'd19;
      end
      if (flush) begin
        open_dead <= 1'b0;
      end else if (symbol_cut) begin
        open_dead <= 1'b1;
      end else if (symbol_take) begin
        open_dead <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_take) begin
      open_start <= write_pointer[symbol_bank];
    end
    if (symbol_cut) begin
      rewind_bank    <= symbol_bank;
      rewind_pointer <= symbol_take ? write_pointer[symbol_bank] : open_start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_open <= 1'b0;
      open_slot   <= '0;
      save_slot   <= '0;
      save_wait   <= '0;
    end else begin
      if (save_wait != 3'd0) begin
        save_wait <= save_wait - 3'd1;
      end
      if (flush) begin
        symbol_open <= 1'b0;
        save_wait   <= '0;
      end else begin
        if (symbol_take) begin
          open_slot   <= started_slot[0];
          symbol_open <= !sym_last;
        end else if (sym_valid && sym_last) begin
          symbol_open <= 1'b0;
        end
        if (sym_valid && sym_last && (symbol_open || symbol_take) && !(open_dead && !symbol_take)
            && !symbol_cut) begin
          save_wait <= 3'd4;
          save_slot <= symbol_slot;
        end
      end
    end
  end

  // The front end's state is valid four clocks after sym_last.
  assign symbol_save  = save_wait == 3'd1;
  assign symbol_state = fe_state;
  assign symbol_end   = write_pointer[save_bank];

  // CHECKS
  // Every started burst has its record before its first symbol: a staged record is written at most two
  // clocks after the header before it is decided (burst_queue).
  logic [1:0] recorded_count;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      recorded_count <= '0;
    else if (flush)
      recorded_count <= '0;
    else
      recorded_count <= recorded_count + 2'(burst_pushed) - 2'(symbol_take);

  always @(posedge clk) begin
    if (symbol_take)
      assert (recorded_count != 2'd0);
    if (burst_pushed && !activate && !flush)
      assert (started_count != 2'd0);
  end

  // STATE PORT
  assign commit         = head_commit_pending && !restore_issue;
  assign state_read     = restore_issue;
  assign state_write    = commit;
  assign state_terminal = restore_issue ? prep_terminal : commit_terminal;
  assign state_data     = commit_state;

  assign prepared_valid    = prep_valid;
  assign prepared_terminal = prep_terminal;

  assign busy = prep_valid || active_valid || symbol_open || save_wait != 3'd0;

endmodule
