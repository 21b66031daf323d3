// Sample buffer: two banks of eight 256x64 SRAMs. Word w of a burst sits in
// SRAM w mod 8, row w / 8. Each bank has its own pin registers, loaded by a
// capture write or by a feeder read of four SRAMs of one row, never both,
// because the two never work on the same bank. Read data is registered beside
// each SRAM in the cycle after its read.
module acq_sample_buffer (
  input  logic        clk,
  input  logic        rst,

  input  logic        write_valid,
  input  logic        write_bank,
  input  logic [2:0]  write_sram,
  input  logic [7:0]  write_row,
  input  logic [63:0] write_data,

  input  logic        read_valid,
  input  logic        read_bank,
  input  logic [8:0]  read_quad,

  output logic [63:0] read_data [2][8]
);

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       bank_write;
    logic       bank_read;
    logic [7:0] pin_enable;
    logic       pin_write;
    logic [7:0] pin_row;
    logic [63:0] pin_data;

    assign bank_write = write_valid & (write_bank == 1'(bank));
    assign bank_read = read_valid & (read_bank == 1'(bank));

    // Pin registers (edge 0 of the feed)
    always_ff @(posedge clk) begin
      if (rst) begin
        pin_enable <= 8'h00;
      end else if (bank_write) begin
        pin_enable <= 8'h01 << write_sram;
      end else if (bank_read) begin
        pin_enable <= read_quad[0] ? 8'hF0 : 8'h0F;
      end else begin
        pin_enable <= 8'h00;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        pin_write <= 1'b0;
      end else if (bank_write) begin
        pin_write <= 1'b1;
      end else if (bank_read) begin
        pin_write <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (bank_write) begin
        pin_row <= write_row;
        pin_data <= write_data;
      end else if (bank_read) begin
        pin_row <= read_quad[8:1];
      end
    end

    for (genvar sram = 0; sram < 8; sram++) begin : g_sram
      logic [63:0] macro_data;
      logic        read_done;

      acq_sram_256x64 u_sram (
        .clk        (clk),
        .enable     (pin_enable[sram]),
        .write      (pin_write),
        .address    (pin_row),
        .write_data (pin_data),
        .read_data  (macro_data)
      );

      // Read data register (edge 2)
      always_ff @(posedge clk) begin
        read_done <= pin_enable[sram] & ~pin_write;
      end

      always_ff @(posedge clk) begin
        if (read_done) begin
          read_data[bank][sram] <= macro_data;
        end
      end
    end

    a_one_user: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(bank_write && bank_read));
  end

endmodule
