// Four-state reset bench: control outputs of ldm_top stay known from the first reset on
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real PERIOD_NS = 8.57;
  localparam int RESET_EDGES = 2;
  localparam int START_CYCLES = 6;
  localparam int INIT_LIMIT = 520;
  localparam int RECORD_LIMIT = 40;
  localparam int PACKETS = 4;
  localparam logic [2:0] KIND_HIST_READ = 3'd6;

  logic clk = 1'b0;
  logic rst_n;
  logic [255:0] desc_data;
  logic [15:0] desc_side;
  logic desc_valid;
  logic res_ready;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  wire desc_ready;
  wire [127:0] res_data;
  wire res_valid;
  wire [7:0] scan_out;

  ldm_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .desc_data(desc_data),
    .desc_side(desc_side),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = !clk;

  string start = "x";
  int seed = 1;
  bit checking = 1'b0;
  longint cycle = 0;
  longint samples = 0;
  int unknown = 0;
  int errors = 0;
  int records = 0;

  // Inputs as the run's start pattern
  task automatic drive_start_pattern();
    if (start == "random") begin
      rst_n = $urandom;
      test_mode = $urandom;
      scan_en = $urandom;
    end else begin
      rst_n = 1'bx;
      test_mode = 1'bx;
      scan_en = 1'bx;
    end
    drive_port_pattern();
  endtask

  // Descriptor, result and scan inputs, which nothing may read while the block is in reset
  task automatic drive_port_pattern();
    if (start == "random") begin
      desc_valid = $urandom;
      res_ready = $urandom;
      scan_in = $urandom;
      desc_side = $urandom;
      for (int word = 0; word < 8; word++) begin
        desc_data[32*word +: 32] = $urandom;
      end
    end else begin
      desc_valid = 1'bx;
      res_ready = 1'bx;
      scan_in = 'x;
      desc_side = 'x;
      desc_data = 'x;
    end
  endtask

  task automatic fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // Control outputs, once a cycle from the first reset on
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if ((^{desc_ready, res_valid, scan_out}) === 1'bx) begin
        unknown++;
        if (unknown <= 10) begin
          fail($sformatf("control output unknown: desc_ready=%b res_valid=%b scan_out=%b",
                         desc_ready, res_valid, scan_out));
        end
      end
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (checking && res_valid === 1'b1 && res_ready === 1'b1) begin
      records++;
    end
  end

  // Reset at the specification's minimum length, asserted between edges
  task automatic apply_reset(string name);
    @(negedge clk);
    $display("RESET %s", name);
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    #1;
    checking = 1'b1;
    drive_port_pattern();
    if (desc_ready !== 1'b0 || res_valid !== 1'b0 || scan_out !== 8'h00) begin
      fail($sformatf("%s: outputs not at reset values at assertion: desc_ready=%b res_valid=%b scan_out=%b",
                     name, desc_ready, res_valid, scan_out));
    end
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    if (desc_ready !== 1'b0 || res_valid !== 1'b0 || scan_out !== 8'h00) begin
      fail($sformatf("%s: outputs not at reset values before release: desc_ready=%b res_valid=%b scan_out=%b",
                     name, desc_ready, res_valid, scan_out));
    end
    rst_n = 1'b1;
  endtask

  task automatic wait_ready(string name);
    int waited;
    waited = 0;
    while (desc_ready !== 1'b1 && waited <= INIT_LIMIT) begin
      @(posedge clk);
      waited++;
      #1;
    end
    if (desc_ready !== 1'b1) begin
      fail($sformatf("%s: desc_ready not high %0d cycles after release", name, INIT_LIMIT));
    end
    $display("READY %s %0d", name, waited);
  endtask

  // Two-beat HIST-READ, one session in each slice
  task automatic send_beat(logic first, logic last, logic [10:0] session, logic [7:0] tag);
    int waited;
    @(negedge clk);
    desc_valid = 1'b1;
    desc_side = {3'b000, tag, KIND_HIST_READ, first, last};
    desc_data = '0;
    desc_data[10:0] = session;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (desc_ready !== 1'b1 && waited < RECORD_LIMIT);
    if (desc_ready !== 1'b1) begin
      fail($sformatf("beat of session %0d not taken in %0d cycles", session, RECORD_LIMIT));
    end
    #1;
    desc_valid = 1'b0;
    desc_side = 'x;
    desc_data = 'x;
  endtask

  task automatic send_packets(string name);
    int first_record;
    int waited;
    first_record = records;
    res_ready = 1'b1;
    desc_valid = 1'b0;
    for (int packet = 0; packet < PACKETS; packet++) begin
      send_beat(1'b1, 1'b0, 11'(packet), 8'(packet));
      send_beat(1'b0, 1'b1, 11'(packet), 8'(packet));
    end
    waited = 0;
    while (records - first_record < PACKETS && waited < RECORD_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (records - first_record != PACKETS) begin
      fail($sformatf("%s: %0d of %0d records arrived", name, records - first_record, PACKETS));
    end
    $display("RECORDS %s %0d %0d", name, records - first_record, PACKETS);
  endtask

  initial begin
    void'($value$plusargs("start=%s", start));
    void'($value$plusargs("seed=%d", seed));
    if (start != "x" && start != "random") begin
      $fatal(1, "unknown start %s", start);
    end
    void'($urandom(seed));
    drive_start_pattern();
    repeat (START_CYCLES) @(negedge clk);

    // First reset from the start pattern; data inputs keep it until traffic
    apply_reset("first");
    wait_ready("first");
    send_packets("first");

    // Second reset in mid-traffic, between the beats of a packet
    send_beat(1'b1, 1'b0, 11'd5, 8'd9);
    apply_reset("second");
    wait_ready("second");
    send_packets("second");

    repeat (20) @(negedge clk);
    $display("SAMPLES %0d", samples);
    $display("UNKNOWN %0d", unknown);
    $display("ERRORS %0d", errors);
    $finish;
  end

endmodule
