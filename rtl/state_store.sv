// Per-terminal loop state in one 64x64 macro, shared by the two burst sides and the host.
module state_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  // WRITE SIDE (front-end half, first priority)
  input  logic        writer_read,
  input  logic        writer_write,
  input  logic [5:0]  writer_terminal,
  input  logic [31:0] writer_data,

  // READ SIDE (carrier half, with burst_read the written word is read back)
  input  logic        reader_read,
  input  logic        reader_write,
  input  logic [5:0]  reader_terminal,
  input  logic [31:0] reader_data,
  output logic        reader_grant,

  // HOST
  input  logic        host_read,
  input  logic        host_write,
  input  logic [5:0]  host_terminal,
  input  logic [63:0] host_data,
  output logic        host_grant,

  output logic [63:0] read_data
);

  // ARBITRATION
  logic writer_access;
  logic reader_access;

  assign writer_access = writer_read || writer_write;
  assign reader_grant  = !writer_access;
  assign reader_access = (reader_read || reader_write) && reader_grant;
  assign host_grant    = (host_read || host_write) && !writer_access && !reader_access;

  // REQUEST REGISTERS
  // A granted request and its write data are registered in the grant clock and reach the macro one
  // clock later, so the wrapper loads only from flops. These registers have no asynchronous reset,
  // because the wrapper loads them at the last edge before rst_n stops the clock, and a clear racing
  // that edge could mix one request's write with another's lanes, address or data.
  logic        read_q;
  logic        write_q;
  logic        writer_q;
  logic        reader_q;
  logic [5:0]  address_q;
  logic [63:0] data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q   <= 1'b0;
      write_q  <= 1'b0;
      writer_q <= 1'b0;
      reader_q <= 1'b0;
    end else begin
      read_q   <= writer_read || (reader_access && reader_read) || (host_grant && host_read);
      write_q  <= writer_write || (reader_access && reader_write) || (host_grant && host_write);
      writer_q <= writer_access;
      reader_q <= reader_access;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= host_terminal;
    if (writer_access) begin
      address_q <= writer_terminal;
    end else if (reader_access) begin
      address_q <= reader_terminal;
    end
  end

  // The write side owns the front-end half and the read side the carrier half.
  always_ff @(posedge clk) begin
    data_q[31:0]  <= writer_access ? writer_data : host_data[31:0];
    data_q[63:32] <= reader_access ? reader_data : host_data[63:32];
  end

  // PORT
  logic [3:0] lanes;

  assign lanes = writer_q ? 4'b0011 : reader_q ? 4'b1100 : 4'hF;

  sram_64x64 u_sram (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (test_en),
    .read        (read_q),
    .write       (write_q),
    .address     (address_q),
    .write_data  (data_q),
    .write_lanes (lanes),
    .read_data   (read_data)
  );

endmodule
