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
  logic [SLOT-1:0]        next;
  logic [SLOT:0]          count;

  assign tail_slot = head + count[SLOT-1:0];
  assign next      = head + SLOT'(1);
  assign full      = count == (SLOT+1)'(DEPTH);
  assign empty     = count == '0;

  // CLOSINGS
  // A closing entry adds one to the trail of the newest record when that record is not the head, whose
  // trail the read side may already be giving out, and its trail is below 1023. Otherwise it takes a
  // record of its own. Closing entries therefore take at most two records, both at the head, and every
  // other record is a started burst.
  logic [SLOT-1:0] newest;
  logic            merge;
  logic            push_record;

  assign newest       = tail_slot - SLOT'(1);
  assign merge        = push_closing && count > (SLOT+1)'(1) && trail[newest] != 10'h3FF;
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
      if (header_good) begin
        good[head] <= 1'b1;
      end
      if (header_failed) begin
        failed[head] <= 1'b1;
      end
      if (commit) begin
        committed[head] <= 1'b1;
      end
      if (pop && valid[head]) begin
        valid[head] <= 1'b0;
        head        <= head + SLOT'(1);
      end

      // Push
      if (push_record) begin
        valid[tail_slot]     <= 1'b1;
        closing[tail_slot]   <= push_closing;
        bank[tail_slot]      <= push_bank;
        aborted[tail_slot]   <= 1'b0;
        failed[tail_slot]    <= 1'b0;
        good[tail_slot]      <= 1'b0;
        complete[tail_slot]  <= push_closing;
        saved[tail_slot]     <= 1'b0;
        committed[tail_slot] <= 1'b0;
        touched[tail_slot]   <= push_touched;
      end

      count <= count + (SLOT+1)'(push_record) - (SLOT+1)'(pop && valid[head]);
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
    if (push_record) begin
      terminal[tail_slot] <= push_terminal;
      length[tail_slot]   <= push_length;
      trail[tail_slot]    <= '0;
    end
    if (push && merge) begin
      trail[newest] <= trail[newest] + 10'd1;
    end
  end

  // SYMBOL SIDE VIEW
  assign symbol_suppressed = aborted[symbol_slot] || failed[symbol_slot] || complete[symbol_slot];
  assign symbol_bank       = bank[symbol_slot];
  assign save_bank         = bank[save_slot];

  // HEAD VIEW
  assign head_valid          = valid[head];
  assign head_closing        = closing[head];
  assign head_terminal       = terminal[head];
  assign head_length         = length[head];
  assign head_bank           = bank[head];
  assign head_aborted        = aborted[head];
  assign head_complete       = complete[head];
  assign head_end            = end_pointer[head];
  assign head_touched        = touched[head];
  assign head_state          = state[head];
  assign head_trail          = trail[head];
  assign head_commit_pending = valid[head] && saved[head] && good[head] && !touched[head]
                               && !aborted[head] && !committed[head];

  // NEXT VIEW
  assign next_valid    = valid[next] && count > (SLOT+1)'(1);
  assign next_closing  = closing[next];
  assign next_terminal = terminal[next];
  assign next_aborted  = aborted[next];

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
