// Two-stage synchronizer of the block reset, bypassed in scan test.
module iba_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  // Plain flip-flops without a clear, so both reset edges are synchronous
  always_ff @(posedge clk) begin
    first_stage  <= rst_n;
    second_stage <= first_stage;
  end

  assign rst = test_mode ? ~rst_n : ~second_stage;

endmodule
