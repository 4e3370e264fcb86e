// Read side of burst control, from the tap load to the write-back.
module burst_reader #(
  parameter int DEPTH = 16
) (
  input  logic            clk,
  input  logic            rst_n,

  // BURST QUEUE
  input  logic            head_valid,
  input  logic            head_closing,
  input  logic [5:0]      head_terminal,
  input  logic [9:0]      head_length,
  input  logic            head_bank,
  input  logic            head_aborted,
  input  logic            head_complete,
  input  logic [8:0]      head_end,
  input  logic            head_touched,
  input  logic            head_commit_pending,
  input  logic [9:0]      head_trail,
  output logic            header_good,
  output logic            header_failed,
  output logic            pop,
  input  logic            next_valid,
  input  logic            next_closing,
  input  logic [5:0]      next_terminal,
  input  logic            next_aborted,
  input  logic            prepared_valid,    // the write side's next entry, not yet started
  input  logic [5:0]      prepared_terminal,

  // SYMBOL BUFFER
  output logic            read_request,
  output logic            read_bank,
  input  logic            read_grant,
  input  logic [1:0][8:0] read_pointer,
  input  logic [1:0][8:0] write_pointer,
  output logic            release_valid,
  output logic            release_bank,
  output logic [8:0]      release_pointer,

  // DATAPATH
  output logic            rd_start,
  output logic            rd_valid,
  output logic            rd_clear,
  output logic [1:0]      rd_kind,
  output logic [2:0]      rd_mod,
  output logic            rd_first,
  output logic            rd_last,
  output logic            tap_load,
  output logic            carrier_load,
  output logic            hdr_start,
  output logic            quad_valid,
  output logic [1:0]      quad_rot,
  input  logic            out_valid,
  input  logic            datapath_busy,
  input  logic            hdr_done,
  input  logic            hdr_ok,
  input  logic [2:0]      hdr_mod,
  input  logic [1:0]      hdr_rot,

  // DECISIONS
  input  logic [4:0]      fifo_level,
  output logic            closing_push,
  output logic [25:0]     closing_word,
  output logic [2:0]      burst_mod,

  // TAP AND STATE STORES
  output logic            tap_read,
  output logic            tap_write,
  output logic [5:0]      tap_terminal,
  input  logic            tap_grant,
  output logic            state_read,
  output logic            state_write,
  output logic [5:0]      state_terminal,
  input  logic            state_grant,

  // CAPTURE REGISTER USE BY OTHERS
  input  logic            tap_clobber,
  input  logic            tap_written,
  input  logic [5:0]      tap_written_terminal,
  input  logic            state_clobber,
  input  logic            state_written,
  input  logic [5:0]      state_written_terminal,

  // EVENTS
  output logic            good_event,
  output logic            failure_event,
  output logic            busy
);

  localparam int HEADER_END = 18;       // read index of payload symbol 2, whose slot outputs header 15
  localparam int PAYLOAD    = 19;       // read index whose slot outputs payload 0

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    SLOTS,
    HEADER,
    DRAIN,
    CLOSE,
    WRITEBACK,
    FINISH
  } state_t;

  state_t state;

  // SLOT PHASE
  // rd_start is high in the cycles where phase is 0. A symbol is read at phase 0 or 1,
  // so a write to the same bank costs no slot.
  logic [1:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase    <= '0;
      rd_start <= 1'b0;
    end else begin
      phase    <= phase + 2'd1;
      rd_start <= phase == 2'd3;
    end
  end

  // BURST COUNTERS
  logic [10:0] fetch_index;
  logic [10:0] slot_index;
  logic [10:0] last_index;
  logic        fetched;
  logic [4:0]  in_flight;
  logic [1:0]  quiet;
  logic [2:0]  mod;
  logic        close_good;
  logic        drained;

  assign last_index = 11'(HEADER_END) + 11'(head_length);
  assign drained    = !fetched && quiet == 2'd3 && in_flight == 5'd0 && !datapath_busy && !out_valid;

  // SYMBOL FETCH
  logic [8:0] limit;
  logic       available;
  logic       payload;
  logic       room;
  logic       fetch;

  assign limit   = head_complete ? head_end : write_pointer[head_bank];
  assign payload = fetch_index >= 11'(PAYLOAD);

  // Both flags lag one clock. That is safe because one read is made a slot, and a push
  // from the datapath moves a symbol from in_flight to the FIFO level.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      available <= 1'b0;
      room      <= 1'b0;
    end else begin
      available <= read_pointer[head_bank] != limit && !fetch;
      room      <= fifo_level + in_flight <= 5'(DEPTH - 2);
    end
  end

  assign read_request = state == SLOTS && !phase[1] && !fetched && available && !head_aborted
                        && (!payload || room);
  assign read_bank    = head_bank;
  assign fetch        = read_request && read_grant;

  // PREFETCH REGISTERS
  // The capture flops of the tap macros and of S keep the last word read, so a word read
  // early stays valid until another read or a write to its terminal.
  logic       tap_held;
  logic [5:0] tap_held_terminal;
  logic [1:0] tap_age;
  logic       carrier_held;
  logic [5:0] carrier_held_terminal;
  logic [1:0] carrier_age;
  logic       taps_ready;
  logic       carrier_ready;
  logic       tap_fetch;
  logic       carrier_fetch;
  logic       prefetch_time;
  logic       target_valid;
  logic [5:0] target_terminal;
  logic       tap_through;
  logic       carrier_through;
  logic       tap_written_done;
  logic       state_written_done;

  assign prefetch_time   = state == SLOTS || state == HEADER || state == DRAIN || state == CLOSE
                           || state == FINISH;
  // The next record, or before it starts the write side's prepared entry, is prefetched.
  always_comb begin
    target_valid    = head_valid;
    target_terminal = head_terminal;
    if (state != LOAD) begin
      target_valid    = next_valid ? !next_closing && !next_aborted : prepared_valid;
      target_terminal = next_valid ? next_terminal : prepared_terminal;
    end
  end

  assign taps_ready    = tap_held && tap_held_terminal == head_terminal && tap_age == 2'd3;
  assign carrier_ready = carrier_held && carrier_held_terminal == head_terminal && carrier_age == 2'd3;

  assign tap_fetch     = (state == LOAD || prefetch_time) && target_valid
                         && !(tap_held && tap_held_terminal == target_terminal);
  assign carrier_fetch = (state == LOAD || prefetch_time) && target_valid
                         && !(carrier_held && carrier_held_terminal == target_terminal);

  // A write-back reads its word back unless that would evict another terminal's prefetch.
  assign tap_through     = !(tap_held && tap_held_terminal != head_terminal);
  assign carrier_through = !(carrier_held && carrier_held_terminal != head_terminal);

  always_comb begin
    tap_read       = tap_fetch;
    tap_write      = 1'b0;
    tap_terminal   = target_terminal;
    state_read     = carrier_fetch;
    state_write    = 1'b0;
    state_terminal = target_terminal;
    // A host write of the terminal marks the record, and no write-back request follows the mark.
    if (state == WRITEBACK) begin
      tap_write      = !tap_written_done && !head_touched;
      tap_read       = !tap_written_done && !head_touched && tap_through;
      tap_terminal   = head_terminal;
      state_write    = !state_written_done && !head_touched;
      state_read     = !state_written_done && !head_touched && carrier_through;
      state_terminal = head_terminal;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_held     <= 1'b0;
      tap_age      <= '0;
      carrier_held <= 1'b0;
      carrier_age  <= '0;
    end else begin
      if (tap_age != 2'd3) begin
        tap_age <= tap_age + 2'd1;
      end
      if (carrier_age != 2'd3) begin
        carrier_age <= carrier_age + 2'd1;
      end

      if (tap_read && tap_grant) begin
        tap_held <= 1'b1;
        tap_age  <= '0;
      end else if (tap_clobber || (tap_written && tap_written_terminal == tap_held_terminal)) begin
        tap_held <= 1'b0;
      end

      if (state_read && state_grant) begin
        carrier_held <= 1'b1;
        carrier_age  <= '0;
      end else if (state_clobber || (state_written && state_written_terminal == carrier_held_terminal)) begin
        carrier_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tap_read && tap_grant) begin
      tap_held_terminal <= tap_terminal;
    end
    if (state_read && state_grant) begin
      carrier_held_terminal <= state_terminal;
    end
  end

  // SEQUENCE
  logic load_now;
  logic close_now;
  logic finish_ready;
  logic finish_seen;
  logic trail_now;
  logic finish_now;
  logic writeback_done;
  logic [9:0] trail_left;

  // A record's trail of closing words goes out after its own words, one a clock while the decision FIFO
  // has room, and the record leaves the queue after the last of them. The trail is taken in IDLE, since
  // a record's trail no longer changes once it is the head. finish_ready stays high in FINISH once it
  // has risen, so the words wait for its registered copy and take no path from the queue's records.
  assign load_now     = state == LOAD && !head_aborted && taps_ready && carrier_ready && drained;
  assign close_now    = state == CLOSE && drained && fifo_level < 5'(DEPTH);
  assign finish_ready = state == FINISH && head_complete && !head_commit_pending;
  assign trail_now    = state == FINISH && finish_seen && trail_left != 10'd0 && fifo_level < 5'(DEPTH);
  assign finish_now   = finish_ready && trail_left == 10'd0;

  assign closing_push    = close_now || trail_now;
  assign closing_word    = {1'b1, 3'd7, 22'h0};
  assign burst_mod       = mod;
  assign pop             = finish_now;
  assign release_valid   = finish_now && !head_closing;
  assign release_bank    = head_bank;
  assign release_pointer = head_end;
  assign writeback_done  = state == WRITEBACK
                           && (head_touched || ((tap_written_done || (tap_write && tap_grant))
                                                && (state_written_done || (state_write && state_grant))));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= IDLE;
      fetch_index        <= '0;
      slot_index         <= '0;
      fetched            <= 1'b0;
      in_flight          <= '0;
      quiet              <= '0;
      mod                <= '0;
      close_good         <= 1'b0;
      tap_written_done   <= 1'b0;
      state_written_done <= 1'b0;
      header_good        <= 1'b0;
      header_failed      <= 1'b0;
      quad_valid         <= 1'b0;
      quad_rot           <= '0;
      tap_load           <= 1'b0;
      carrier_load       <= 1'b0;
      hdr_start          <= 1'b0;
      good_event         <= 1'b0;
      failure_event      <= 1'b0;
      finish_seen        <= 1'b0;
      trail_left         <= '0;
    end else begin
      header_good   <= 1'b0;
      header_failed <= 1'b0;
      quad_valid    <= 1'b0;
      tap_load      <= 1'b0;
      carrier_load  <= 1'b0;
      hdr_start     <= 1'b0;
      good_event    <= 1'b0;
      failure_event <= 1'b0;
      finish_seen   <= finish_ready;
      if (trail_now) begin
        trail_left <= trail_left - 10'd1;
      end

      // Symbols in flight and quiet time
      in_flight <= in_flight + 5'(fetch && payload) - 5'(out_valid);
      if (rd_start && rd_valid) begin
        quiet <= '0;
      end else if (quiet != 2'd3) begin
        quiet <= quiet + 2'd1;
      end
      if (fetch) begin
        fetched     <= 1'b1;
        slot_index  <= fetch_index;
        fetch_index <= fetch_index + 11'd1;
      end else if (phase == 2'd3) begin
        fetched <= 1'b0;
      end

      case (state)
        IDLE: begin
          fetch_index        <= '0;
          trail_left         <= head_trail;
          close_good         <= 1'b0;
          tap_written_done   <= 1'b0;
          state_written_done <= 1'b0;
          if (head_valid && head_closing) begin
            state <= CLOSE;
          end else if (head_valid) begin
            state <= LOAD;
          end
        end

        LOAD: begin
          if (head_aborted) begin
            state <= CLOSE;
          end else if (load_now) begin
            tap_load        <= 1'b1;
            carrier_load    <= 1'b1;
            hdr_start       <= 1'b1;
            state           <= SLOTS;
          end
        end

        SLOTS: begin
          if (fetch && fetch_index == 11'(HEADER_END)) begin
            state <= HEADER;
          end else if (fetch && fetch_index == last_index) begin
            state <= DRAIN;
          end else if (head_aborted && !fetch) begin
            state <= CLOSE;
          end
        end

        // Bubbles until the header decoder answers
        HEADER: begin
          if (hdr_done) begin
            if (hdr_ok && !head_aborted) begin
              header_good <= 1'b1;
              quad_valid  <= 1'b1;
              quad_rot    <= hdr_rot;
              mod         <= hdr_mod;
              // A header-only burst closes with a code-7 word but is trained and counted.
              close_good  <= head_length == 10'd0;
              state       <= SLOTS;
              if (head_length == 10'd0) begin
                state <= CLOSE;
              end
            end else begin
              header_failed <= !hdr_ok;
              failure_event <= !hdr_ok;
              state         <= CLOSE;
            end
          end
        end

        DRAIN: begin
          if (drained) begin
            good_event <= 1'b1;
            state      <= WRITEBACK;
            if (head_touched || head_aborted) begin
              state <= FINISH;
            end
          end
        end

        CLOSE: begin
          if (close_now) begin
            good_event <= close_good && !head_aborted;
            state      <= FINISH;
            if (close_good && !head_aborted && !head_touched) begin
              state <= WRITEBACK;
            end
          end
        end

        WRITEBACK: begin
          if (tap_write && tap_grant) begin
            tap_written_done <= 1'b1;
          end
          if (state_write && state_grant) begin
            state_written_done <= 1'b1;
          end
          if (writeback_done) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          if (finish_now) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // SLOT OUTPUTS
  // Tags describe the symbol that the FIR outputs from this slot, three reads earlier.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_clear <= 1'b0;
      rd_kind  <= '0;
      rd_mod   <= '0;
      rd_first <= 1'b0;
      rd_last  <= 1'b0;
    end else begin
      rd_valid <= 1'b0;
      rd_clear <= 1'b0;
      rd_kind  <= '0;
      rd_mod   <= '0;
      rd_first <= 1'b0;
      rd_last  <= 1'b0;
      if (phase == 2'd3 && fetched) begin
        rd_valid <= 1'b1;
        rd_clear <= slot_index == 11'd0;
        if (slot_index >= 11'(PAYLOAD)) begin
          rd_kind  <= 2'd2;
          rd_mod   <= mod;
          rd_first <= slot_index == 11'(PAYLOAD);
          rd_last  <= slot_index == last_index;
        end else if (slot_index >= 11'd3) begin
          rd_kind <= 2'd1;
        end
      end
    end
  end

  assign busy = state != IDLE;

endmodule
