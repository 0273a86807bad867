// Eight linked-list queues of one port and the slot use of its two SRAMs.
module iba_queue (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  // WRITE SLOT
  input  logic            wr_valid,
  input  logic [7:0]      wr_cell,
  input  logic [2:0]      wr_queue,
  input  logic [4:0]      wr_length,
  input  logic            wr_start,
  input  logic            wr_end,
  input  logic            wr_error,

  // READ SLOT
  input  logic            read_go,
  input  logic [2:0]      read_queue,
  output logic [7:0]      queue_ready,
  output logic [7:0][4:0] head_length,

  // DATA SRAM
  output logic            data_ce,
  output logic            data_we,
  output logic [7:0]      data_addr,

  // LINK SRAM
  output logic            link_ce,
  output logic            link_we,
  output logic [7:0]      link_addr,
  output logic [31:0]     link_wdata,
  input  logic [31:0]     link_rdata,

  // FREE MAP AND ADMISSION
  output logic            free_valid,
  output logic [7:0]      free_cell,
  output logic [7:0]      free_words,      // words of 32 cells holding a ready queue's head
  output logic            dep_valid,
  output logic [2:0]      dep_queue,

  // STAGING
  output logic            land_valid,
  output logic [4:0]      land_bytes,
  output logic            land_start,
  output logic            land_end,
  output logic            land_error,
  output logic [2:0]      land_prio
);

  logic            reset_q;

  // QUEUE STATE
  logic [7:0][7:0] head;
  logic [7:0][7:0] tail;
  logic [7:0][8:0] count;
  logic [7:0]      head_start;
  logic [7:0]      head_end;
  logic [7:0]      head_error;

  // READ IN FLIGHT
  logic            read_pending;
  logic [2:0]      read_pending_queue;
  logic            relink;           // queue held two or more cells at the read
  logic            enqueue_linked;

  // Kept per unit so that each reset register sits beside its unit; synthesis
  // would otherwise merge them into one register that drives the whole die.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  // SRAM SLOTS
  // wr_valid alone selects between the write register and the scheduler's
  // pick, because the write and read slots of a port never meet.
  assign enqueue_linked = wr_valid && queue_ready[wr_queue];

  assign data_ce = wr_valid || read_go;
  assign data_we = wr_valid;
  assign data_addr = wr_valid ? wr_cell : head[read_queue];

  assign link_ce = enqueue_linked || read_go;
  assign link_we = wr_valid;
  assign link_addr = wr_valid ? tail[wr_queue] : head[read_queue];
  assign link_wdata = {16'h0000, wr_error, wr_end, wr_start, wr_length, wr_cell};

  // DEQUEUE SIDE EFFECTS
  assign free_valid = read_go;
  assign free_cell = head[read_queue];

  always_ff @(posedge clk) begin
    if (reset_q) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      read_pending_queue <= read_queue;
      relink <= count[read_queue] > 9'd1;
      land_bytes <= head_length[read_queue];
      land_start <= head_start[read_queue];
      land_end <= head_end[read_queue];
      land_error <= head_error[read_queue];
    end
  end

  assign land_valid = read_pending;
  assign land_prio = read_pending_queue;
  assign dep_valid = read_pending;
  assign dep_queue = read_pending_queue;

  // LIST UPDATE
  // queue_ready is kept as a register beside the count to take the zero
  // test off the scheduler's path to the SRAM address.
  logic [7:0][8:0] count_next;

  logic [7:0] enqueue;
  logic [7:0] dequeue;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      enqueue[q] = wr_valid && wr_queue == 3'(q);
      dequeue[q] = read_go && read_queue == 3'(q);
      if (enqueue[q] && !dequeue[q]) begin
        count_next[q] = count[q] + 9'd1;
      end else if (dequeue[q] && !enqueue[q]) begin
        count_next[q] = count[q] - 9'd1;
      end else begin
        count_next[q] = count[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      count <= '0;
      queue_ready <= '0;
    end else begin
      count <= count_next;
      for (int q = 0; q < 8; q++) begin
        queue_ready[q] <= count_next[q] != '0;
      end
    end
  end

  // Tails load in write slots alone.
  logic tail_clk;

  iba_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (wr_valid),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    for (int q = 0; q < 8; q++) begin
      if (wr_queue == 3'(q)) begin
        tail[q] <= wr_cell;
      end
    end
  end

  // Each head has a gate whose enable is exactly its two load cases: an
  // enqueue to an empty queue, and the relink after a read.
  for (genvar q = 0; q < 8; q++) begin : g_head
    logic first_cell;
    logic relinked;
    logic head_clk;

    assign first_cell = wr_valid && wr_queue == 3'(q) && !queue_ready[q];
    assign relinked = read_pending && relink && read_pending_queue == 3'(q);

    iba_clock_gate u_gate (
      .clk         (clk),
      .enable      (first_cell || relinked),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    logic [7:0] stored_cell;
    logic [4:0] stored_length;
    logic       stored_start;
    logic       stored_end;
    logic       stored_error;

    always_ff @(posedge head_clk) begin
      if (first_cell) begin
        {stored_error, stored_end, stored_start, stored_length, stored_cell} <= {wr_error, wr_end, wr_start, wr_length, wr_cell};
      end else begin
        {stored_error, stored_end, stored_start, stored_length, stored_cell} <= link_rdata[15:0];
      end
    end

    assign head[q] = stored_cell;
    assign head_length[q] = stored_length;
    assign head_start[q] = stored_start;
    assign head_end[q] = stored_end;
    assign head_error[q] = stored_error;

    // CHECKS
    always_ff @(posedge clk) begin
      assert (!(first_cell && relinked))
        else $error("queue %0d: enqueue to an empty queue during its relink", q);
    end
  end

  // FREE WORDS
  always_comb begin
    free_words = '0;
    for (int q = 0; q < 8; q++) begin
      if (queue_ready[q]) begin
        free_words[head[q][7:5]] = 1'b1;
      end
    end
  end

endmodule
