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

  // RESET AND SELF-TEST
  logic        rst;
  logic        phase;
  logic        bist_active;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_check;
  logic        bist_expect;
  logic [11:0] ram_fail;       // data macros in [5:0], link macros in [11:6]

  iba_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  iba_bist u_bist (
    .clk         (clk),
    .rst         (rst),
    .bist_start  (bist_start),
    .bist_active (bist_active),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .ram_fail    (ram_fail),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .ready       (ready),
    .phase       (phase)
  );

  // Chains are stitched after placement.
  assign scan_out = '0;

  // MAC PIN GROUPS
  logic [5:0]        mac_valid;
  logic [5:0]        mac_start;
  logic [5:0]        mac_end;
  logic [5:0][3:0]   mac_bytes;
  logic [5:0][2:0]   mac_prio;
  logic [5:0][127:0] mac_data;
  logic [5:0]        mac_credit;
  logic [5:0][7:0]   mac_pause;

  assign mac_valid = {mac5_valid, mac4_valid, mac3_valid, mac2_valid, mac1_valid, mac0_valid};
  assign mac_start = {mac5_start, mac4_start, mac3_start, mac2_start, mac1_start, mac0_start};
  assign mac_end = {mac5_end, mac4_end, mac3_end, mac2_end, mac1_end, mac0_end};
  assign mac_bytes = {mac5_bytes, mac4_bytes, mac3_bytes, mac2_bytes, mac1_bytes, mac0_bytes};
  assign mac_prio = {mac5_prio, mac4_prio, mac3_prio, mac2_prio, mac1_prio, mac0_prio};
  assign mac_data = {mac5_data, mac4_data, mac3_data, mac2_data, mac1_data, mac0_data};

  assign {mac5_credit, mac4_credit, mac3_credit, mac2_credit, mac1_credit, mac0_credit} = mac_credit;
  assign {mac5_pause, mac4_pause, mac3_pause, mac2_pause, mac1_pause, mac0_pause} = mac_pause;

  // REGISTER BUS
  logic             bus_req_valid;
  logic             bus_req_write;
  logic [15:0]      bus_req_addr;
  logic [31:0]      bus_req_wdata;
  logic [5:0]       admission_hit;
  logic [5:0][31:0] admission_rdata;
  logic [5:0]       scheduler_hit;
  logic [5:0][31:0] scheduler_rdata;
  logic             lanes_hit;
  logic [31:0]      lanes_rdata;
  logic             bus_rsp_hit;
  logic [31:0]      bus_rsp_rdata;

  always_comb begin
    bus_rsp_hit = lanes_hit;
    bus_rsp_rdata = lanes_rdata;
    for (int n = 0; n < 6; n++) begin
      bus_rsp_hit = bus_rsp_hit | admission_hit[n] | scheduler_hit[n];
      bus_rsp_rdata = bus_rsp_rdata | admission_rdata[n] | scheduler_rdata[n];
    end
  end

  // CONFIGURATION
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        result_valid;
  logic [1:0]  result_op;
  logic [7:0]  result_status;
  logic [31:0] result_data;

  iba_config #(
    .STAGE_DEPTH (STAGE_DEPTH)
  ) u_config (
    .clk           (clk),
    .rst           (rst),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .bus_req_valid (bus_req_valid),
    .bus_req_write (bus_req_write),
    .bus_req_addr  (bus_req_addr),
    .bus_req_wdata (bus_req_wdata),
    .bus_rsp_hit   (bus_rsp_hit),
    .bus_rsp_rdata (bus_rsp_rdata),
    .result_valid  (result_valid),
    .result_op     (result_op),
    .result_status (result_status),
    .result_data   (result_data),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // PORTS
  logic [5:0]        head_valid;
  logic [5:0][255:0] head_data;
  logic [5:0][4:0]   head_bytes;
  logic [5:0]        head_start;
  logic [5:0]        head_end;
  logic [5:0]        head_error;
  logic [5:0][2:0]   head_prio;
  logic [5:0]        head_pop;
  logic [5:0]        port_backlog;
  logic [5:0]        port_rec_valid;
  logic [5:0][63:0]  port_rec_data;

  assign rec_valid = port_rec_valid[0];
  assign rec_data = port_rec_data[0];

  for (genvar n = 0; n < 6; n++) begin : u_port

    // Ingress
    logic         adm_request;
    logic         adm_first;
    logic [2:0]   adm_queue;
    logic         adm_admit;
    logic         adm_closing;
    logic         alloc_take;
    logic [7:0]   alloc_cell;
    logic         wr_valid;
    logic [7:0]   wr_cell;
    logic [2:0]   wr_queue;
    logic [4:0]   wr_length;
    logic         wr_start;
    logic         wr_end;
    logic         wr_error;
    logic [255:0] wr_data;

    iba_ingress #(
      .PORT (n)
    ) u_ingress (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .ready         (ready),
      .phase         (phase),
      .mac_valid     (mac_valid[n]),
      .mac_start     (mac_start[n]),
      .mac_end       (mac_end[n]),
      .mac_bytes     (mac_bytes[n]),
      .mac_prio      (mac_prio[n]),
      .mac_data      (mac_data[n]),
      .mac_credit    (mac_credit[n]),
      .adm_request   (adm_request),
      .adm_first     (adm_first),
      .adm_queue     (adm_queue),
      .adm_admit     (adm_admit),
      .adm_closing   (adm_closing),
      .alloc_cell    (alloc_cell),
      .rec_valid     (port_rec_valid[n]),
      .rec_data      (port_rec_data[n]),
      .result_valid  (result_valid),
      .result_op     (result_op),
      .result_status (result_status),
      .result_data   (result_data),
      .wr_valid      (wr_valid),
      .wr_cell       (wr_cell),
      .wr_queue      (wr_queue),
      .wr_length     (wr_length),
      .wr_start      (wr_start),
      .wr_end        (wr_end),
      .wr_error      (wr_error),
      .wr_data       (wr_data)
    );

    // Admission
    logic dep_valid;
    logic [2:0] dep_queue;

    iba_admission #(
      .PORT (n)
    ) u_admission (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .adm_request   (adm_request),
      .adm_first     (adm_first),
      .adm_queue     (adm_queue),
      .adm_admit     (adm_admit),
      .adm_closing   (adm_closing),
      .alloc_take    (alloc_take),
      .dep_valid     (dep_valid),
      .dep_queue     (dep_queue),
      .mac_pause     (mac_pause[n]),
      .bus_req_valid (bus_req_valid),
      .bus_req_write (bus_req_write),
      .bus_req_addr  (bus_req_addr),
      .bus_req_wdata (bus_req_wdata),
      .bus_rsp_hit   (admission_hit[n]),
      .bus_rsp_rdata (admission_rdata[n])
    );

    // Free map
    logic       free_valid;
    logic [7:0] free_cell;
    logic [7:0] free_words;

    iba_freemap u_freemap (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .take_request (adm_request),
      .alloc_take   (alloc_take),
      .alloc_cell   (alloc_cell),
      .free_valid   (free_valid),
      .free_cell    (free_cell),
      .free_words   (free_words)
    );

    // Queues
    logic            read_go;
    logic [2:0]      read_queue;
    logic [7:0]      queue_ready;
    logic [7:0][4:0] head_length;
    logic            data_ce;
    logic            data_we;
    logic [7:0]      data_addr;
    logic [255:0]    data_rdata;
    logic            link_ce;
    logic            link_we;
    logic [7:0]      link_addr;
    logic [31:0]     link_wdata;
    logic [31:0]     link_rdata;
    logic            land_valid;
    logic [4:0]      land_bytes;
    logic            land_start;
    logic            land_end;
    logic            land_error;
    logic [2:0]      land_prio;

    iba_queue u_queue (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .wr_valid    (wr_valid),
      .wr_cell     (wr_cell),
      .wr_queue    (wr_queue),
      .wr_length   (wr_length),
      .wr_start    (wr_start),
      .wr_end      (wr_end),
      .wr_error    (wr_error),
      .read_go     (read_go),
      .read_queue  (read_queue),
      .queue_ready (queue_ready),
      .head_length (head_length),
      .data_ce     (data_ce),
      .data_we     (data_we),
      .data_addr   (data_addr),
      .link_ce     (link_ce),
      .link_we     (link_we),
      .link_addr   (link_addr),
      .link_wdata  (link_wdata),
      .link_rdata  (link_rdata),
      .free_valid  (free_valid),
      .free_cell   (free_cell),
      .free_words  (free_words),
      .dep_valid   (dep_valid),
      .dep_queue   (dep_queue),
      .land_valid  (land_valid),
      .land_bytes  (land_bytes),
      .land_start  (land_start),
      .land_end    (land_end),
      .land_error  (land_error),
      .land_prio   (land_prio)
    );

    // Scheduler
    logic entry_freed;

    iba_scheduler #(
      .PORT        (n),
      .STAGE_DEPTH (STAGE_DEPTH)
    ) u_scheduler (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .phase         (phase),
      .queue_ready   (queue_ready),
      .head_length   (head_length),
      .entry_freed   (entry_freed),
      .read_go       (read_go),
      .read_queue    (read_queue),
      .backlog       (port_backlog[n]),
      .bus_req_valid (bus_req_valid),
      .bus_req_write (bus_req_write),
      .bus_req_addr  (bus_req_addr),
      .bus_req_wdata (bus_req_wdata),
      .bus_rsp_hit   (scheduler_hit[n]),
      .bus_rsp_rdata (scheduler_rdata[n])
    );

    // Memories
    iba_sram_data u_data (
      .clk         (clk),
      .rst         (rst),
      .ce          (data_ce),
      .we          (data_we),
      .addr        (data_addr),
      .wdata       (wr_data),
      .rdata       (data_rdata),
      .bist_active (bist_active),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_fail   (ram_fail[n])
    );

    iba_sram_link u_link (
      .clk         (clk),
      .rst         (rst),
      .ce          (link_ce),
      .we          (link_we),
      .addr        (link_addr),
      .wdata       (link_wdata),
      .rdata       (link_rdata),
      .bist_active (bist_active),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_fail   (ram_fail[6 + n])
    );

    // Staging on the lane side
    iba_staging #(
      .DEPTH (STAGE_DEPTH)
    ) u_staging (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .land_valid  (land_valid),
      .land_data   (data_rdata),
      .land_bytes  (land_bytes),
      .land_start  (land_start),
      .land_end    (land_end),
      .land_error  (land_error),
      .land_prio   (land_prio),
      .head_valid  (head_valid[n]),
      .head_data   (head_data[n]),
      .head_bytes  (head_bytes[n]),
      .head_start  (head_start[n]),
      .head_end    (head_end[n]),
      .head_error  (head_error[n]),
      .head_prio   (head_prio[n]),
      .head_pop    (head_pop[n]),
      .entry_freed (entry_freed)
    );

  end

  // LANES
  iba_lanes u_lanes (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .ready         (ready),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_bytes    (head_bytes),
    .head_start    (head_start),
    .head_end      (head_end),
    .head_error    (head_error),
    .head_prio     (head_prio),
    .head_pop      (head_pop),
    .port_backlog  (port_backlog),
    .lane0_credit  (lane0_credit),
    .lane0_valid   (lane0_valid),
    .lane0_start   (lane0_start),
    .lane0_end     (lane0_end),
    .lane0_bytes   (lane0_bytes),
    .lane0_port    (lane0_port),
    .lane0_prio    (lane0_prio),
    .lane0_error   (lane0_error),
    .lane0_data    (lane0_data),
    .lane1_credit  (lane1_credit),
    .lane1_valid   (lane1_valid),
    .lane1_start   (lane1_start),
    .lane1_end     (lane1_end),
    .lane1_bytes   (lane1_bytes),
    .lane1_port    (lane1_port),
    .lane1_prio    (lane1_prio),
    .lane1_error   (lane1_error),
    .lane1_data    (lane1_data),
    .bus_req_valid (bus_req_valid),
    .bus_req_write (bus_req_write),
    .bus_req_addr  (bus_req_addr),
    .bus_req_wdata (bus_req_wdata),
    .bus_rsp_hit   (lanes_hit),
    .bus_rsp_rdata (lanes_rdata)
  );

endmodule
