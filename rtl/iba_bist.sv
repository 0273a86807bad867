// March C- controller for all twelve SRAMs and the ready sequence.
module iba_bist (
  input  logic        clk,
  input  logic        rst,
  input  logic        bist_start,

  // MACRO WRAPPERS
  output logic        bist_active,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_check,
  output logic        bist_expect,
  input  logic [11:0] ram_fail,

  // STATUS
  output logic        bist_done,
  output logic        bist_fail,
  output logic        ready,
  output logic        phase
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] DRAIN        = 3'd6;
  localparam logic [7:0] DRAIN_LAST   = 8'd3;   // cycles for the wrapper registers, macro read and fail flag

  logic       reset_q;
  logic [2:0] start_delay;
  logic       running;
  logic [2:0] element;                          // March element, then DRAIN
  logic       second;                           // second operation of r,w elements
  logic [7:0] count;
  logic       march;
  logic       single;
  logic       op_write;
  logic       op_value;
  logic       descending;
  logic       word_done;
  logic       done_q;
  logic       fail_q;
  logic       ready_delay;
  logic       ready_q;
  logic       phase_q;
  logic       active_q;
  logic       we_q;
  logic [7:0] addr_q;
  logic       data_q;
  logic       check_q;
  logic       expect_q;

  // Kept per unit so that each reset register sits beside its unit; synthesis
  // would otherwise merge them into one register that drives the whole die.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  // START REQUEST
  // The pin is delayed by the synchronizer depth plus the reset register, so
  // the last sample taken in reset is its value while rst_n was still low.
  always_ff @(posedge clk) begin
    start_delay <= {start_delay[1:0], bist_start};
  end

  // MARCH SEQUENCE
  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign march      = running && element != DRAIN;
  assign single     = element == 3'd0 || element == LAST_ELEMENT;
  assign op_write   = element == 3'd0 || second;
  assign op_value   = second ? (element == 3'd1 || element == 3'd3)
                             : (element == 3'd2 || element == 3'd4);
  assign descending = element == 3'd3 || element == 3'd4;
  assign word_done  = single || second;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      running <= start_delay[2];
      element <= 3'd0;
      second  <= 1'b0;
      count   <= 8'd0;
      done_q  <= 1'b0;
      fail_q  <= 1'b0;
    end else if (march) begin
      second <= !word_done;
      if (word_done) begin
        count <= count + 8'd1;
        if (count == 8'hff)
          element <= element + 3'd1;
      end
    end else if (running) begin
      count <= count + 8'd1;
      if (count == DRAIN_LAST) begin
        running <= 1'b0;
        done_q  <= 1'b1;
        fail_q  <= |ram_fail;
      end
    end
  end

  // WRAPPER OUTPUTS
  // A read carries its expected value on bist_data, which is passed on as
  // bist_expect together with bist_check one cycle later.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      active_q <= 1'b0;
      check_q  <= 1'b0;
    end else begin
      active_q <= march;
      check_q  <= active_q && !we_q;
    end
    we_q     <= op_write;
    addr_q   <= descending ? ~count : count;
    data_q   <= op_value;
    expect_q <= data_q;
  end

  // READY AND SLOT PHASE
  always_ff @(posedge clk) begin
    if (reset_q) begin
      ready_delay <= 1'b0;
      ready_q     <= 1'b0;
      phase_q     <= 1'b0;
    end else begin
      ready_delay <= !running;
      ready_q     <= ready_delay;
      phase_q     <= !phase_q;
    end
  end

  assign bist_active = active_q;
  assign bist_we     = we_q;
  assign bist_addr   = addr_q;
  assign bist_data   = data_q;
  assign bist_check  = check_q;
  assign bist_expect = expect_q;
  assign bist_done   = done_q;
  assign bist_fail   = fail_q;
  assign ready       = ready_q;
  assign phase       = phase_q;

endmodule
