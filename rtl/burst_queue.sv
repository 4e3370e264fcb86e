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

  // SYMBOL SIDE
  input  logic [$clog2(DEPTH)-1:0] symbol_slot,
  input  logic            symbol_abort,
  input  logic [$clog2(DEPTH)-1:0] save_slot,
  input  logic            symbol_save,
  input  logic [31:0]     symbol_state,
  input  logic [8:0]      symbol_end,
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

  assign tail_slot  = head + count[SLOT-1:0];
  assign next_hot   = {head_hot[DEPTH-2:0], head_hot[DEPTH-1]};
  assign newest_hot = {tail_hot[0], tail_hot[DEPTH-1:1]};
  assign full       = count == (SLOT+1)'(DEPTH);
  assign empty     = count == '0;

  // CLOSINGS
  // A closing entry adds one to the trail of the newest record when that record is not the head, whose
  // trail the read side may already be giving out, and its trail is below 1023. Otherwise it takes a
  // record of its own. newest_trail is a copy of the newest record's trail.
  logic [9:0] newest_trail;
  logic       merge;
  logic       push_record;

  assign merge        = push_closing && count > (SLOT+1)'(1) && newest_trail != 10'h3FF;
  assign closing_room = merge || !full;
  assign push_record  = push && !merge && !full;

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
          closing[slot]   <= push_closing;
          bank[slot]      <= push_bank;
          aborted[slot]   <= 1'b0;
          failed[slot]    <= 1'b0;
          good[slot]      <= 1'b0;
          complete[slot]  <= push_closing;
          saved[slot]     <= 1'b0;
          committed[slot] <= 1'b0;
          touched[slot]   <= push_touched;
        end
      end
      if (push_record) begin
        tail_hot <= {tail_hot[DEPTH-2:0], tail_hot[DEPTH-1]};
      end

      count <= count + (SLOT+1)'(push_record) - (SLOT+1)'(pop && head_valid);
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
        terminal[slot] <= push_terminal;
        length[slot]   <= push_length;
        trail[slot]    <= '0;
      end
      if (push && merge && newest_hot[slot]) begin
        trail[slot] <= newest_trail + 10'd1;
      end
    end
    if (push_record) begin
      newest_trail <= '0;
    end else if (push && merge) begin
      newest_trail <= newest_trail + 10'd1;
    end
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
