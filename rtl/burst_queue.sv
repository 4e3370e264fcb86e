// In-order records of the bursts between the write side and the read side.
module burst_queue #(
  parameter int DEPTH = 16
) (
  input  logic            clk,
  input  logic            rst_n,

  // PUSH
  input  logic            push,
  input  logic            push_closing,      // entry dropped before its start
  input  logic [5:0]      push_terminal,
  input  logic [9:0]      push_length,
  input  logic            push_bank,
  output logic            full,
  output logic            closing_room,      // a closing push is taken in this clock
  output logic            empty,
  output logic [$clog2(DEPTH)-1:0] tail_slot,
  output logic            burst_pushed,      // a burst's record is written in this clock
  output logic [$clog2(DEPTH)-1:0] burst_slot,

  // SYMBOL SIDE
  input  logic [$clog2(DEPTH)-1:0] symbol_slot,
  input  logic            symbol_abort,
  input  logic [$clog2(DEPTH)-1:0] save_slot,
  input  logic            symbol_save,
  input  logic [31:0]     symbol_state,
  input  logic [8:0]      symbol_end,
  input  logic            symbol_whole,      // the newest burst's header symbols are all written
  input  logic            symbol_cut,        // the newest burst is cut before its header is whole
  output logic            symbol_suppressed,
  output logic            symbol_bank,
  output logic            save_bank,

  // DRAIN
  input  logic            abort_all,
  input  logic [1:0][8:0] bank_write_pointer,

  // HOST WRITES
  input  logic            host_touch,
  input  logic [5:0]      host_terminal,

  // HEAD
  input  logic            header_good,
  input  logic            header_failed,
  input  logic            commit,
  input  logic            pop,
  output logic            head_valid,
  output logic            head_closing,
  output logic [5:0]      head_terminal,
  output logic [9:0]      head_length,
  output logic            head_bank,
  output logic            head_aborted,
  output logic            head_complete,
  output logic [8:0]      head_end,
  output logic            head_touched,
  output logic            head_commit_pending,
  output logic [31:0]     head_state,
  output logic [9:0]      head_trail,

  // NEXT
  output logic            next_valid,
  output logic            next_closing,
  output logic [5:0]      next_terminal,
  output logic            next_aborted,

  // LIVE BURST
  // The last started burst, whose state the front end still carries while its record is not saved.
  input  logic [$clog2(DEPTH)-1:0] live_slot,
  output logic            live_pending,
  output logic [5:0]      live_terminal,

  // LOOKUP
  input  logic [5:0]      lookup_terminal,
  output logic            lookup_hit,
  output logic [31:0]     lookup_state
);

  localparam int SLOT = $clog2(DEPTH);

  // RECORDS
  logic [DEPTH-1:0]       valid;
  logic [DEPTH-1:0]       closing;
  logic [DEPTH-1:0][5:0]  terminal;
  logic [DEPTH-1:0][9:0]  length;
  logic [DEPTH-1:0]       bank;
  logic [DEPTH-1:0]       aborted;
  logic [DEPTH-1:0]       failed;
  logic [DEPTH-1:0]       good;
  logic [DEPTH-1:0]       complete;
  logic [DEPTH-1:0]       saved;
  logic [DEPTH-1:0]       committed;
  logic [DEPTH-1:0]       touched;
  logic [DEPTH-1:0][8:0]  end_pointer;
  logic [DEPTH-1:0][31:0] state;
  logic [DEPTH-1:0][9:0]  trail;             // closing words that follow the record's own words
  logic [SLOT-1:0]        head;
  logic [SLOT:0]          count;
  // The head and the tail are also kept one-hot, so the head view and the writes of the head and of a
  // new record select their record with one gate each.
  logic [DEPTH-1:0]       head_hot;
  logic [DEPTH-1:0]       next_hot;
  logic [DEPTH-1:0]       tail_hot;
  logic [DEPTH-1:0]       newest_hot;

  logic [DEPTH-1:0]       before_hot;        // the record before the newest
  logic                   count_full;

  assign tail_slot  = head + count[SLOT-1:0];
  assign next_hot   = {head_hot[DEPTH-2:0], head_hot[DEPTH-1]};
  assign newest_hot = {tail_hot[0], tail_hot[DEPTH-1:1]};
  assign before_hot = {tail_hot[1:0], tail_hot[DEPTH-1:2]};
  assign count_full = count == (SLOT+1)'(DEPTH);
  assign empty      = count == '0;

  // BURSTS WHOSE HEADER IS NOT WHOLE
  // A burst's record is tentative until the write side has written its 19 header symbols (indices start
  // to start + 18). A burst cut by a full bank before that gives no decision, only its code-7 word, so
  // its record is turned into a closing in the clock after the cut: its code-7 word and its trail are
  // added to the trail of the record before it, which becomes the newest again, and the record is
  // freed. When that record is the head or the sum would pass 1023, the cut record stays as a closing
  // record of its own. The write side has taken the cut burst's symbols back out of its bank.
  // A burst started while the newest record is tentative waits in the stage until the header of that
  // record is whole or cut, so the record being freed is always the newest. Closing entries wait while
  // a burst is staged, since their words come after it. The stage holds at most one burst and empties at
  // most two clocks after that header is decided, by the symbol at index start + 18 or by the cut. The
  // staged burst's first symbol comes at least one beat, four clocks, after that symbol.
  logic [9:0] newest_trail;
  logic       merge;
  logic       push_record;
  logic       tentative;
  logic       cut_pending;
  logic       stage_valid;
  logic [5:0] stage_terminal;
  logic [9:0] stage_length;
  logic       stage_bank;
  logic       stage_touched;
  logic       stage_push;
  logic       burst_push;
  logic       direct_burst;
  logic [9:0] before_trail;               // trail of the record before the newest, a clock late
  logic [9:0] before_trail_next;
  logic       fold;
  logic       keep_cut;
  logic [9:0] fold_trail;

  assign burst_push   = push && !push_closing;
  assign direct_burst = burst_push && !tentative && !cut_pending && !stage_valid && !count_full;
  assign stage_push   = stage_valid && !tentative && !cut_pending;
  assign full         = count_full || stage_valid;

  // Decided on registered values alone, allowing for a closing in the same clock.
  assign fold       = cut_pending && count >= (SLOT+1)'(3)
                      && {1'b0, before_trail} + {1'b0, newest_trail} + 11'd2 <= 11'd1023;
  assign keep_cut   = cut_pending && !fold;
  assign fold_trail = before_trail + newest_trail + 10'd1 + 10'(push && push_closing);

  // CLOSINGS
  // A closing entry adds one to the trail of the newest record when that record is not the head, whose
  // trail the read side may already be giving out, and its trail is below 1023. Otherwise it takes a
  // record of its own. newest_trail is a copy of the newest record's trail.
  assign merge        = push_closing && !fold && count > (SLOT+1)'(1) && newest_trail != 10'h3FF;
  assign closing_room = !stage_valid && (fold || merge || !count_full);
  assign push_record  = (push && push_closing && !stage_valid && !fold && !merge && !count_full)
                        || direct_burst || stage_push;
  assign burst_pushed = direct_burst || stage_push;
  assign burst_slot   = tail_slot;

  // A host write of the pushed terminal in the push clock or the clock before marks the new record. The
  // write side loads the front end's state at the end of the push clock from a word formed a clock
  // earlier, so such a write reaches neither the memory word it reads nor the word it loads.
  logic       touch_held;
  logic [5:0] touch_held_terminal;
  logic       push_touched;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      touch_held <= 1'b0;
    end else begin
      touch_held <= host_touch;
    end
  end

  always_ff @(posedge clk) begin
    touch_held_terminal <= host_terminal;
  end

  assign push_touched = (host_touch && host_terminal == push_terminal)
                        || (touch_held && touch_held_terminal == push_terminal);

  // A staged burst keeps collecting host writes of its terminal until its record is written.
  logic       stage_touch_now;
  logic       record_closing;
  logic [5:0] record_terminal;
  logic [9:0] record_length;
  logic       record_bank;
  logic       record_touched;

  assign stage_touch_now = host_touch && host_terminal == stage_terminal;
  assign record_closing  = !stage_push && push_closing;
  assign record_terminal = stage_push ? stage_terminal : push_terminal;
  assign record_length   = stage_push ? stage_length : push_length;
  assign record_bank     = stage_push ? stage_bank : push_bank;
  assign record_touched  = stage_push ? stage_touched || stage_touch_now : push_touched;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tentative   <= 1'b0;
      cut_pending <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      cut_pending <= symbol_cut;
      if (burst_pushed) begin
        tentative <= 1'b1;
      end else if (abort_all || symbol_whole || symbol_cut) begin
        tentative <= 1'b0;
      end
      if (stage_push) begin
        stage_valid <= 1'b0;
      end else if (burst_push && !direct_burst && !stage_valid && !count_full) begin
        stage_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (burst_push && !direct_burst && !stage_valid) begin
      stage_terminal <= push_terminal;
      stage_length   <= push_length;
      stage_bank     <= push_bank;
      stage_touched  <= push_touched;
    end else if (stage_touch_now) begin
      stage_touched <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid     <= '0;
      closing   <= '0;
      bank      <= '0;
      aborted   <= '0;
      failed    <= '0;
      good      <= '0;
      complete  <= '0;
      saved     <= '0;
      committed <= '0;
      touched   <= '0;
      head      <= '0;
      count     <= '0;
      head_hot  <= DEPTH'(1);
      tail_hot  <= DEPTH'(1);
    end else begin
      // Drain and host writes
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (abort_all && valid[slot]) begin
          aborted[slot]  <= 1'b1;
          complete[slot] <= 1'b1;
        end
        if (host_touch && valid[slot] && terminal[slot] == host_terminal) begin
          touched[slot] <= 1'b1;
        end
      end

      // Symbol side
      if (symbol_abort) begin
        aborted[symbol_slot] <= 1'b1;
      end
      if (symbol_save && !complete[save_slot]) begin
        saved[save_slot]    <= 1'b1;
        complete[save_slot] <= 1'b1;
      end

      // Read side
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (head_hot[slot]) begin
          if (header_good) begin
            good[slot] <= 1'b1;
          end
          if (header_failed) begin
            failed[slot] <= 1'b1;
          end
          if (commit) begin
            committed[slot] <= 1'b1;
          end
          if (pop && valid[slot]) begin
            valid[slot] <= 1'b0;
          end
        end
      end
      if (pop && head_valid) begin
        head     <= head + SLOT'(1);
        head_hot <= next_hot;
      end

      // Push
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (push_record && tail_hot[slot]) begin
          valid[slot]     <= 1'b1;
          closing[slot]   <= record_closing;
          bank[slot]      <= record_bank;
          aborted[slot]   <= 1'b0;
          failed[slot]    <= 1'b0;
          good[slot]      <= 1'b0;
          complete[slot]  <= record_closing;
          saved[slot]     <= 1'b0;
          committed[slot] <= 1'b0;
          touched[slot]   <= record_touched;
        end
        // A burst cut before its header is whole
        if (fold && newest_hot[slot]) begin
          valid[slot] <= 1'b0;
        end
        if (keep_cut && newest_hot[slot]) begin
          closing[slot]  <= 1'b1;
          complete[slot] <= 1'b1;
        end
      end
      if (push_record) begin
        tail_hot <= {tail_hot[DEPTH-2:0], tail_hot[DEPTH-1]};
      end else if (fold) begin
        tail_hot <= newest_hot;
      end

      count <= count + (SLOT+1)'(push_record) - (SLOT+1)'(fold) - (SLOT+1)'(pop && head_valid);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (abort_all && valid[slot] && !complete[slot]) begin
        end_pointer[slot] <= bank_write_pointer[bank[slot]];
      end
    end
    if (symbol_save && !complete[save_slot]) begin
      state[save_slot]       <= symbol_state;
      end_pointer[save_slot] <= symbol_end;
    end
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (push_record && tail_hot[slot]) begin
        terminal[slot] <= record_terminal;
        length[slot]   <= record_length;
        trail[slot]    <= '0;
      end
      if (push && merge && newest_hot[slot]) begin
        trail[slot] <= newest_trail + 10'd1;
      end
      if (fold && before_hot[slot]) begin
        trail[slot] <= fold_trail;
      end
    end
    if (push_record) begin
      newest_trail <= '0;
    end else if (fold) begin
      newest_trail <= fold_trail;
    end else if (push && merge) begin
      newest_trail <= newest_trail + 10'd1;
    end
  end

  // The record before the newest changes its trail only while it is the newest, so a copy taken a
  // clock late is current whenever a cut is folded: the cut burst's record was written at least four
  // clocks before.
  always_comb begin
    before_trail_next = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      before_trail_next = before_trail_next | ({10{before_hot[slot]}} & trail[slot]);
    end
  end

  always_ff @(posedge clk) begin
    before_trail <= before_trail_next;
  end

  // CHECKS
  // A cut comes only from the tentative burst, and the record folded or kept is that burst's.
  logic [SLOT-1:0] cut_slot;

  always_ff @(posedge clk)
    if (symbol_cut)
      cut_slot <= symbol_slot;

  always @(posedge clk) begin
    if (symbol_cut)
      assert (tentative && !cut_pending);
    if (cut_pending)
      assert (valid[cut_slot] && newest_hot[cut_slot]);
    if (stage_push)
      assert (!push);
  end

  // SYMBOL SIDE VIEW
  assign symbol_suppressed = aborted[symbol_slot] || failed[symbol_slot] || complete[symbol_slot];
  assign symbol_bank       = bank[symbol_slot];
  assign save_bank         = bank[save_slot];

  // HEAD VIEW
  logic [DEPTH-1:0] pending_record;

  always_comb begin
    head_terminal = '0;
    head_length   = '0;
    head_end      = '0;
    head_state    = '0;
    head_trail    = '0;
    next_terminal = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      pending_record[slot] = valid[slot] && saved[slot] && good[slot] && !touched[slot] && !aborted[slot]
                             && !committed[slot];
      head_terminal = head_terminal | ({6{head_hot[slot]}} & terminal[slot]);
      head_length   = head_length | ({10{head_hot[slot]}} & length[slot]);
      head_end      = head_end | ({9{head_hot[slot]}} & end_pointer[slot]);
      head_state    = head_state | ({32{head_hot[slot]}} & state[slot]);
      head_trail    = head_trail | ({10{head_hot[slot]}} & trail[slot]);
      next_terminal = next_terminal | ({6{next_hot[slot]}} & terminal[slot]);
    end
  end

  assign head_valid          = (valid & head_hot) != '0;
  assign head_closing        = (closing & head_hot) != '0;
  assign head_bank           = (bank & head_hot) != '0;
  assign head_aborted        = (aborted & head_hot) != '0;
  assign head_complete       = (complete & head_hot) != '0;
  assign head_touched        = (touched & head_hot) != '0;
  assign head_commit_pending = (pending_record & head_hot) != '0;

  // NEXT VIEW
  assign next_valid    = (valid & next_hot) != '0 && count > (SLOT+1)'(1);
  assign next_closing  = (closing & next_hot) != '0;
  assign next_aborted  = (aborted & next_hot) != '0;

  // LOOKUP
  // The newest saved record of the terminal wins, unless its burst failed or was aborted. The record is
  // chosen a clock ahead, with the record saved in this clock taking part, and the choice is registered.
  // When the chosen record is taken out in that clock (host write, failed header, pop, abort), no other
  // record of the terminal is left usable, so the hit is checked again when the choice is used. The
  // lookup terminal and the records' terminals hold still in the two clocks before a burst starts.
  logic [DEPTH-1:0] open_record;      // valid, not closing, failed, aborted or touched
  logic [DEPTH-1:0] usable;
  logic [DEPTH-1:0] saving;
  logic [DEPTH-1:0] match;
  logic [DEPTH-1:0] below_head;       // slots past the wrap, newer than those from the head up
  logic [DEPTH-1:0] newer_match;
  logic [DEPTH-1:0] lookup_select;

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      open_record[slot] = valid[slot] && !closing[slot] && !failed[slot] && !aborted[slot] && !touched[slot];
      usable[slot]      = open_record[slot] && saved[slot];
      saving[slot]      = symbol_save && !complete[slot] && save_slot == SLOT'(slot);
      match[slot]       = open_record[slot] && (saved[slot] || saving[slot])
                          && terminal[slot] == lookup_terminal;
      below_head[slot]  = SLOT'(slot) < head;
    end
    for (int slot = 0; slot < DEPTH; slot++) begin
      newer_match[slot] = 1'b0;
      for (int other = 0; other < DEPTH; other++) begin
        if (other > slot) begin
          newer_match[slot] = newer_match[slot] || (match[other] && (below_head[other] || !below_head[slot]));
        end else if (other < slot) begin
          newer_match[slot] = newer_match[slot] || (match[other] && below_head[other] && !below_head[slot]);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_select <= '0;
    end else begin
      lookup_select <= match & ~newer_match;
    end
  end

  always_comb begin
    lookup_state = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      lookup_state = lookup_state | ({32{lookup_select[slot]}} & state[slot]);
    end
  end

  assign lookup_hit = (lookup_select & usable) != '0;

  // LIVE BURST VIEW
  assign live_pending  = valid[live_slot] && !closing[live_slot] && !complete[live_slot]
                         && !aborted[live_slot] && !failed[live_slot] && !touched[live_slot];
  assign live_terminal = terminal[live_slot];

endmodule
