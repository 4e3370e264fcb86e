// Four-entry burst map FIFO, each entry tagged with its frame.
module map_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        open,
  input  logic        map_valid,
  input  logic [31:0] map_data,
  output logic        map_ready,
  input  logic [1:0]  frame_tag,
  input  logic        pop,
  input  logic        blocked_beat,
  input  logic [15:0] beat_index,
  output logic        head_valid,
  output logic [31:0] head_data,
  output logic [1:0]  head_tag,
  output logic        head_missed,
  output logic [2:0]  level
);

  // STORAGE
  logic [3:0][31:0] entry_data;
  logic [3:0][1:0]  entry_tag;
  logic [1:0]       head;
  logic [1:0]       tail;
  logic             push;
  logic             remove;
  logic [2:0]       level_next;

  assign push   = map_valid && map_ready;
  assign remove = pop && head_valid;

  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[tail] <= map_data;
      entry_tag[tail]  <= frame_tag;
    end
  end

  assign level_next = level + 3'(push) - 3'(remove);

  // MISSED STARTS
  // An entry is marked when its start beat is taken while the write side waits for room in the burst
  // queue. The push that fills a slot clears its mark, so the mark needs no reset.
  logic [3:0] entry_hit;
  logic [3:0] entry_missed;

  for (genvar entry = 0; entry < 4; entry++) begin : g_missed
    assign entry_hit[entry] = blocked_beat && entry_tag[entry] == frame_tag
                              && entry_data[entry][25:10] == beat_index;

    always_ff @(posedge clk) begin
      if (push && tail == 2'(entry)) begin
        entry_missed[entry] <= 1'b0;
      end else if (entry_hit[entry]) begin
        entry_missed[entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head      <= '0;
      tail      <= '0;
      level     <= '0;
      map_ready <= 1'b0;
    end else begin
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (remove) begin
        head <= head + 2'd1;
      end
      level     <= level_next;
      map_ready <= open && level_next < 3'd4;
    end
  end

  // HEAD
  assign head_valid = level != 3'd0;
  assign head_data  = entry_data[head];
  assign head_tag   = entry_tag[head];
  assign head_missed = entry_missed[head] || entry_hit[head];

endmodule
