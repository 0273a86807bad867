`timescale 1ns/1ps
module netlist_tb;

  `include "iba_ports.svh"

  localparam int CHAINS      = 12;
  localparam int MAX_LENGTH  = 4096;
  localparam int EXTRA_BITS  = 128;    // compared bits beyond the longest chain
  localparam int BIST_CYCLES = 6000;   // March C- needs about 2,600

  iba dut (.*);

  // CLOCK
  realtime half_period = 5.0;

  always #(half_period) clk = ~clk;

  // QUIET INPUTS
  task automatic idle_inputs();
    {mac0_valid, mac1_valid, mac2_valid, mac3_valid, mac4_valid, mac5_valid} = '0;
    {mac0_start, mac1_start, mac2_start, mac3_start, mac4_start, mac5_start} = '0;
    {mac0_end, mac1_end, mac2_end, mac3_end, mac4_end, mac5_end} = '0;
    {mac0_bytes, mac1_bytes, mac2_bytes, mac3_bytes, mac4_bytes, mac5_bytes} = '0;
    {mac0_prio, mac1_prio, mac2_prio, mac3_prio, mac4_prio, mac5_prio} = '0;
    {mac0_data, mac1_data, mac2_data, mac3_data, mac4_data, mac5_data} = '0;
    {lane0_credit, lane1_credit} = '0;
    scan_in    = '0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    bist_start = 1'b0;
    rst_n      = 1'b0;
  endtask

  // SCAN SHIFT
  // Each chain gets its own 32-bit LFSR stream. A chain of length L and inversion
  // parity P must give back bit c of its stream after edge c + L - 1, XOR P.
  int          length [CHAINS];
  bit          invert [CHAINS];
  bit          sent [CHAINS][MAX_LENGTH + EXTRA_BITS];
  logic        seen [CHAINS][MAX_LENGTH + EXTRA_BITS];
  logic [31:0] lfsr [CHAINS];

  task automatic read_chains(string path);
    int file;
    int chain;
    int count;
    int parity;
    string header;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open chain table %s", path);
    if ($fgets(header, file) == 0 || header.substr(0, 0) != "#")
      $fatal(1, "chain table %s: no header line", path);
    for (int i = 0; i < CHAINS; i++) begin
      if ($fscanf(file, "%d %d %d", chain, count, parity) != 3 || chain != i)
        $fatal(1, "chain table %s: bad line for chain %0d", path, i);
      if (count < 1 || count > MAX_LENGTH)
        $fatal(1, "chain %0d: length %0d out of range", i, count);
      length[i] = count;
      invert[i] = parity[0];
    end
    $fclose(file);
  endtask

  task automatic run_shift();
    string path;
    int    longest = 0;
    int    cycles;
    int    errors = 0;
    int    first_error [CHAINS];
    int    checked [CHAINS];

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    read_chains(path);
    foreach (length[i]) if (length[i] > longest) longest = length[i];
    cycles = longest + EXTRA_BITS;

    idle_inputs();
    rst_n     = 1'b1;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    for (int i = 0; i < CHAINS; i++) lfsr[i] = 32'hACE1_0001 + 32'h0101_0101 * i;

    @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        sent[i][cycle] = lfsr[i][0];
        scan_in[i]     = lfsr[i][0];
        lfsr[i]        = {lfsr[i][30:0], lfsr[i][31] ^ lfsr[i][21] ^ lfsr[i][1] ^ lfsr[i][0]};
      end
      @(posedge clk);
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) seen[i][cycle] = scan_out[i];
    end

    for (int i = 0; i < CHAINS; i++) begin
      first_error[i] = -1;
      checked[i] = 0;
      for (int cycle = length[i] - 1; cycle < cycles; cycle++) begin
        checked[i]++;
        if (seen[i][cycle] !== (sent[i][cycle - length[i] + 1] ^ invert[i])) begin
          errors++;
          if (first_error[i] < 0) first_error[i] = cycle;
        end
      end
      if (first_error[i] >= 0)
        $display("chain %0d: length %0d, first mismatch after edge %0d", i, length[i], first_error[i]);
      else if (invert[i])
        $display("chain %0d: length %0d, %0d bits reproduced, inverted", i, length[i], checked[i]);
      else
        $display("chain %0d: length %0d, %0d bits reproduced", i, length[i], checked[i]);
    end

    if (errors == 0) $display("SHIFT PASS %0d chains, %0d cycles", CHAINS, cycles);
    else             $display("SHIFT FAIL %0d mismatched bits", errors);
  endtask

  // MEMORY SELF-TEST
  task automatic run_bist();
    int done_cycle = -1;

    half_period = 0.5;
    idle_inputs();
    bist_start = 1'b1;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;

    for (int cycle = 1; cycle <= BIST_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown(bist_done)) $fatal(1, "bist_done unknown at cycle %0d", cycle);
      if (bist_done) begin
        done_cycle = cycle;
        break;
      end
    end
    if (done_cycle < 0) begin
      $display("BIST FAIL bist_done not raised in %0d cycles", BIST_CYCLES);
      return;
    end
    $display("bist_done after %0d cycles, bist_fail %b", done_cycle, bist_fail);

    repeat (4) @(negedge clk);
    if (bist_fail !== 1'b0)  $display("BIST FAIL bist_fail is %b", bist_fail);
    else if (ready !== 1'b1) $display("BIST FAIL ready is %b four cycles after bist_done", ready);
    else                     $display("BIST PASS bist_done after %0d cycles", done_cycle);
  endtask

  // WATCHDOG
  initial begin
    #200us;
    $fatal(1, "watchdog: bench did not finish");
  end

  // MODE
  initial begin
    string mode;
    if (!$value$plusargs("mode=%s", mode)) $fatal(1, "no +mode=shift|bist");
    if (mode == "shift")     run_shift();
    else if (mode == "bist") run_bist();
    else $fatal(1, "unknown mode %s", mode);
    $finish;
  end

endmodule
