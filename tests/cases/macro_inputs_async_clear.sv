// Symbol bank wrapper whose macro inputs do not all change on the macro's clock edge.
module sram_256x48 (
  input  logic        clk,
  input  logic        rst_n = 1'b1,   // high when left unconnected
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

  // Cleared by rst_n at any phase of the macro's clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      read_q   <= 1'b0;
      write_q  <= 1'b0;
    end else begin
      enable_q <= read || write;
      read_q   <= read;
      write_q  <= write;
    end
  end

  // Loaded on a gated clock, a net other than the macro's
  logic input_clk;

  clock_gate u_input_gate (
    .clk     (clk),
    .enable  (read || write),
    .test_en (test_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk) begin
    address_q <= address;
    data_q    <= write_data;
  end

  // MACRO
  // A_REN passes through a gate after its register.
  logic [47:0] macro_data;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable_q),
    .A_WEN       (write_q),
    .A_REN       (read_q && !write_q),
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
