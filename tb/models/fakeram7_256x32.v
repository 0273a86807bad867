// Behavioural model of the 256 x 32 single-port link SRAM.
module fakeram7_256x32 (
  output reg  [31:0]  rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [31:0]  wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [31:0] mem [0:255];

  // rd_out is only defined after a read. Any other cycle returns all ones
  // XOR the address, so that logic which uses it shows up in simulation.
  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
    else
      rd_out <= {32{1'b1}} ^ {24'd0, addr_in};
  end

endmodule
