// Port-level arbiter, lane credits and output registers of the two cell lanes.
module iba_lanes (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              ready,

  // STAGING HEADS
  input  logic [5:0]        head_valid,
  input  logic [5:0][255:0] head_data,
  input  logic [5:0][4:0]   head_bytes,
  input  logic [5:0]        head_start,
  input  logic [5:0]        head_end,
  input  logic [5:0]        head_error,
  input  logic [5:0][2:0]   head_prio,
  output logic [5:0]        head_pop,
  input  logic [5:0]        port_backlog,     // registered in each scheduler

  // LANE 0
  input  logic              lane0_credit,
  output logic              lane0_valid,
  output logic              lane0_start,
  output logic              lane0_end,
  output logic [4:0]        lane0_bytes,
  output logic [2:0]        lane0_port,
  output logic [2:0]        lane0_prio,
  output logic              lane0_error,
  output logic [255:0]      lane0_data,

  // LANE 1
  input  logic              lane1_credit,
  output logic              lane1_valid,
  output logic              lane1_start,
  output logic              lane1_end,
  output logic [4:0]        lane1_bytes,
  output logic [2:0]        lane1_port,
  output logic [2:0]        lane1_prio,
  output logic              lane1_error,
  output logic [255:0]      lane1_data,

  // REGISTER BUS
  input  logic              bus_req_valid,
  input  logic              bus_req_write,
  input  logic [15:0]       bus_req_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       bus_req_wdata,     // quanta use bits 10:0
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              bus_rsp_hit,
  output logic [31:0]       bus_rsp_rdata
);

  localparam logic [10:0] QUANTUM_RESET = 11'd256;
  localparam logic [10:0] QUANTUM_MIN   = 11'd32;
  localparam int          CELL_BITS     = 267;   // data, bytes, start, end, error, prio

  logic                            reset_q;
  logic                            ready_q;
  logic [1:0]                      credit_in;
  logic [5:0]                      credits0;
  logic [5:0]                      credits1;
  logic                            has_credit0;
  logic                            has_credit1;
  logic [5:0][10:0]                quantum;
  logic [5:0][11:0]                deficit;         // signed, -2048 to 2047
  logic [5:0][7:0]                 rank;            // deficit in steps of 256 bytes, thermometer
  logic [5:0]                      positive;        // deficit above zero
  logic [5:0][5:0]                 covers;          // rank of port i at least that of port j
  logic [5:0]                      backlogged;
  logic                            refill;
  logic [5:0]                      after_last;      // ports after the last winner
  logic [5:0]                      eligible_positive;
  logic                            first_unpaid;
  logic                            second_unpaid;
  logic [5:0]                      choice1;
  logic [5:0]                      choice2;
  logic [5:0][5:0]                 second_after;
  logic [5:0]                      grant1;
  logic [5:0]                      grant2;
  logic [5:0]                      lane0_select;
  logic [5:0]                      lane1_select;
  logic [5:0]                      refilled;
  logic [5:0]                      charged;
  logic [31:0]                     lane0_cells;
  logic [31:0]                     lane1_cells;
  logic [5:0][CELL_BITS-1:0]       head_cell;
  logic [CELL_BITS-1:0]            lane0_cell;
  logic [CELL_BITS-1:0]            lane1_cell;
  logic                            request_valid;
  logic                            request_write;
  logic [15:0]                     request_addr;
  logic [10:0]                     request_quantum;
  logic [5:0]                      quantum_hit;
  logic                            lane_hit;
  logic [31:0]                     read_value;
  logic [10:0]                     quantum_written;

  // Kept per unit so that each reset register sits beside its unit; synthesis
  // would otherwise merge them into one register that drives the whole die.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  // ready comes from the far side of the block, so it is registered here
  // before it gates the grants. Cells may then start one cycle later.
  always_ff @(posedge clk) begin
    if (reset_q)
      ready_q <= 1'b0;
    else
      ready_q <= ready;
  end

  // LANE CREDITS
  always_ff @(posedge clk) begin
    credit_in <= {lane1_credit, lane0_credit};
  end

  assign has_credit0 = credits0 != 6'd0;
  assign has_credit1 = credits1 != 6'd0;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      credits0 <= 6'd0;
      credits1 <= 6'd0;
    end else begin
      credits0 <= credits0 + 6'(credit_in[0]) - 6'(|lane0_select);
      credits1 <= credits1 + 6'(credit_in[1]) - 6'(|lane1_select);
    end
  end

  // PORT ARBITER
  function automatic logic [5:0] lowest(input logic [5:0] set);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 6; i++) begin
      lowest[i] = set[i] && !seen;
      seen      = seen || set[i];
    end
  endfunction

  function automatic logic [5:0] round_robin(input logic [5:0] set, input logic [5:0] after);
    round_robin = |(set & after) ? lowest(set & after) : lowest(set);
  endfunction

  function automatic logic [5:0] above(input logic [5:0] winner);
    for (int i = 0; i < 6; i++)
      above[i] = i > 0 && |(winner & 6'((1 << i) - 1));
  endfunction

  function automatic logic [2:0] port_number(input logic [5:0] select);
    port_number = 3'd0;
    for (int i = 0; i < 6; i++)
      port_number |= select[i] ? 3'(i) : 3'd0;
  endfunction

  // A port is taken when no other staged port outranks it. The comparisons
  // use registered ranks only, so they settle while the heads are formed.
  function automatic logic [5:0] highest(input logic [5:0] staged_set, input logic [5:0][5:0] covers,
                                         input logic [5:0] after);
    logic [5:0] set;
    for (int i = 0; i < 6; i++) begin
      set[i] = staged_set[i];
      for (int j = 0; j < 6; j++)
        if (j != i)
          set[i] = set[i] && (!staged_set[j] || covers[i][j]);
    end
    highest = round_robin(set, after);
  endfunction

  function automatic logic at_least_two(input logic [5:0] set);
    at_least_two = (set & (set - 6'd1)) != 6'd0;
  endfunction

  // A decision takes the staged port with the largest deficit. A port that
  // its reads hold back keeps more deficit than the others, so it is taken
  // whenever it has a cell staged and a full staging never stops its reads.
  assign eligible_positive = head_valid & positive;

  for (genvar i = 0; i < 6; i++) begin : g_covers
    for (genvar j = 0; j < 6; j++) begin : g_other
      assign covers[i][j] = (rank[i] | ~rank[j]) == 8'hff;
    end
  end

  assign choice1 = highest(head_valid, covers, after_last);

  // The second decision is computed for every possible first winner and then
  // selected, which keeps it off the end of the first.
  for (genvar first = 0; first < 6; first++) begin : g_second
    localparam logic [5:0] OTHERS = ~(6'd1 << first);
    localparam logic [5:0] LATER  = 6'(6'h3f << (first + 1));

    assign second_after[first] = highest(head_valid & OTHERS, covers, LATER);
  end

  always_comb begin
    choice2 = 6'd0;
    for (int i = 0; i < 6; i++)
      choice2 |= choice1[i] ? second_after[i] : 6'd0;
  end


  // LANE ASSIGNMENT
  // The first cell takes the lowest lane with a credit, the second the other.
  assign grant1       = choice1 & {6{ready_q && (has_credit0 || has_credit1)}};
  assign grant2       = choice2 & {6{ready_q && has_credit0 && has_credit1}};
  assign lane0_select = grant1 & {6{has_credit0}};
  assign lane1_select = has_credit0 ? grant2 : grant1;
  assign head_pop     = grant1 | grant2;

  // DEFICITS
  for (genvar port = 0; port < 6; port++) begin : g_positive
    assign positive[port] = rank[port][0];
  end

  // A refill is made in every cycle that grants a port with no deficit left.
  // Ports with deficit left rank first, so the first grant goes to such
  // a port when no staged port has deficit left, and the second when at most
  // one has. Counting the flags keeps the refill off the grant path.
  assign first_unpaid  = eligible_positive == 6'd0 && head_valid != 6'd0;
  assign second_unpaid = !at_least_two(eligible_positive) && at_least_two(head_valid);
  assign refill        = ready_q && ((first_unpaid && (has_credit0 || has_credit1)) ||
                                     (second_unpaid && has_credit0 && has_credit1));

  // A port with a cell staged is backlogged even before its scheduler's flag
  // rises.
  assign backlogged = port_backlog | head_valid;
  assign refilled   = {6{refill}} & backlogged;
  assign charged    = grant1 | grant2;

  function automatic logic [7:0] ranks(input logic [11:0] value);
    for (int k = 0; k < 8; k++)
      ranks[k] = !value[11] && value != 12'd0 && value[10:8] >= 3'(k);
  endfunction

  for (genvar port = 0; port < 6; port++) begin : g_deficit
    logic [11:0] minus_length;
    logic [12:0] sum_quantum;
    logic [11:0] with_quantum;
    logic [11:0] with_charge;
    logic [11:0] with_both;
    logic [11:0] sum_charge;
    logic [11:0] next_deficit;
    logic [7:0]  next_rank;

    // Charges precomputed for both outcomes, so only a select follows the
    // decision. A refill stops at 2047, and a refill with a charge cannot
    // pass the floor because a quantum is never below a cell's length.
    assign minus_length = {7'h7f, ~head_bytes[port]};
    assign sum_quantum  = {deficit[port][11], deficit[port]} + {2'b00, quantum[port]};
    assign with_quantum = !sum_quantum[12] && sum_quantum[11] ? 12'h7ff : sum_quantum[11:0];
    assign sum_charge   = deficit[port] + minus_length;
    assign with_charge  = deficit[port][11] && !sum_charge[11] ? 12'h800 : sum_charge;
    assign with_both    = with_quantum + minus_length;

    // Ranks of each outcome are also formed ahead of the select
    always_comb begin
      case ({refilled[port], charged[port]})
        2'b10: begin
          next_deficit = with_quantum;
          next_rank    = ranks(with_quantum);
        end
        2'b11: begin
          next_deficit = with_both;
          next_rank    = ranks(with_both);
        end
        2'b01: begin
          next_deficit = with_charge;
          next_rank    = ranks(with_charge);
        end
        default: begin
          next_deficit = backlogged[port] ? deficit[port] : 12'd0;
          next_rank    = backlogged[port] ? rank[port] : 8'd0;
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (reset_q) begin
        deficit[port]  <= 12'd0;
        rank[port]     <= 8'd0;
      end else begin
        deficit[port]  <= next_deficit;
        rank[port]     <= next_rank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q)
      after_last <= 6'd0;
    else if (grant2 != 6'd0)
      after_last <= above(choice2);
    else if (grant1 != 6'd0)
      after_last <= above(choice1);
  end

  // LANE REGISTERS
  // Loaded every cycle, so the fields are zero when no cell is sent
  always_ff @(posedge clk) begin
    if (reset_q) begin
      lane0_valid <= 1'b0;
      lane1_valid <= 1'b0;
    end else begin
      lane0_valid <= lane0_select != 6'd0;
      lane1_valid <= lane1_select != 6'd0;
    end
  end

  // One-hot selects, so each lane takes an AND-OR of the six heads
  always_comb begin
    lane0_cell = '0;
    lane1_cell = '0;
    for (int i = 0; i < 6; i++) begin
      head_cell[i] = {head_data[i], head_bytes[i], head_start[i], head_end[i], head_error[i], head_prio[i]};
      lane0_cell |= {CELL_BITS{lane0_select[i]}} & head_cell[i];
      lane1_cell |= {CELL_BITS{lane1_select[i]}} & head_cell[i];
    end
  end

  always_ff @(posedge clk) begin
    {lane0_data, lane0_bytes, lane0_start, lane0_end, lane0_error, lane0_prio} <= lane0_cell;
    {lane1_data, lane1_bytes, lane1_start, lane1_end, lane1_error, lane1_prio} <= lane1_cell;
    lane0_port <= port_number(lane0_select);
    lane1_port <= port_number(lane1_select);
  end

  // CELL COUNTERS
  always_ff @(posedge clk) begin
    if (reset_q) begin
      lane0_cells <= 32'd0;
      lane1_cells <= 32'd0;
    end else begin
      lane0_cells <= lane0_cells + 32'(lane0_valid);
      lane1_cells <= lane1_cells + 32'(lane1_valid);
    end
  end

  // REGISTER BUS
  // Kept per unit, because each copy is the local end of a long bus wire.
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset_q)
      request_valid <= 1'b0;
    else
      request_valid <= bus_req_valid;
    request_write   <= bus_req_write;
    request_addr    <= bus_req_addr;
    request_quantum <= bus_req_wdata[10:0];
  end

  for (genvar port = 0; port < 6; port++) begin : g_quantum_hit
    assign quantum_hit[port] = request_addr == {8'(port), 8'h08};
  end

  assign lane_hit = request_addr[15:4] == 12'h060 && request_addr[1:0] == 2'b00;

  always_comb begin
    read_value = 32'd0;
    for (int i = 0; i < 6; i++)
      if (quantum_hit[i])
        read_value = {21'd0, quantum[i]};
    case (request_addr)
      16'h0600: read_value = lane0_cells;
      16'h0604: read_value = lane1_cells;
      16'h0608: read_value = {26'd0, credits0};
      16'h060c: read_value = {26'd0, credits1};
      default: ;
    endcase
  end

  assign quantum_written = request_quantum < QUANTUM_MIN ? QUANTUM_MIN : request_quantum;

  logic quantum_clk;

  iba_clock_gate u_quantum_gate (
    .clk         (clk),
    .enable      (reset_q || (request_valid && request_write)),
    .test_enable (scan_en),
    .gated_clk   (quantum_clk)
  );

  always_ff @(posedge quantum_clk) begin
    if (reset_q)
      quantum <= {6{QUANTUM_RESET}};
    else
      for (int i = 0; i < 6; i++)
        if (request_valid && request_write && quantum_hit[i])
          quantum[i] <= quantum_written;
  end

  always_ff @(posedge clk) begin
    if (reset_q)
      bus_rsp_hit <= 1'b0;
    else
      bus_rsp_hit <= request_valid && (quantum_hit != 6'd0 || (!request_write && lane_hit));
  end

  // The read value is zero for an address that does not hit, so the data is
  // non-zero only while bus_rsp_hit is high and the gate is open for its
  // return to zero.
  logic response_enable;
  logic response_clk;

  assign response_enable = reset_q || request_valid || bus_rsp_hit;

  iba_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_enable),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    bus_rsp_rdata <= request_valid && !request_write ? read_value : 32'd0;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      assert (refill == ((charged & ~positive) != 6'd0))
        else $error("lanes: refill %b disagrees with the grants to ports with no deficit left", refill);
      for (int i = 0; i < 6; i++)
        assert (rank[i] == ranks(deficit[i]))
          else $error("lanes: port %0d rank %b disagrees with its deficit %0d", i, rank[i], $signed(deficit[i]));
      assert (response_enable || bus_rsp_rdata == '0)
        else $error("lanes: response data held with its gate closed");
    end
  end

endmodule
