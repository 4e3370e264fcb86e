// Tap and state wrapper whose write enable takes the core reset in place of its memory enable.
module sram_64x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        read,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [63:0] write_data,
  input  logic [3:0]  write_lanes,
  output logic [63:0] read_data
);

  // INPUT REGISTERS
  logic        enable_q;
  logic        read_q;
  logic        write_q;
  logic [5:0]  address_q;
  logic [63:0] data_q;
  logic [3:0]  lanes_q;

  // A request that the store took at the last edge before the clock stops reaches the macro at the
  // first edge after the release, and a write can be loaded with its enable but without A_WEN.
  always_ff @(posedge clk) begin
    enable_q <= read || write;
    read_q   <= read;
    write_q  <= write && rst_n;
  end

  always_ff @(posedge clk) begin
    if (read || write) begin
      address_q <= address;
      data_q    <= write_data;
      lanes_q   <= write_lanes;
    end
  end

  // MACRO
  logic [63:0] macro_data;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable_q),
    .A_WEN       (write_q),
    .A_REN       (read_q),
    .A_ADDR      (address_q),
    .A_DIN       (data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({{16{lanes_q[3]}}, {16{lanes_q[2]}}, {16{lanes_q[1]}}, {16{lanes_q[0]}}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (6'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // OUTPUT CAPTURE
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
