// Data SRAM of one port with its self-test multiplexer and comparator.
module iba_sram_data (
  input  logic         clk,
  input  logic         rst,

  // FUNCTIONAL PORT
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,

  // SELF-TEST
  input  logic         bist_active,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic         bist_fail
);

  logic         reset_q;
  logic         test_active;
  logic         test_we;
  logic [7:0]   test_addr;
  logic         test_data;
  logic         test_check;
  logic         test_expect;
  logic         fail_flag;
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [255:0] ram_wdata;
  logic [255:0] ram_rdata;

  // RESET AND SELF-TEST REGISTERS
  // Kept per unit so that each reset register sits beside its unit; synthesis
  // would otherwise merge them into one register that drives the whole die.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  // Kept per unit, because each copy is the local end of a long bus wire.
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset_q) begin
      test_active <= 1'b0;
      test_check  <= 1'b0;
    end else begin
      test_active <= bist_active;
      test_check  <= bist_check;
    end
    test_we     <= bist_we;
    test_addr   <= bist_addr;
    test_data   <= bist_data;
    test_expect <= bist_expect;
  end

  // MACRO
  assign ram_ce    = test_active ? 1'b1 : ce;
  assign ram_we    = test_active ? test_we : we;
  assign ram_addr  = test_active ? test_addr : addr;
  assign ram_wdata = test_active ? {256{test_data}} : wdata;

  fakeram7_256x256 u_ram (
    .rd_out  (ram_rdata),
    .addr_in (ram_addr),
    .we_in   (ram_we),
    .wd_in   (ram_wdata),
    .clk     (clk),
    .ce_in   (ram_ce)
  );

  assign rdata = ram_rdata;

  // COMPARATOR
  // Solid patterns only, so an AND and an OR tree replace a bitwise compare
  always_ff @(posedge clk) begin
    if (reset_q)
      fail_flag <= 1'b0;
    else if (test_check && (test_expect ? !(&ram_rdata) : |ram_rdata))
      fail_flag <= 1'b1;
  end

  assign bist_fail = fail_flag;

endmodule
