// fakeram_256x64 simulation model
`timescale 1ns/1ps
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);
  reg [63:0] mem [0:255];

  // write the word whole and read the old contents in the same cycle
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end else begin
      // the output is undefined after a cycle without chip enable: unknown in
      // four-state simulation, random data in two-state simulation
      rd_out <= {$urandom, $urandom} ^ 64'bx;
    end
  end
endmodule
