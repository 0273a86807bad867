// Cells of one port read from its data SRAM and waiting for a lane.
module iba_staging #(
  parameter int DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // FROM THE DATA SRAM
  input  logic         land_valid,
  input  logic [255:0] land_data,
  input  logic [4:0]   land_bytes,
  input  logic         land_start,
  input  logic         land_end,
  input  logic         land_error,
  input  logic [2:0]   land_prio,

  // TO THE LANE UNIT
  output logic         head_valid,
  output logic [255:0] head_data,
  output logic [4:0]   head_bytes,
  output logic         head_start,
  output logic         head_end,
  output logic         head_error,
  output logic [2:0]   head_prio,
  input  logic         head_pop,
  output logic         entry_freed
);

  localparam int POINTER_BITS = DEPTH > 1 ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);
  localparam int CELL_BITS    = 267;   // data, bytes, start, end, error, prio

  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);

  logic                    reset_q;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    freed_q;
  logic [DEPTH-1:0]        entry_clk;
  logic [CELL_BITS-1:0]    entry_cell [DEPTH];

  // Kept per unit so that each reset register sits beside its unit; synthesis
  // would otherwise merge them into one register that drives the whole die.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (reset_q) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      freed_q       <= 1'b0;
    end else begin
      if (land_valid)
        write_pointer <= write_pointer == LAST_ENTRY ? '0 : write_pointer + 1'b1;
      if (head_pop)
        read_pointer <= read_pointer == LAST_ENTRY ? '0 : read_pointer + 1'b1;
      count   <= count + COUNT_BITS'(land_valid) - COUNT_BITS'(head_pop);
      freed_q <= head_pop;
    end
  end

  // The scheduler holds a read back until an entry is free, so these fire
  // only on a design error.
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      assert (!(land_valid && !head_pop && count == COUNT_BITS'(DEPTH)))
        else $error("iba_staging: cell landed in a full staging FIFO");
      assert (!(head_pop && count == '0))
        else $error("iba_staging: pop from an empty staging FIFO");
    end
  end

  // ENTRIES
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    iba_clock_gate u_gate (
      .clk         (clk),
      .enable      (land_valid && write_pointer == POINTER_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [CELL_BITS-1:0] cell_q;

    always_ff @(posedge entry_clk[entry]) begin
      cell_q <= {land_data, land_bytes, land_start, land_end, land_error, land_prio};
    end

    assign entry_cell[entry] = cell_q;
  end

  // HEAD
  assign head_valid  = count != '0;
  assign {head_data, head_bytes, head_start, head_end, head_error, head_prio} = entry_cell[read_pointer];
  assign entry_freed = freed_q;

endmodule
