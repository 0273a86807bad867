// Queue-level deficit round robin for the read slots of one port.
module iba_scheduler #(
  parameter int PORT = 0,
  parameter int STAGE_DEPTH = 2
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            phase,

  // QUEUES AND STAGING
  input  logic [7:0]      queue_ready,
  input  logic [7:0][4:0] head_length,
  input  logic            entry_freed,
  output logic            read_go,
  output logic [2:0]      read_queue,
  output logic            backlog,        // cells queued, in flight or staged

  // REGISTER BUS
  input  logic            bus_req_valid,
  input  logic            bus_req_write,
  input  logic [15:0]     bus_req_addr,
  input  logic [31:0]     bus_req_wdata,
  output logic            bus_rsp_hit,
  output logic [31:0]     bus_rsp_rdata
);

  localparam int CREDIT_BITS = $clog2(STAGE_DEPTH + 1);

  logic                   reset_q;
  logic                   read_slot;
  logic [CREDIT_BITS-1:0] stage_credit;   // free staging entries less reads in flight
  logic                   stage_room;

  // ARBITER STATE
  logic [7:0][11:0]       deficit;        // signed bytes
  logic [7:0][10:0]       quantum;
  logic [2:0]             pointer;

  logic [7:0]             positive;       // deficit above zero
  logic [7:0]             candidates;
  logic                   refill;
  logic [7:0]             choice;

  // Kept per unit so that each reset register sits beside its unit; synthesis
  // would otherwise merge them into one register that drives the whole die.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  // DECISION
  assign read_slot = phase != 1'(PORT % 2);
  assign stage_room = stage_credit != '0 || entry_freed;

  assign candidates = queue_ready & positive;
  assign refill = candidates == '0;
  assign choice = refill ? queue_ready : candidates;

  always_comb begin
    read_queue = pointer;
    for (int i = 7; i >= 0; i--) begin
      if (choice[3'(pointer + 3'(i))]) begin
        read_queue = 3'(pointer + 3'(i));
      end
    end
  end

  assign read_go = !reset_q && read_slot && stage_room && queue_ready != '0;

  // DEFICITS
  // Every candidate sum and its sign test are formed from registers in
  // parallel with the decision, which then only selects among them.
  logic [7:0][11:0] spent;
  logic [7:0][11:0] refilled;
  logic [7:0][11:0] refilled_spent;

  // A cell of length L + 1 bytes is charged by adding ~L sign-extended,
  // which is -(L + 1) in one adder.
  logic [7:0][11:0] charge;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      charge[q] = {7'h7F, ~head_length[q]};
      spent[q] = deficit[q] + charge[q];
      refilled[q] = deficit[q] + 12'(quantum[q]);
      refilled_spent[q] = refilled[q] + charge[q];
    end
  end

  function automatic logic above_zero(logic [11:0] value);
    return !value[11] && value != '0;
  endfunction

  // The deficits load only in a read slot with a read, so they sit behind a
  // gate. positive and pointer launch the decision's path to the SRAM address
  // and stay on the free clock.
  logic deficit_clk;

  iba_clock_gate u_deficit_gate (
    .clk         (clk),
    .enable      (reset_q || read_go),
    .test_enable (scan_en),
    .gated_clk   (deficit_clk)
  );

  always_ff @(posedge deficit_clk) begin
    if (reset_q) begin
      deficit <= '0;
    end else begin
      for (int q = 0; q < 8; q++) begin
        if (read_queue == 3'(q) && refill) begin
          deficit[q] <= refilled_spent[q];
        end else if (read_queue == 3'(q)) begin
          deficit[q] <= spent[q];
        end else if (refill && queue_ready[q]) begin
          deficit[q] <= refilled[q];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      positive <= '0;
      pointer <= '0;
    end else if (read_go) begin
      pointer <= read_queue + 3'd1;
      for (int q = 0; q < 8; q++) begin
        if (read_queue == 3'(q) && refill) begin
          positive[q] <= above_zero(refilled_spent[q]);
        end else if (read_queue == 3'(q)) begin
          positive[q] <= above_zero(spent[q]);
        end else if (refill && queue_ready[q]) begin
          positive[q] <= above_zero(refilled[q]);
        end
      end
    end
  end

  // STAGING CREDIT
  always_ff @(posedge clk) begin
    if (reset_q) begin
      stage_credit <= CREDIT_BITS'(STAGE_DEPTH);
    end else begin
      stage_credit <= stage_credit + CREDIT_BITS'(entry_freed) - CREDIT_BITS'(read_go);
    end
  end

  // BACKLOG
  always_ff @(posedge clk) begin
    if (reset_q) begin
      backlog <= 1'b0;
    end else begin
      backlog <= queue_ready != '0 || stage_credit != CREDIT_BITS'(STAGE_DEPTH);
    end
  end

  // REGISTER BUS
  logic        req_valid_q;
  logic        req_write_q;
  logic [15:0] req_addr_q;
  logic [31:0] req_wdata_q;
  logic [7:0]  quantum_offset;
  logic        owned;
  logic [2:0]  owned_queue;
  logic [10:0] write_quantum;

  // Kept per unit, because each copy is the local end of a long bus wire.
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset_q) begin
      req_valid_q <= 1'b0;
    end else begin
      req_valid_q <= bus_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    req_write_q <= bus_req_write;
    req_addr_q <= bus_req_addr;
    req_wdata_q <= bus_req_wdata;
  end

  assign quantum_offset = req_addr_q[7:0] - 8'h30;
  assign owned = req_valid_q
              && req_addr_q[15:8] == 8'(PORT)
              && quantum_offset[7:5] == 3'b000
              && quantum_offset[1:0] == 2'b00;
  assign owned_queue = quantum_offset[4:2];
  assign write_quantum = req_wdata_q[10:0] < 11'd32 ? 11'd32 : req_wdata_q[10:0];

  logic quantum_clk;

  iba_clock_gate u_quantum_gate (
    .clk         (clk),
    .enable      (reset_q || (owned && req_write_q)),
    .test_enable (scan_en),
    .gated_clk   (quantum_clk)
  );

  always_ff @(posedge quantum_clk) begin
    if (reset_q) begin
      quantum <= {8{11'd256}};
    end else begin
      quantum[owned_queue] <= write_quantum;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      bus_rsp_hit <= 1'b0;
      bus_rsp_rdata <= '0;
    end else begin
      bus_rsp_hit <= owned;
      bus_rsp_rdata <= (owned && !req_write_q) ? 32'(quantum[owned_queue]) : 32'h0;
    end
  end

endmodule
