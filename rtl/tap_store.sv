// Per-terminal equalizer taps in six 64x64 macros, two taps a word.
module tap_store #(
  parameter int TAPS = 12
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_en,

  // BURST SIDE
  input  logic                burst_read,
  input  logic                burst_write,       // with burst_read, the written word is read back
  input  logic [5:0]          burst_terminal,
  output logic                burst_grant,
  input  logic [TAPS*32-1:0]  tap_state,
  output logic [TAPS*32-1:0]  tap_load_data,

  // HOST SIDE
  input  logic                host_request,
  input  logic                host_hold,         // host sequence owns the port
  input  logic                host_write,
  input  logic [2:0]          host_memory,
  input  logic [5:0]          host_terminal,
  input  logic [1:0]          host_lane,
  input  logic [15:0]         host_write_data,
  output logic                host_grant,
  output logic [15:0]         host_read_data
);

  localparam int MACROS = 6;

  // ARBITRATION
  logic burst_access;

  assign burst_grant  = !host_hold;
  assign burst_access = (burst_read || burst_write) && burst_grant;
  assign host_grant   = host_request && !burst_access;

  // REQUEST REGISTERS
  // A granted request reaches the macros one clock after its grant. The data and address
  // multiplexers of all six macros then switch on flops, and the read side's decode ends here.
  // These registers have no asynchronous reset, because the wrappers load them at the last edge
  // before rst_n stops the clock, and a clear racing that edge could mix one request's write with
  // another's address, lanes or data.
  logic        burst_read_q;
  logic        burst_write_q;
  logic [5:0]  burst_terminal_q;
  logic        host_grant_q;
  logic        host_write_q;
  logic [2:0]  host_memory_q;
  logic [5:0]  host_terminal_q;
  logic [3:0]  host_lanes_q;
  logic [15:0] host_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_read_q  <= 1'b0;
      burst_write_q <= 1'b0;
      host_grant_q  <= 1'b0;
    end else begin
      burst_read_q  <= burst_access && burst_read;
      burst_write_q <= burst_access && burst_write;
      host_grant_q  <= host_grant;
    end
  end

  always_ff @(posedge clk) begin
    burst_terminal_q <= burst_terminal;
    host_write_q     <= host_write;
    host_memory_q    <= host_memory;
    host_terminal_q  <= host_terminal;
    host_lanes_q     <= 4'b0001 << host_lane;
    host_data_q      <= host_write_data;
  end

  // WORD PACKING
  // Tap k sits in macro k/2, in bits [31:0] for even k and [63:32] for odd k.
  logic [MACROS-1:0][63:0] stored_word;
  logic [MACROS-1:0][63:0] captured;

  for (genvar half = 0; half < 2 * MACROS; half++) begin : g_tap
    if (half < TAPS) begin : g_used
      assign stored_word[half / 2][32 * (half % 2) +: 32] = tap_state[32 * half +: 32];
      assign tap_load_data[32 * half +: 32]               = captured[half / 2][32 * (half % 2) +: 32];
    end else begin : g_spare
      assign stored_word[half / 2][32 * (half % 2) +: 32] = 32'h0;
    end
  end

  // The wrappers take the taps from a copy made every clock, so a write-back carries the taps of its
  // grant clock. The equalizer's own tap registers are cleared asynchronously by rst_n.
  logic [MACROS-1:0][63:0] stored_word_q;

  always_ff @(posedge clk) begin
    stored_word_q <= stored_word;
  end

  // MACROS
  for (genvar index = 0; index < MACROS; index++) begin : g_macro
    logic host_select;

    assign host_select = host_grant_q && host_memory_q == index;

    sram_64x64 u_sram (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_en     (test_en),
      .read        (burst_read_q || (host_select && !host_write_q)),
      .write       (burst_write_q || (host_select && host_write_q)),
      .address     (host_select ? host_terminal_q : burst_terminal_q),
      .write_data  (host_select ? {4{host_data_q}} : stored_word_q[index]),
      .write_lanes (host_select ? host_lanes_q : 4'hF),
      .read_data   (captured[index])
    );
  end

  // HOST READ LANE
  // The host path is 16 bits wide each way, so a word crosses in four transfers. The lane is
  // registered here, a clock after host_lane selects it, because T0 to T5 are spread over the die.
  logic [63:0] host_word;

  assign host_word = host_memory < 3'd6 ? captured[host_memory] : 64'h0;

  always_ff @(posedge clk) begin
    host_read_data <= host_word[16 * host_lane +: 16];
  end

endmodule
