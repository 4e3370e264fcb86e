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
  // A granted request reaches the macro one clock after its grant, so the data multiplexer
  // switches on flops and not on the decode of the burst sides.
  logic       read_q;
  logic       write_q;
  logic       writer_q;
  logic       reader_q;
  logic [5:0] address_q;

  always_ff @(posedge clk or negedge rst_n) begin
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

  // Write data is taken a clock after the grant, so every source must hold its word over that
  // clock. The write side keeps it until its record leaves the queue, the read side writes back
  // only while nothing is in flight, and the host keeps it until its acknowledge has crossed back.
  logic [31:0] previous_writer_data;
  logic [31:0] previous_reader_data;
  logic [63:0] previous_host_data;

  always_ff @(posedge clk) begin
    previous_writer_data <= writer_data;
    previous_reader_data <= reader_data;
    previous_host_data   <= host_data;
  end

  always @(posedge clk) begin
    if (write_q && writer_q) begin
      assert (writer_data == previous_writer_data);
    end
    if (write_q && reader_q) begin
      assert (reader_data == previous_reader_data);
    end
    if (write_q && !writer_q && !reader_q) begin
      assert (host_data == previous_host_data);
    end
  end

  // PORT
  // The write side owns the front-end half and the read side the carrier half.
  logic [63:0] data;
  logic [3:0]  lanes;

  assign data[31:0]  = writer_q ? writer_data : host_data[31:0];
  assign data[63:32] = reader_q ? reader_data : host_data[63:32];
  assign lanes       = writer_q ? 4'b0011 : reader_q ? 4'b1100 : 4'hF;

  sram_64x64 u_sram (
    .clk         (clk),
    .test_en     (test_en),
    .read        (read_q),
    .write       (write_q),
    .address     (address_q),
    .write_data  (data),
    .write_lanes (lanes),
    .read_data   (read_data)
  );

endmodule
