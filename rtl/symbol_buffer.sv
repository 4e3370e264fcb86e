// Two circular symbol banks between the front end and the equalizer.
module symbol_buffer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_en,

  // WRITE SIDE
  input  logic            write_valid,
  input  logic            write_bank,
  input  logic [47:0]     write_data,
  output logic [1:0][8:0] write_pointer,
  output logic [1:0]      bank_full,
  input  logic            rewind_valid,      // takes the write pointer of a bank back
  input  logic            rewind_bank,
  input  logic [8:0]      rewind_pointer,

  // READ SIDE
  input  logic            read_request,
  input  logic            read_bank,
  output logic            read_grant,
  output logic [47:0]     read_data,
  output logic [1:0][8:0] read_pointer,
  input  logic            release_valid,
  input  logic            release_bank,
  input  logic [8:0]      release_pointer,

  // OCCUPANCY
  input  logic            peak_clear,
  output logic [7:0]      peak_occupancy
);

  // PORT ARBITRATION
  // The front end cannot wait, so a read loses a cycle to a write on the same bank.
  logic [1:0]      write_enable;
  logic [1:0]      read_enable;
  logic [1:0][8:0] occupancy;
  logic [7:0]      larger;

  assign read_grant = read_request && !(write_valid && write_bank == read_bank);

  for (genvar bank = 0; bank < 2; bank++) begin : g_pointer
    assign write_enable[bank] = write_valid && write_bank == bank;
    assign read_enable[bank]  = read_grant && read_bank == bank;

    // POINTERS
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer[bank] <= '0;
        read_pointer[bank]  <= '0;
      end else begin
        if (rewind_valid && rewind_bank == bank) begin
          write_pointer[bank] <= rewind_pointer;
        end else if (write_enable[bank]) begin
          write_pointer[bank] <= write_pointer[bank] + 9'd1;
        end
        if (release_valid && release_bank == bank) begin
          read_pointer[bank] <= release_pointer;
        end else if (read_enable[bank]) begin
          read_pointer[bank] <= read_pointer[bank] + 9'd1;
        end
      end
    end

    // OCCUPANCY
    // Full is registered, because writes come at most every fourth clock and reads only
    // lower the count.
    assign occupancy[bank] = write_pointer[bank] - read_pointer[bank];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_full[bank] <= 1'b0;
      end else begin
        bank_full[bank] <= occupancy[bank][8];
      end
    end
  end

  always_comb begin
    larger = occupancy[0][7:0];
    if (occupancy[1] > occupancy[0]) begin
      larger = occupancy[1][7:0];
    end
    if (occupancy[0][8] || occupancy[1][8]) begin
      larger = 8'hFF;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_occupancy <= '0;
    end else if (peak_clear) begin
      peak_occupancy <= '0;
    end else if (larger > peak_occupancy) begin
      peak_occupancy <= larger;
    end
  end

  // BANKS
  logic [1:0][47:0] bank_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    sram_256x48 u_sram (
      .clk        (clk),
      .test_en    (test_en),
      .read       (read_enable[bank]),
      .write      (write_enable[bank]),
      .address    (write_enable[bank] ? write_pointer[bank][7:0] : read_pointer[bank][7:0]),
      .write_data (write_data),
      .read_data  (bank_data[bank])
    );
  end

  // READ DATA SELECT
  // The bank select follows the read through the two macro stages.
  logic [1:0] stage_valid;
  logic [1:0] stage_bank;
  logic       data_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_bank  <= '0;
      data_bank   <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[0], read_grant};
      stage_bank  <= {stage_bank[0], read_bank};
      if (stage_valid[1]) begin
        data_bank <= stage_bank[1];
      end
    end
  end

  assign read_data = bank_data[data_bank];

endmodule
