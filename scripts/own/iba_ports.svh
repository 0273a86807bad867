// CLOCK, RESET AND TEST
logic         clk = 1'b0;
logic         rst_n;
logic         scan_en;
logic         test_mode;
logic         bist_start;
logic         bist_done;
logic         bist_fail;
logic         ready;
logic [11:0]  scan_in;
logic [11:0]  scan_out;

// MAC PORTS
logic         mac0_valid, mac1_valid, mac2_valid, mac3_valid, mac4_valid, mac5_valid;
logic         mac0_start, mac1_start, mac2_start, mac3_start, mac4_start, mac5_start;
logic         mac0_end, mac1_end, mac2_end, mac3_end, mac4_end, mac5_end;
logic [3:0]   mac0_bytes, mac1_bytes, mac2_bytes, mac3_bytes, mac4_bytes, mac5_bytes;
logic [2:0]   mac0_prio, mac1_prio, mac2_prio, mac3_prio, mac4_prio, mac5_prio;
logic [127:0] mac0_data, mac1_data, mac2_data, mac3_data, mac4_data, mac5_data;
logic         mac0_credit, mac1_credit, mac2_credit, mac3_credit, mac4_credit, mac5_credit;
logic [7:0]   mac0_pause, mac1_pause, mac2_pause, mac3_pause, mac4_pause, mac5_pause;

// CELL LANES
logic         lane0_valid, lane1_valid;
logic         lane0_start, lane1_start;
logic         lane0_end, lane1_end;
logic [4:0]   lane0_bytes, lane1_bytes;
logic [2:0]   lane0_port, lane1_port;
logic [2:0]   lane0_prio, lane1_prio;
logic         lane0_error, lane1_error;
logic [255:0] lane0_data, lane1_data;
logic         lane0_credit, lane1_credit;
