// Single-port 64x64 SRAM with registered inputs and captured outputs.
module sram_64x64 (
  input  logic        clk,
  input  logic        rst_n,             // core reset, taken by the memory enable only
  input  logic        test_en,
  input  logic        read,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [63:0] write_data,
  input  logic [3:0]  write_lanes,       // 16-bit lanes written
  output logic [63:0] read_data
);

  // INPUT REGISTERS
  logic        enable_q;
  logic        read_q;
  logic        write_q;
  logic [5:0]  address_q;
  logic [63:0] data_q;
  logic [3:0]  lanes_q;
  logic [63:0] mask;

  // The controls have no reset. rst_n stops the core clock, and an access made pending by the last edge
  // that passes the gate is then held, whole, for the first edge after the release. Only the memory
  // enable takes rst_n, so at that last edge one flop decides between the whole access and none. A
  // request that the same edge left in the store's request registers is dropped at the first edge
  // after the release, where rst_n is still low.
  always_ff @(posedge clk) begin
    enable_q <= (read || write) && rst_n;
    read_q   <= read;
    write_q  <= write;
  end

  // Address and data load only on an access. They share the macro's clock net, because a gated clock
  // here raced the macro's own edge in zero-delay simulation and left the gate enable too little time.
  always_ff @(posedge clk) begin
    if (read || write) begin
      address_q <= address;
      data_q    <= write_data;
      lanes_q   <= write_lanes;
    end
  end

  assign mask = {{16{lanes_q[3]}}, {16{lanes_q[2]}}, {16{lanes_q[1]}}, {16{lanes_q[0]}}};

  // MACRO
  // A read together with a write returns the new word (write-through).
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
    .A_BM        (mask),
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
  // The macro holds DOUT between reads, so the capture runs every cycle and needs no enable.
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
