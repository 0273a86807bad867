// Free-cell bitmap of one port with a prefetched free cell.
module iba_freemap (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  // ALLOCATION
  input  logic       take_request,   // admission request, ahead of alloc_take
  input  logic       alloc_take,
  output logic [7:0] alloc_cell,

  // RETURN
  input  logic       free_valid,
  input  logic [7:0] free_cell,
  input  logic [7:0] free_words      // words that the returned cell may lie in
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
      alloc_valid <= 1'b0;
    end else if (refill) begin
      alloc_valid <= found;
    end
  end

  // MAP WORDS
  // Each word of 32 cells has a gate. A cell is taken only from the lowest
  // word with a free cell, and returned only into a word that holds the head
  // of a ready queue, so both enables come from registers through short logic
  // rather than from the search or the scheduler's decision.
  logic [7:0] word_any;
  logic [7:0] lowest_word;
  logic       take_possible;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      word_any[w] = |free_map[32*w +: 32];
      lowest_word[w] = word_any[w];
      for (int lower = 0; lower < w; lower++) begin
        lowest_word[w] = lowest_word[w] && !word_any[lower];
      end
    end
  end

  assign take_possible = !alloc_valid || take_request;

  for (genvar w = 0; w < 8; w++) begin : g_word
    logic word_enable;
    logic word_clk;

    assign word_enable = reset_q
                      || (take_possible && lowest_word[w])
                      || (free_valid && free_words[w]);

    iba_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_enable),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    logic [31:0] word;

    always_ff @(posedge word_clk) begin
      if (reset_q) begin
        word <= '1;
      end else begin
        word <= (word & ~taken_mask[32*w +: 32]) | returned_mask[32*w +: 32];
      end
    end

    assign free_map[32*w +: 32] = word;

    always_ff @(posedge clk) begin
      if (!reset_q) begin
        assert (word_enable || (taken_mask[32*w +: 32] == '0 && returned_mask[32*w +: 32] == '0))
          else $error("free map: word %0d changed with its gate closed", w);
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
      assert (take_request || !alloc_take)
        else $error("free map: cell taken without a request");
    end
  end

endmodule
