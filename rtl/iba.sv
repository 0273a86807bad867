// Six-port ingress buffer and arbiter of one 100GbE port group.
module iba #(
  parameter int STAGE_DEPTH = 2
) (
  // CLOCK, RESET AND TEST
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail,
  output logic         ready,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,

  // MAC PORTS
  input  logic         mac0_valid,
  input  logic         mac0_start,
  input  logic         mac0_end,
  input  logic [3:0]   mac0_bytes,
  input  logic [2:0]   mac0_prio,
  input  logic [127:0] mac0_data,
  output logic         mac0_credit,
  output logic [7:0]   mac0_pause,

  input  logic         mac1_valid,
  input  logic         mac1_start,
  input  logic         mac1_end,
  input  logic [3:0]   mac1_bytes,
  input  logic [2:0]   mac1_prio,
  input  logic [127:0] mac1_data,
  output logic         mac1_credit,
  output logic [7:0]   mac1_pause,

  input  logic         mac2_valid,
  input  logic         mac2_start,
  input  logic         mac2_end,
  input  logic [3:0]   mac2_bytes,
  input  logic [2:0]   mac2_prio,
  input  logic [127:0] mac2_data,
  output logic         mac2_credit,
  output logic [7:0]   mac2_pause,

  input  logic         mac3_valid,
  input  logic         mac3_start,
  input  logic         mac3_end,
  input  logic [3:0]   mac3_bytes,
  input  logic [2:0]   mac3_prio,
  input  logic [127:0] mac3_data,
  output logic         mac3_credit,
  output logic [7:0]   mac3_pause,

  input  logic         mac4_valid,
  input  logic         mac4_start,
  input  logic         mac4_end,
  input  logic [3:0]   mac4_bytes,
  input  logic [2:0]   mac4_prio,
  input  logic [127:0] mac4_data,
  output logic         mac4_credit,
  output logic [7:0]   mac4_pause,

  input  logic         mac5_valid,
  input  logic         mac5_start,
  input  logic         mac5_end,
  input  logic [3:0]   mac5_bytes,
  input  logic [2:0]   mac5_prio,
  input  logic [127:0] mac5_data,
  output logic         mac5_credit,
  output logic [7:0]   mac5_pause,

  // CELL LANES
  output logic         lane0_valid,
  output logic         lane0_start,
  output logic         lane0_end,
  output logic [4:0]   lane0_bytes,
  output logic [2:0]   lane0_port,
  output logic [2:0]   lane0_prio,
  output logic         lane0_error,
  output logic [255:0] lane0_data,
  input  logic         lane0_credit,

  output logic         lane1_valid,
  output logic         lane1_start,
  output logic         lane1_end,
  output logic [4:0]   lane1_bytes,
  output logic [2:0]   lane1_port,
  output logic [2:0]   lane1_prio,
  output logic         lane1_error,
  output logic [255:0] lane1_data,
  input  logic         lane1_credit
);

endmodule
