// Behavioural model of the kit's 256x64 single-port SRAM
`timescale 1ns / 1ps

module fakeram_256x64 #(
  parameter int BITS = 64,
  parameter int WORD_DEPTH = 256,
  parameter int ADDR_WIDTH = 8
) (
  output logic [BITS-1:0]       rd_out,
  input  logic [ADDR_WIDTH-1:0] addr_in,
  input  logic                  we_in,
  input  logic [BITS-1:0]       wd_in,
  input  logic                  clk,
  input  logic                  ce_in
);

  logic [BITS-1:0] mem [WORD_DEPTH];
  logic [63:0]     noise;

  function automatic logic [63:0] next_noise(input logic [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  // Contents after power-up are never assumed, so start from noise rather than zeros.
  initial begin
    noise = {$urandom, $urandom} | 64'h1;
    foreach (mem[i])
      mem[i] = BITS'({$urandom, $urandom});
  end

  // Read data is valid only in the cycle after a read. Every other cycle shows a fresh
  // pseudo-random word, so a design that samples rd_out late or after a write fails.
  always @(posedge clk) begin
    noise <= next_noise(noise);

    // Unknown controls spoil the array
    if (ce_in !== 1'b0 && (ce_in !== 1'b1 || $isunknown(we_in) || $isunknown(addr_in))) begin
      foreach (mem[i])
        mem[i] <= 'x;
      rd_out <= 'x;
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= noise[BITS-1:0];
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= noise[BITS-1:0];
    end
  end

endmodule
