// Single-port 256x48 SRAM with registered inputs and captured outputs.
module sram_256x48 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [47:0] write_data,
  output logic [47:0] read_data
);

  // INPUT REGISTERS
  logic        enable_q;
  logic        read_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [47:0] data_q;

  // The controls have no reset. rst_n stops the core clock, and an access made pending by the last edge
  // that passes the gate is then held, whole, for the first edge after the release, so no edge at the
  // macro meets a control that the reset changes.
  always_ff @(posedge clk) begin
    enable_q <= read || write;
    read_q   <= read;
    write_q  <= write;
  end

  // Address and data load only on an access. They share the macro's clock net, because a gated clock
  // here raced the macro's own edge in zero-delay simulation and left the gate enable too little time.
  always_ff @(posedge clk) begin
    if (read || write) begin
      address_q <= address;
      data_q    <= write_data;
    end
  end

  // MACRO
  logic [47:0] macro_data;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable_q),
    .A_WEN       (write_q),
    .A_REN       (read_q),
    .A_ADDR      (address_q),
    .A_DIN       (data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (48'd0),
    .A_BIST_BM   (48'd0)
  );

  // OUTPUT CAPTURE
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
