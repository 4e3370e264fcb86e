// State store whose request registers rst_n clears and whose write data come straight from the sources.
module state_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        writer_read,
  input  logic        writer_write,
  input  logic [5:0]  writer_terminal,
  input  logic [31:0] writer_data,
  input  logic        reader_read,
  input  logic        reader_write,
  input  logic [5:0]  reader_terminal,
  input  logic [31:0] reader_data,
  output logic        reader_grant,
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
  // Cleared by rst_n at any phase of the clock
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

  // PORT
  // The wrapper takes the data from the sources a clock after the grant.
  logic [63:0] data;
  logic [3:0]  lanes;

  assign data[31:0]  = writer_q ? writer_data : host_data[31:0];
  assign data[63:32] = reader_q ? reader_data : host_data[63:32];
  assign lanes       = writer_q ? 4'b0011 : reader_q ? 4'b1100 : 4'hF;

  sram_64x64 u_sram (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (test_en),
    .read        (read_q),
    .write       (write_q),
    .address     (address_q),
    .write_data  (data),
    .write_lanes (lanes),
    .read_data   (read_data)
  );

endmodule
