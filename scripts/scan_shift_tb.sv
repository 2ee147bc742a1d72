// Scan shift bench: random bits into every chain, scan_out sampled once a cycle
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real PERIOD_NS = 40.0;

  logic clk = 1'b0;
  logic [`CHAINS-1:0] scan_in = '0;
  wire [`CHAINS-1:0] scan_out;
  int cycles = 0;
  int seed = 1;

  always #(PERIOD_NS / 2.0) clk = !clk;

`ifdef TOP
  ldm_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .desc_data('0),
    .desc_side('0),
    .desc_valid(1'b0),
    .desc_ready(),
    .res_data(),
    .res_valid(),
    .res_ready(1'b0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  ldm_slice dut (
    .clk(clk),
    .rst_n(1'b1),
    .req_valid(1'b0),
    .req_data('0),
    .rsp_valid(),
    .rsp_data(),
    .init_done(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // Each line: cycle, the bits shifted in at its rising edge, scan_out after that edge
  initial begin
    logic [`CHAINS-1:0] shifted;
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0) begin
      $fatal(1, "no +cycles");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    scan_in = `CHAINS'($urandom);
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      shifted = scan_in;
      $display("S %0d %b %b", cycle, shifted, scan_out);
      scan_in = `CHAINS'($urandom);
    end
    $display("DONE %0d", cycles);
    $finish;
  end

endmodule
