// Self-checking top-level testbench of madocite-ldm
module ldm_tb;

  localparam int MAX_LINES = 1 << 19;
  localparam int MAX_ERRORS = 10;
  localparam int QUIET_CYCLES = 50;
  localparam int INIT_LIMIT = 520;
  localparam int INIT_MINIMUM = 511;
  localparam int INITIAL_RESET_EDGES = 4;
  localparam int WATCHDOG_CYCLES = 4000;
  localparam int LATENCY_MIN = 9;
  localparam int LATENCY_MAX = 10;

  localparam logic [3:0] CMD_BEAT = 4'd0;
  localparam logic [3:0] CMD_RESET = 4'd1;
  localparam logic [3:0] CMD_DRAIN = 4'd2;
  localparam logic [3:0] CMD_END = 4'd3;
  localparam logic [3:0] CMD_HOLD = 4'd4;

  // Fields of a RESET line's data
  localparam int RESET_WAIT_BITS = 12;
  localparam int RESET_BEFORE_RISE = 12;

  // Device under test
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [255:0] desc_data = '0;
  logic [15:0] desc_side = '0;
  logic desc_valid = 1'b0;
  wire desc_ready;
  wire [127:0] res_data;
  wire res_valid;
  logic res_ready = 1'b1;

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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // Run options
  string test_name = "";
  string cases_dir = "tests/cases";
  int seed = 0;
  bit seeded = 1'b0;
  bit random_gaps = 1'b0;
  bit workload = 1'b0;
  int stall_pct = 30;
  int burst_max = 8;
  int gap_pct = 30;
  real period_ns = 8.57;

  // Vectors
  logic [287:0] stimulus [MAX_LINES];
  logic [159:0] expected [MAX_LINES];
  int stim_lines = 0;
  int expect_lines = 0;
  logic [63:0] line_counts [1];
  int records_before [MAX_LINES + 1];
  int max_hold = 0;
  longint cycle_cap = 0;

  // Run state
  longint cycle = 0;
  int errors = 0;
  bit loaded = 1'b0;
  bit finishing = 1'b0;
  longint taken_edge [MAX_LINES];
  longint arrival_edge [MAX_LINES];
  real arrival_time [MAX_LINES];
  bit lost [MAX_LINES];
  longint latency [MAX_LINES];
  int next_record = 0;
  int reset_line = -1;
  int stim_index = 0;
  string driver_state = "loading vectors";
  longint last_take = 0;
  longint last_reset = 0;
  longint last_record = 0;
  longint hold_end = 0;
  bit quiet = 1'b0;
  longint first_rise = -1;
  longint landing_offset = -1;
  int landing_line = -1;
  int bin_peak [4][6];

  function automatic logic [3:0] command_of(int line);
    return stimulus[line][287:284];
  endfunction

  function automatic int argument_of(int line);
    return int'(stimulus[line][283:272]);
  endfunction

  function automatic int reset_wait_of(int line);
    return int'(stimulus[line][RESET_WAIT_BITS-1:0]);
  endfunction

  function automatic bit before_rise_of(int line);
    return stimulus[line][RESET_BEFORE_RISE];
  endfunction

  function automatic int expect_line(int index);
    return int'(expected[index][159:128]);
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32*word +: 32] = $urandom;
    end
    return value;
  endfunction

  // Error reporting
  task automatic finish_run();
    finishing = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    end
  endtask

  task automatic report_error(string message);
    if (finishing) return;
    errors++;
    $display("ERROR cycle %0d (%0.2f ns): %s", cycle, $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endtask

  function automatic string record_fields(logic [127:0] record);
    return $sformatf("tag %02x kind %0d error %0d flags %x session %0d payload %024x",
                     record[7:0], record[10:8], record[11], record[15:12], record[26:16],
                     record[127:32]);
  endfunction

  // Options and vectors
  task automatic load_vectors();
    string stim_path;
    string expect_path;
    string count_path;
    int file;
    int pending;

    if (!$value$plusargs("test=%s", test_name)) begin
      report_error("no +test=NAME given");
      finish_run();
    end
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("seed=%d", seed)) begin
      seeded = 1'b1;
      void'($urandom(seed));
    end
    random_gaps = $test$plusargs("gaps");
    void'($value$plusargs("stall=%d", stall_pct));
    void'($value$plusargs("burst=%d", burst_max));
    void'($value$plusargs("gap=%d", gap_pct));
    workload = (test_name == "workload");
    if (period_ns <= 0.0) begin
      report_error($sformatf("bad +period_ns=%f", period_ns));
      finish_run();
    end

    stim_path = $sformatf("%s/%s.stim.hex", cases_dir, test_name);
    expect_path = $sformatf("%s/%s.expect.hex", cases_dir, test_name);
    count_path = $sformatf("%s/%s.count.hex", cases_dir, test_name);
    file = $fopen(stim_path, "r");
    if (file == 0) begin
      report_error($sformatf("cannot open %s", stim_path));
      finish_run();
    end
    $fclose(file);
    file = $fopen(expect_path, "r");
    if (file == 0) begin
      report_error($sformatf("cannot open %s", expect_path));
      finish_run();
    end
    $fclose(file);

    // All ones marks lines that the files did not fill.
    for (int line = 0; line < MAX_LINES; line++) begin
      stimulus[line] = '1;
      expected[line] = '1;
      taken_edge[line] = -1;
      arrival_edge[line] = -1;
      arrival_time[line] = 0.0;
      lost[line] = 1'b0;
      latency[line] = -1;
      records_before[line] = 0;
    end
    records_before[MAX_LINES] = 0;
    for (int slice = 0; slice < 4; slice++) begin
      for (int bin = 0; bin < 6; bin++) bin_peak[slice][bin] = 0;
    end
    $readmemh(stim_path, stimulus);
    $readmemh(expect_path, expected);

    stim_lines = 0;
    for (int line = 0; line < MAX_LINES; line++) begin
      if (command_of(line) == CMD_END) begin
        stim_lines = line + 1;
        break;
      end
      if (command_of(line) > CMD_HOLD) begin
        report_error($sformatf("%s line %0d: unknown command %0d", stim_path, line, command_of(line)));
        finish_run();
      end
    end
    if (stim_lines == 0) begin
      report_error($sformatf("%s has no END line within %0d lines", stim_path, MAX_LINES));
      finish_run();
    end
    expect_lines = 0;
    while (expect_lines < MAX_LINES && expected[expect_lines] !== '1) expect_lines++;

    // Line counts, where the optional count file is given
    file = $fopen(count_path, "r");
    if (file != 0) begin
      $fclose(file);
      line_counts[0] = '1;
      $readmemh(count_path, line_counts);
      if (line_counts[0] != {32'(stim_lines), 32'(expect_lines)}) begin
        report_error($sformatf("%s gives %0d stim and %0d expect lines, the files hold %0d and %0d",
                               count_path, line_counts[0][63:32], line_counts[0][31:0], stim_lines, expect_lines));
      end
    end

    // Vector sanity
    for (int index = 0; index < expect_lines; index++) begin
      int line = expect_line(index);
      if (line >= stim_lines || command_of(line) != CMD_BEAT || stimulus[line][256] !== 1'b1) begin
        report_error($sformatf("%s entry %0d names stim line %0d, which is not a last beat",
                               expect_path, index, line));
      end
      if (index > 0 && line <= expect_line(index - 1)) begin
        report_error($sformatf("%s entry %0d: stim line %0d does not follow line %0d",
                               expect_path, index, line, expect_line(index - 1)));
      end
    end
    for (int line = 0; line < stim_lines; line++) begin
      if (command_of(line) != CMD_RESET) continue;
      if (argument_of(line) < 2) begin
        report_error($sformatf("%s line %0d: reset of %0d cycles is below the minimum of 2", stim_path, line, argument_of(line)));
      end
      if (before_rise_of(line) && (line == 0 || command_of(line - 1) != CMD_RESET)) begin
        report_error($sformatf("%s line %0d: a reset placed before desc_ready's rise must follow a reset", stim_path, line));
      end
    end
    if (errors != 0) finish_run();

    // Drain targets, watchdog and cycle cap
    pending = 0;
    cycle_cap = 20000;
    for (int line = 0; line < stim_lines; line++) begin
      while (pending < expect_lines && expect_line(pending) < line) pending++;
      records_before[line] = pending;
      case (command_of(line))
        CMD_BEAT: cycle_cap += longint'(argument_of(line)) + 64'd40;
        CMD_RESET: cycle_cap += longint'(argument_of(line)) + longint'(reset_wait_of(line)) + 64'd600;
        CMD_HOLD: begin
          cycle_cap += longint'(argument_of(line));
          if (argument_of(line) > max_hold) max_hold = argument_of(line);
        end
        default: cycle_cap += 40;
      endcase
    end
    records_before[stim_lines] = expect_lines;

    $display("test %s: %0d stim lines, %0d records, seed %0d, random ready and idle data %0d (stall %0d%%, burst %0d), gaps %0d, period %0.3f ns",
             test_name, stim_lines, expect_lines, seed, seeded, stall_pct, burst_max,
             random_gaps, period_ns);
    loaded = 1'b1;
  endtask

  // Clock
  initial begin
    load_vectors();
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Input timing
  // Every input changes at the falling edge. Verilator commits a suspended process's
  // nonblocking writes before the design's flops sample them, so writes at the rising
  // edge would race with the design.
  logic drive_rst_n = 1'b1;
  logic drive_valid = 1'b0;
  logic [255:0] drive_data = '0;
  logic [15:0] drive_side = '0;

  always @(negedge clk) begin
    rst_n <= drive_rst_n;
    desc_valid <= drive_valid;
    desc_data <= drive_data;
    desc_side <= drive_side;
  end

  // Result backpressure
  logic ready_random = 1'b1;
  int ready_left = 0;

  always @(negedge clk) begin
    if (seeded) begin
      if (ready_left == 0) begin
        ready_random = ($urandom_range(99) >= stall_pct);
        ready_left = $urandom_range(burst_max, 1);
      end else begin
        ready_left = ready_left - 1;
      end
    end
    res_ready <= (cycle < hold_end) ? 1'b0 : ready_random;
  end

  // Descriptor driver
  task automatic go_idle();
    drive_valid = 1'b0;
    if (seeded) begin
      drive_data = random_beat();
      drive_side = 16'($urandom);
    end
  endtask

  task automatic drain(int line);
    int needed = records_before[line];
    driver_state = $sformatf("draining at stim line %0d for %0d records", line, needed);
    while (next_record < needed) begin
      go_idle();
      @(posedge clk);
    end
  endtask

  initial begin
    int gap;
    bit after_reset;

    wait (loaded);
    #(period_ns / 4.0);
    drive_rst_n = 1'b0;
    rst_n = 1'b0;
    driver_state = "initial reset";
    repeat (INITIAL_RESET_EDGES) @(posedge clk);
    drive_rst_n = 1'b1;
    last_reset = cycle;
    after_reset = 1'b1;

    for (stim_index = 0; stim_index < stim_lines; stim_index++) begin
      int line;
      int argument;
      line = stim_index;
      argument = argument_of(line);
      case (command_of(line))
        CMD_BEAT: begin
          gap = 0;
          if (random_gaps && !(after_reset && argument == 0) && $urandom_range(99) < gap_pct) begin
            gap = ($urandom_range(99) < 5) ? $urandom_range(30, 8) : $urandom_range(4, 1);
          end
          after_reset = 1'b0;
          driver_state = $sformatf("idle before stim line %0d", line);
          repeat (argument + gap) begin
            go_idle();
            @(posedge clk);
          end
          driver_state = $sformatf("offering stim line %0d", line);
          drive_valid = 1'b1;
          drive_data = stimulus[line][255:0];
          drive_side = stimulus[line][271:256];
          do @(posedge clk); while (!desc_ready);
          taken_edge[line] <= cycle;
          last_take <= cycle;
        end
        CMD_RESET: begin
          int wait_cycles;
          bit offer;
          wait_cycles = reset_wait_of(line);
          offer = before_rise_of(line) && line + 1 < stim_lines && command_of(line + 1) == CMD_BEAT;
          driver_state = $sformatf("reset at stim line %0d", line);
          go_idle();

          // A reset placed before desc_ready's rise lands that many cycles ahead of the rise that
          // the first release gave, and the monitor checks that it did. Meanwhile the next beat is
          // offered, as a processor that does not watch the reset would.
          if (before_rise_of(line)) begin
            if (first_rise < 0) report_error($sformatf("stim line %0d: no release has been timed yet", line));
            wait_cycles = int'(first_rise) - wait_cycles;
            if (wait_cycles < 1) report_error($sformatf("stim line %0d: reset would land %0d cycles after release", line, wait_cycles));
            landing_line = line;
            landing_offset = wait_cycles;
          end else if (wait_cycles == 0 && line > 0 && command_of(line - 1) == CMD_RESET) begin
            // A reset that follows a reset waits one rising edge, so that the two never merge.
            wait_cycles = 1;
          end
          repeat (wait_cycles) begin
            if (offer) begin
              drive_valid = 1'b1;
              drive_data = stimulus[line + 1][255:0];
              drive_side = stimulus[line + 1][271:256];
            end else begin
              go_idle();
            end
            @(posedge clk);
          end
          drive_rst_n = 1'b0;
          reset_line <= line;
          repeat (argument) @(posedge clk);
          drive_rst_n = 1'b1;
          last_reset <= cycle;
          after_reset = 1'b1;
        end
        CMD_DRAIN: drain(line);
        CMD_HOLD: hold_end <= cycle + 1 + longint'(argument);
        CMD_END: begin
          drain(line);
          driver_state = "quiet cycles after END";
          quiet <= 1'b1;
          repeat (QUIET_CYCLES) begin
            go_idle();
            @(posedge clk);
          end
          end_of_run();
        end
        default: ;
      endcase
    end
  end

  // Port monitor
  bit initialized = 1'b0;
  bit init_late = 1'b0;
  longint since_release = 0;
  bit previous_valid = 1'b0;
  bit previous_ready = 1'b0;
  bit previous_rst_n = 1'b0;
  logic [127:0] previous_data = '0;
  longint present_start = 0;
  longint clear_edge = 0;
  int uncontended = 0;
  longint fastest = 0;
  longint slowest = 0;

  always @(posedge clk) begin
    int index;
    int line;
    longint started;
    logic [127:0] want;
    index = next_record;
    if (loaded) begin
      if (!rst_n) begin
        if (desc_ready) report_error("desc_ready high during reset");
        if (res_valid) report_error("res_valid high during reset");

        // Landing of a reset placed before desc_ready's rise
        if (previous_rst_n && landing_offset >= 0) begin
          if (initialized || since_release != landing_offset) begin
            report_error($sformatf("reset of stim line %0d landed %0d cycles after release with desc_ready %s, not %0d cycles after release with desc_ready still low",
                                   landing_line, since_release, initialized ? "risen" : "low", landing_offset));
          end else begin
            $display("note: reset of stim line %0d landed %0d cycles after release, %0d ahead of desc_ready's rise at %0d",
                     landing_line, since_release, first_rise - since_release, first_rise);
          end
          landing_offset = -1;
        end
        while (index < expect_lines && expect_line(index) < reset_line) begin
          $display("note: record %0d of stim line %0d lost to the reset at stim line %0d",
                   index, expect_line(index), reset_line);
          lost[index] = 1'b1;
          index++;
        end
        clear_edge <= cycle;
        initialized <= 1'b0;
        init_late <= 1'b0;
        since_release <= 0;
      end else begin
        since_release <= since_release + 1;
        if (!initialized) begin
          if (desc_ready) begin
            initialized <= 1'b1;
            $display("note: desc_ready rose %0d cycles after the first rising edge with rst_n high",
                     since_release - 1);

            // The clear writes one word a cycle, so desc_ready cannot rise before the edge of the
            // 512th write. Every release must take as long as the first, or a reset placed by its
            // count would not land where it was meant to.
            if (since_release - 1 < longint'(INIT_MINIMUM)) begin
              report_error($sformatf("desc_ready rose %0d cycles after release, before a 512-cycle clear can end",
                                     since_release - 1));
            end
            if (first_rise < 0) first_rise = since_release - 1;
            else if (since_release - 1 != first_rise) begin
              report_error($sformatf("desc_ready rose %0d cycles after release, the first release took %0d",
                                     since_release - 1, first_rise));
            end
          end else if (since_release >= longint'(INIT_LIMIT) + 64'd1 && !init_late) begin
            report_error($sformatf("desc_ready still low %0d cycles after the first rising edge with rst_n high (limit %0d)",
                                   since_release, INIT_LIMIT));
            init_late <= 1'b1;
          end
          if (res_valid) report_error("res_valid before initialization");
        end

        if (previous_rst_n && previous_valid && !previous_ready) begin
          if (!res_valid) report_error("res_valid withdrawn while res_ready was low");
          else if (res_data !== previous_data) begin
            report_error($sformatf("res_data changed while res_ready was low: was %032x now %032x",
                                   previous_data, res_data));
          end
        end

        if (res_valid && (!previous_valid || previous_ready || !previous_rst_n)) present_start <= cycle;

        if (quiet && res_valid) report_error($sformatf("record offered after the last expected one: %032x", res_data));

        if (res_valid && res_ready) begin
          started = (!previous_valid || previous_ready || !previous_rst_n) ? cycle : present_start;
          if (index >= expect_lines) begin
            report_error($sformatf("unexpected record after all %0d expected ones: got %032x (%s)",
                                   expect_lines, res_data, record_fields(res_data)));
          end else begin
            line = expect_line(index);
            want = expected[index][127:0];
            if (taken_edge[line] < 0) begin
              report_error($sformatf("record %0d arrived before its last beat (stim line %0d) was taken: got %032x",
                                     index, line, res_data));
            end else begin
              latency[index] = started - taken_edge[line];
              if (clear_edge <= taken_edge[line]) begin
                if (uncontended == 0 || latency[index] < fastest) fastest = latency[index];
                if (uncontended == 0 || latency[index] > slowest) slowest = latency[index];
                uncontended++;
                if (latency[index] < longint'(LATENCY_MIN) || latency[index] > longint'(LATENCY_MAX)) begin
                  report_error($sformatf("record %0d (stim line %0d) rose %0d cycles after its last beat with nothing queued ahead, not %0d or %0d",
                                         index, line, latency[index], LATENCY_MIN, LATENCY_MAX));
                end
              end
            end
            if (res_data !== want) begin
              report_error($sformatf("record %0d (stim line %0d) mismatch\n  expected %032x (%s)\n  got      %032x (%s)",
                                     index, line, want, record_fields(want), res_data, record_fields(res_data)));
              for (int earlier = index - 1; earlier >= 0 && earlier >= index - 64; earlier--) begin
                if (lost[earlier] && expected[earlier][127:0] == res_data) begin
                  $display("  the record got is that of stim line %0d, which ended before a reset",
                           expect_line(earlier));
                  break;
                end
              end
            end
            if (res_data === want && !want[11] && want[10:8] == 3'd6) begin
              for (int bin = 0; bin < 6; bin++) begin
                if (int'(want[32 + 16*bin +: 16]) > bin_peak[want[17:16]][bin]) bin_peak[want[17:16]][bin] = int'(want[32 + 16*bin +: 16]);
              end
            end
            arrival_edge[index] = cycle;
            arrival_time[index] = $realtime;
            index++;
          end
          clear_edge <= cycle;
          last_record <= cycle;
        end
      end
      next_record <= index;
      previous_valid <= res_valid;
      previous_ready <= res_ready;
      previous_rst_n <= rst_n;
      previous_data <= res_data;
    end
  end

  // Checks between rising edges
  // Inputs and rst_n change at the falling edge, so a quarter period later desc_ready
  // must still hold its value from the rising edge, and a reset must already have acted.
  logic ready_settled = 1'b0;
  logic reset_settled = 1'b0;

  always @(posedge clk) begin
    #(period_ns / 4.0);
    ready_settled = desc_ready;
    reset_settled = rst_n;
  end

  always @(negedge clk) begin
    #(period_ns / 4.0);
    if (loaded && reset_settled && rst_n && desc_ready !== ready_settled) begin
      report_error("desc_ready changed between rising edges");
    end
    if (loaded && reset_settled && !rst_n && (desc_ready || res_valid)) begin
      report_error($sformatf("desc_ready %0d and res_valid %0d did not fall at once with rst_n", desc_ready, res_valid));
    end
  end

  // Watchdog and cycle cap
  always @(posedge clk) begin
    longint progress;
    progress = last_take;
    if (last_reset > progress) progress = last_reset;
    if (last_record > progress) progress = last_record;
    if (loaded && !finishing) begin
      if (cycle - progress > longint'(WATCHDOG_CYCLES) + longint'(max_hold)) begin
        string waiting;
        waiting = (next_record < expect_lines) ?
            $sformatf("record %0d of stim line %0d", next_record, expect_line(next_record)) : "no record";
        $display("WATCHDOG: no beat taken and no record for %0d cycles; driver %s; next expected %s",
                 cycle - progress, driver_state, waiting);
        report_error("watchdog expired");
        finish_run();
      end
      if (cycle > cycle_cap) begin
        $display("CYCLE CAP: %0d cycles reached; driver %s", cycle_cap, driver_state);
        report_error("cycle cap reached");
        finish_run();
      end
    end
  end

  // Closing checks and figures
  task automatic end_of_run();
    if (next_record != expect_lines) begin
      report_error($sformatf("run ended with %0d of %0d records", next_record, expect_lines));
    end
    $display("latency of %0d records with nothing queued ahead: %0d to %0d cycles", uncontended, fastest, slowest);
    histogram_reach();
    if (workload) workload_figures();
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  endtask

  // Histogram reach
  // A bin read as N has counted through every value below N, so its bit k has been set once
  // N is 2^k or more. Bits 9 to 15 are all reached at 32,768.
  task automatic histogram_reach();
    int reached = 0;
    bit [3:0] slices = '0;
    for (int slice = 0; slice < 4; slice++) begin
      for (int bin = 0; bin < 6; bin++) begin
        if (bin_peak[slice][bin] >= 512) begin
          $display("note: slice %0d bin %0d read as %0d at most, bits 9 to %0d reached", slice, bin,
                   bin_peak[slice][bin], $clog2(bin_peak[slice][bin] + 1) - 1);
        end
        if (bin_peak[slice][bin] >= 32768) begin
          reached++;
          slices[slice] = 1'b1;
        end
      end
    end
    $display("histogram bits 9 to 15 reached in %0d bins of %0d slices", reached, $countones(slices));
  endtask

  task automatic workload_figures();
    int best_start = -1;
    int best_end = -1;
    int best_records = 0;
    int first = -1;
    int last = -1;
    int records;
    int segment_records;
    int segment_index;
    bit segment_clean;
    bit segment_open;
    longint worst = -1;

    // Sustained phase: the longest run of beats after the first that come with no idle cycles
    for (int start = 0; start < stim_lines; start++) begin
      int stop = start;
      if (command_of(start) != CMD_BEAT) continue;
      if (start > 0 && command_of(start - 1) == CMD_BEAT && argument_of(start) == 0) continue;
      while (stop + 1 < stim_lines && command_of(stop + 1) == CMD_BEAT && argument_of(stop + 1) == 0) stop++;
      records = records_before[stop + 1] - records_before[start];
      if (records > best_records) begin
        best_records = records;
        best_start = start;
        best_end = stop;
      end
    end
    if (best_records < 2) begin
      report_error("workload has no sustained phase with two or more records");
    end else begin
      first = records_before[best_start];
      last = records_before[best_end + 1] - 1;
      for (int line = best_start + 1; line <= best_end && !random_gaps; line++) begin
        if (taken_edge[line] != taken_edge[line - 1] + 1) begin
          report_error($sformatf("workload: stim line %0d taken %0d cycles after line %0d, not back to back",
                                 line, taken_edge[line] - taken_edge[line - 1], line - 1));
        end
      end
      if (arrival_edge[first] >= 0 && arrival_edge[last] >= 0) begin
        $display("sustained phase: stim lines %0d to %0d, records %0d to %0d",
                 best_start, best_end, first, last);
        $display("FIGURE reply_interval_cycles %0.3f",
                 real'(arrival_edge[last] - arrival_edge[first]) / real'(last - first));
        $display("FIGURE sustained_start_ns %0.1f", arrival_time[first]);
        $display("FIGURE sustained_end_ns %0.1f", arrival_time[last]);
      end else begin
        report_error("workload: records of the sustained phase are missing");
      end
    end

    // Isolated requests: a DRAIN, one record, then a DRAIN or the END
    segment_open = 1'b0;
    for (int line = 0; line < stim_lines; line++) begin
      logic [3:0] command = command_of(line);
      if (command == CMD_DRAIN || command == CMD_END) begin
        if (segment_open && segment_clean && segment_records == 1 && latency[segment_index] > worst) begin
          worst = latency[segment_index];
        end
        segment_open = 1'b1;
        segment_clean = 1'b1;
        segment_records = 0;
      end else if (command != CMD_BEAT) begin
        segment_clean = 1'b0;
      end
      if (segment_open && records_before[line + 1] > records_before[line]) begin
        segment_records++;
        segment_index = records_before[line];
      end
    end
    if (worst < 0) report_error("workload has no isolated request between DRAIN lines");
    else $display("FIGURE latency_cycles %0d", worst);
  endtask

endmodule
