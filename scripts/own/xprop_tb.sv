`timescale 1ns/1ps
module xprop_tb;

  `include "iba_ports.svh"

  localparam int RESET_CYCLES = 8;     // minimum rst_n low time
  localparam int CHECK_CYCLES = 32;

  iba dut (.*);

  always #0.5 clk = ~clk;

  // CONTROL OUTPUTS
  logic [74:0] control;

  assign control = {ready, bist_done, bist_fail,
                    mac0_credit, mac1_credit, mac2_credit, mac3_credit, mac4_credit, mac5_credit,
                    mac0_pause, mac1_pause, mac2_pause, mac3_pause, mac4_pause, mac5_pause,
                    lane0_valid, lane0_start, lane0_end, lane1_valid, lane1_start, lane1_end,
                    scan_out};

  task automatic report_unknown(int cycle);
    $display("cycle %0d after rst_n rose: ready %b bist_done %b bist_fail %b scan_out %b", cycle,
             ready, bist_done, bist_fail, scan_out);
    $display("  credit %b%b%b%b%b%b lane0 %b%b%b lane1 %b%b%b", mac0_credit, mac1_credit,
             mac2_credit, mac3_credit, mac4_credit, mac5_credit, lane0_valid, lane0_start,
             lane0_end, lane1_valid, lane1_start, lane1_end);
    $display("  pause %h %h %h %h %h %h", mac0_pause, mac1_pause, mac2_pause, mac3_pause,
             mac4_pause, mac5_pause);
  endtask

  initial begin
    int unknown_cycles = 0;
    int run_bist = 0;
    void'($value$plusargs("bist_start=%d", run_bist));

    // Strobes and credits are held low. Payload, sizes, priorities and scan inputs
    // stay unknown, as they may be on the wires while valid is low.
    {mac0_valid, mac1_valid, mac2_valid, mac3_valid, mac4_valid, mac5_valid} = '0;
    {mac0_start, mac1_start, mac2_start, mac3_start, mac4_start, mac5_start} = '0;
    {mac0_end, mac1_end, mac2_end, mac3_end, mac4_end, mac5_end} = '0;
    {mac0_bytes, mac1_bytes, mac2_bytes, mac3_bytes, mac4_bytes, mac5_bytes} = 'x;
    {mac0_prio, mac1_prio, mac2_prio, mac3_prio, mac4_prio, mac5_prio} = 'x;
    {mac0_data, mac1_data, mac2_data, mac3_data, mac4_data, mac5_data} = 'x;
    {lane0_credit, lane1_credit} = '0;
    scan_in    = 'x;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    bist_start = run_bist[0];
    rst_n      = 1'b0;

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      if ((^control) === 1'bx) begin
        if (unknown_cycles == 0) report_unknown(cycle);
        unknown_cycles++;
      end
      @(negedge clk);
    end

    if (unknown_cycles == 0)
      $display("XPROP PASS %0d control bits known for %0d cycles after reset, bist_start %0d",
               $bits(control), CHECK_CYCLES, run_bist);
    else
      $display("XPROP FAIL control outputs unknown in %0d of %0d cycles, bist_start %0d",
               unknown_cycles, CHECK_CYCLES, run_bist);
    $finish;
  end

endmodule
