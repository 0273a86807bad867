// Behavioural model of the 256 x 256 single-port data SRAM.
module fakeram7_256x256 (
  output reg  [255:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [255:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [255:0] mem [0:255];

  // rd_out is only defined after a read. Any other cycle returns all ones
  // XOR the address, so that logic which uses it shows up in simulation.
  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
    else
      rd_out <= {256{1'b1}} ^ {248'd0, addr_in};
  end

endmodule
