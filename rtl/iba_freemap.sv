// Free-cell bitmap of one port with a prefetched free cell.
module iba_freemap (
  input  logic       clk,
  input  logic       rst,

  // ALLOCATION
  input  logic       alloc_take,
  output logic [7:0] alloc_cell,

  // RETURN
  input  logic       free_valid,
  input  logic [7:0] free_cell
);

  logic         reset_q;
  logic         alloc_valid;
  logic [255:0] free_map;      // free cells other than the prefetched one
  logic         refill;
  logic [15:0]  group_any;
  logic [3:0]   group_index [16];
  logic         found;
  logic [7:0]   found_cell;
  logic [255:0] taken_mask;
  logic [255:0] returned_mask;

  // Kept per unit so that each reset register sits beside its unit; synthesis
  // would otherwise merge them into one register that drives the whole die.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  // FIRST FREE CELL
  // The search is split into sixteen groups of sixteen so that the encode
  // is two short priority chains rather than one of 256.
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |free_map[16*g +: 16];
      group_index[g] = '0;
      for (int b = 15; b >= 0; b--) begin
        if (free_map[16*g + b]) begin
          group_index[g] = 4'(b);
        end
      end
    end
  end

  always_comb begin
    found = |group_any;
    found_cell = '0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        found_cell = {4'(g), group_index[g]};
      end
    end
  end

  // MAP UPDATE
  assign refill = !alloc_valid || alloc_take;
  // Both masks are decoded from two one-hot nibbles.
  logic [15:0] taken_high;
  logic [15:0] taken_low;
  logic [15:0] returned_high;
  logic [15:0] returned_low;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      taken_high[i] = refill && found && found_cell[7:4] == 4'(i);
      taken_low[i] = found_cell[3:0] == 4'(i);
      returned_high[i] = free_valid && free_cell[7:4] == 4'(i);
      returned_low[i] = free_cell[3:0] == 4'(i);
    end
    for (int i = 0; i < 256; i++) begin
      taken_mask[i] = taken_high[i / 16] && taken_low[i % 16];
      returned_mask[i] = returned_high[i / 16] && returned_low[i % 16];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      free_map <= '1;
      alloc_valid <= 1'b0;
    end else begin
      free_map <= (free_map & ~taken_mask) | returned_mask;
      if (refill) begin
        alloc_valid <= found;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      alloc_cell <= found_cell;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      assert (!(alloc_take && !alloc_valid))
        else $error("free map: cell taken with none prefetched");
    end
  end

endmodule
