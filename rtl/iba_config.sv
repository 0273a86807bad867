// Record decoder and master of the register bus, with the ID and status registers.
module iba_config #(
  parameter int STAGE_DEPTH = 2
) (
  input  logic        clk,
  input  logic        rst,

  // RECORDS FROM PORT 0
  input  logic        rec_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] rec_data,         // byte 1 is the status field, written on the way out
  /* verilator lint_on UNUSEDSIGNAL */

  // REGISTER BUS
  output logic        bus_req_valid,
  output logic        bus_req_write,
  output logic [15:0] bus_req_addr,
  output logic [31:0] bus_req_wdata,
  input  logic        bus_rsp_hit,
  input  logic [31:0] bus_rsp_rdata,

  // RESULTS TO PORT 0
  output logic        result_valid,
  output logic [1:0]  result_op,
  output logic [7:0]  result_status,
  output logic [31:0] result_data,

  // SELF-TEST STATUS
  input  logic        bist_done,
  input  logic        bist_fail
);

  localparam logic [1:0]  OP_NONE     = 2'd0;
  localparam logic [1:0]  OP_WRITE    = 2'd1;
  localparam logic [1:0]  OP_READ     = 2'd2;
  localparam logic [15:0] ID_ADDR     = 16'h0700;
  localparam logic [15:0] STATUS_ADDR = 16'h0704;
  localparam logic [31:0] ID_VALUE    = 32'h1ba0_0100;
  localparam logic [7:0]  STATUS_DONE = 8'h01;
  localparam logic [7:0]  STATUS_MISS = 8'h03;

  logic            reset_q;
  logic [1:0]      record_op;
  logic [2:0]      valid_q;             // records in flight, request to response
  logic [2:0][1:0] op_q;
  logic            id_read;
  logic            status_read;
  logic            own_hit;
  logic [31:0]     own_rdata;

  // Kept per unit so that each reset register sits beside its unit; synthesis
  // would otherwise merge them into one register that drives the whole die.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  // REQUEST
  always_comb begin
    case (rec_data[7:0])
      8'h01:   record_op = OP_WRITE;
      8'h02:   record_op = OP_READ;
      default: record_op = OP_NONE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset_q)
      bus_req_valid <= 1'b0;
    else
      bus_req_valid <= rec_valid && record_op != OP_NONE;
    bus_req_write <= record_op == OP_WRITE;
    bus_req_addr  <= rec_data[31:16];
    bus_req_wdata <= rec_data[63:32];
  end

  // RECORD PIPELINE
  always_ff @(posedge clk) begin
    if (reset_q)
      valid_q <= 3'd0;
    else
      valid_q <= {valid_q[1:0], rec_valid};
    op_q <= {op_q[1:0], record_op};
  end

  // OWN REGISTERS
  // Decoded on the way in. Both are read-only, so a write never hits.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      id_read     <= 1'b0;
      status_read <= 1'b0;
      own_hit     <= 1'b0;
    end else begin
      id_read     <= bus_req_valid && !bus_req_write && bus_req_addr == ID_ADDR;
      status_read <= bus_req_valid && !bus_req_write && bus_req_addr == STATUS_ADDR;
      own_hit     <= id_read || status_read;
    end
  end

  always_ff @(posedge clk) begin
    if (id_read)
      own_rdata <= ID_VALUE;
    else if (status_read)
      own_rdata <= {24'd0, 4'(STAGE_DEPTH), 2'b00, bist_fail, bist_done};
    else
      own_rdata <= 32'd0;
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (reset_q)
      result_valid <= 1'b0;
    else
      result_valid <= valid_q[2];
    result_op     <= op_q[2];
    result_status <= bus_rsp_hit || own_hit ? STATUS_DONE : STATUS_MISS;
    result_data   <= bus_rsp_rdata | own_rdata;
  end

endmodule
