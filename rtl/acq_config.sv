// Packet parser and configuration registers. We register the sample bus at
// the pins and give every word one use: a WRITE's data word goes into the
// register its header named, a START goes to the capture unit, other headers
// are dropped, and all the rest are samples. The registers sit behind clock
// gates that reset holds open.
module acq_config (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [63:0] smp_data,
  input  logic        smp_valid,

  output logic [63:0] word,
  output logic        sample_valid,
  output logic        start_valid,

  output logic [12:0] seed_a,
  output logic [12:0] seed_b,
  output logic [23:0] doppler_start,
  output logic [23:0] doppler_step,
  output logic [5:0]  last_bin,
  output logic [15:0] threshold,
  output logic [1:0]  records
);

  localparam logic [47:0] HEADER = 48'h8080_8080_8080;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_START = 8'h02;
  localparam logic [7:0] REG_CODE_SEED = 8'h00;
  localparam logic [7:0] REG_DOPPLER = 8'h01;
  localparam logic [7:0] REG_THRESHOLD = 8'h02;

  // Port registers
  logic word_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (smp_valid) begin
      word <= smp_data;
    end
  end

  // Word decode
  logic       write_pending;
  logic [7:0] write_address;
  logic       header;
  logic       write_data;
  logic       write_header;

  assign header = word_valid & ~write_pending & (word[63:16] == HEADER);
  assign write_data = word_valid & write_pending;
  assign write_header = header & (word[15:8] == OP_WRITE);
  assign start_valid = header & (word[15:8] == OP_START);
  assign sample_valid = word_valid & ~write_pending & ~header;

  logic       write_pending_next;

  always_comb begin
    write_pending_next = write_pending;
    if (write_header) begin
      write_pending_next = 1'b1;
    end else if (write_data) begin
      write_pending_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= write_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (write_header) begin
      write_address <= word[7:0];
    end
  end

  // Register clock gates
  logic seed_enable;
  logic doppler_enable;
  logic threshold_enable;
  logic seed_clk;
  logic doppler_clk;
  logic threshold_clk;

  assign seed_enable = rst | (write_data & (write_address == REG_CODE_SEED));
  assign doppler_enable = rst | (write_data & (write_address == REG_DOPPLER));
  assign threshold_enable = rst | (write_data & (write_address == REG_THRESHOLD));

  acq_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (seed_enable),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  acq_clock_gate u_doppler_gate (
    .clk         (clk),
    .enable      (doppler_enable),
    .test_enable (scan_en),
    .gated_clk   (doppler_clk)
  );

  acq_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (threshold_enable),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  // CODE_SEED
  always_ff @(posedge seed_clk) begin
    if (rst) begin
      seed_a <= 13'h0001;
      seed_b <= 13'h0001;
    end else begin
      seed_a <= word[12:0];
      seed_b <= word[28:16];
    end
  end

  // DOPPLER
  logic [6:0] bin_count;

  always_ff @(posedge doppler_clk) begin
    if (rst) begin
      doppler_start <= 24'hFE_0000;
      doppler_step <= 24'h00_1000;
      bin_count <= 7'd64;
    end else begin
      doppler_start <= word[23:0];
      doppler_step <= word[47:24];
      bin_count <= word[54:48];
    end
  end

  // THRESHOLD
  always_ff @(posedge threshold_clk) begin
    if (rst) begin
      threshold <= 16'h0800;
      records <= 2'd0;
    end else begin
      threshold <= word[15:0];
      records <= word[17:16];
    end
  end

  // Bin count clamped to 1 to 64
  always_comb begin
    if (bin_count == 7'd0) begin
      last_bin = 6'd0;
    end else if (bin_count > 7'd64) begin
      last_bin = 6'd63;
    end else begin
      last_bin = 6'(bin_count - 7'd1);
    end
  end

endmodule
