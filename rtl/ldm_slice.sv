// Loss and delay engine for the 512 sessions of one slice
//
// A request reads its session's 256-bit state from four single-port SRAMs in c0 and writes the
// new state back in c5, so reads fall in even cycles and writes in odd ones. The states of the
// two requests that have not reached the SRAM yet are forwarded in c2, which lets requests to one
// session follow each other every second cycle. Every request except an unanswered profile write
// leaves one record in the output register at the end of c3.
module ldm_slice #(
  parameter int PROFILES = ldm_pkg::PROFILES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic req_valid,
  input  logic [ldm_pkg::REQ_BITS-1:0] req_data,
  output logic rsp_valid,
  output logic [127:0] rsp_data,
  output logic init_done,
  input  logic scan_en,
  input  logic test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0] scan_out
);

  import ldm_pkg::*;

  localparam int THRESHOLD_BITS = THRESHOLDS * DELAY_BITS;

  logic test_enable;

  assign test_enable = scan_en || test_mode;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // c0: port register

  logic valid_c0;
  logic request_clk;
  slice_req_t request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_c0 <= 1'b0;
    end else begin
      valid_c0 <= req_valid && init_done;
    end
  end

  ldm_clock_gate u_request_gate (
    .clk(clk),
    .enable(req_valid),
    .test_enable(test_enable),
    .gated_clk(request_clk)
  );

  // Requests come at least two cycles apart, so the port register holds its request through c1
  always_ff @(posedge request_clk) begin
    request <= req_data;
  end

  // c0: seconds sum of the delay

  logic [4:0] seconds_c0;
  logic [4:0] seconds_c1;

  ldm_delay_seconds u_delay_seconds (
    .seconds1(request.payload[79:32]),
    .seconds2(request.payload[159:112]),
    .seconds3(request.payload[239:192]),
    .seconds4(request.payload[319:272]),
    .seconds(seconds_c0)
  );

  always_ff @(posedge clk) begin
    seconds_c1 <= seconds_c0;
  end

  // c1: decode, delay sum and profile select

  logic valid_c1;
  logic [3:0] profile_index;
  logic is_loss;
  logic is_delay;
  logic profile_write;
  logic disabled;
  logic profile_missing;
  logic error_c1;
  logic [3:0] code_c1;
  logic writes_c1;
  logic answers_c1;
  logic [35:0] delay_sum_c1;
  logic [127:0] operand_c1;
  logic [THRESHOLD_BITS-1:0] thresholds_c1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_c1 <= 1'b0;
    end else begin
      valid_c1 <= valid_c0;
    end
  end

  assign profile_index = request.payload[3:0];
  assign is_loss = request.op == OP_LM;
  assign is_delay = request.op == OP_DM;
  assign profile_write = valid_c1 && request.op == OP_PROF;
  assign disabled = (is_loss || is_delay) && !request.cfg.enable;
  assign profile_missing = request.op == OP_PROF && 32'(profile_index) >= PROFILES;
  assign error_c1 = request.op == OP_ERR || disabled || profile_missing;
  assign writes_c1 = ((is_loss || is_delay) && request.cfg.enable) || request.op == OP_CFG || request.op == OP_HIST;
  assign answers_c1 = request.op != OP_PROF || request.answer;

  always_comb begin
    if (request.op == OP_ERR) begin
      code_c1 = request.err;
    end else if (disabled) begin
      code_c1 = ERR_DISABLED;
    end else begin
      code_c1 = ERR_PROFILE;
    end
  end

  ldm_delay_sum u_delay_sum (
    .seconds(seconds_c1),
    .nanoseconds1(request.payload[31:0]),
    .nanoseconds2(request.payload[111:80]),
    .nanoseconds3(request.payload[191:160]),
    .nanoseconds4(request.payload[271:240]),
    .sum(delay_sum_c1)
  );

  // Loss requests carry their four counters and delay requests the unclamped delay
  assign operand_c1[127:36] = request.payload[127:36];
  assign operand_c1[35:0] = is_delay ? delay_sum_c1 : request.payload[35:0];

  // Profile writes take effect at the end of c1
  ldm_profiles #(
    .PROFILES(PROFILES)
  ) u_profiles (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .write_valid(profile_write),
    .write_index(profile_index),
    .write_thresholds(request.payload[4 +: THRESHOLD_BITS]),
    .select(request.cfg.profile),
    .selected(thresholds_c1)
  );

  // c2 registers

  logic valid_c2;
  logic stage2_clk;
  logic [7:0] tag_c2;
  logic [2:0] kind_c2;
  logic [SESSION_BITS-1:0] session_c2;
  logic [2:0] operation_c2;
  logic [7:0] config_c2;
  logic error_c2;
  logic [3:0] code_c2;
  logic writes_c2;
  logic answers_c2;
  logic [127:0] operand_c2;
  logic [THRESHOLD_BITS-1:0] thresholds_c2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_c2 <= 1'b0;
    end else begin
      valid_c2 <= valid_c1;
    end
  end

  ldm_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(valid_c1),
    .test_enable(test_enable),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    tag_c2 <= request.tag;
    kind_c2 <= request.kind;
    session_c2 <= request.session;
    operation_c2 <= request.op;
    config_c2 <= request.cfg;
    error_c2 <= error_c1;
    code_c2 <= code_c1;
    writes_c2 <= writes_c1;
    answers_c2 <= answers_c1;
    operand_c2 <= operand_c1;
    thresholds_c2 <= thresholds_c1;
  end

  // c2: forward select, delay clamp and bin

  logic [255:0] read_state;
  logic [255:0] written_state;
  logic [LOCAL_BITS-1:0] written_address;
  logic written;
  logic write_c4;
  logic [LOCAL_BITS-1:0] session_c4;
  logic [255:0] state_c4;
  logic [127:0] counters_c2;
  logic [127:0] history_c2;
  logic [DELAY_BITS-1:0] raw_delay_c2;
  logic [DELAY_BITS-1:0] delay_c2;
  logic negative_c2;
  logic over_c2;
  logic [2:0] bin_c2;

  // State word: counter SRAMs {rx_far, tx_far} and {rx_near, tx_near} in [127:0], delay SRAMs
  // {bin1, bin0, loss_ref, delay_ref, last delay} and {bin5, bin4, bin3, bin2} in [255:128]
  ldm_forward_select #(
    .WIDTH(128)
  ) u_forward_counters (
    .session(session_c2[SESSION_BITS-1:2]),
    .pending_valid(write_c4),
    .pending_session(session_c4),
    .pending_state(state_c4[127:0]),
    .written_valid(written),
    .written_session(written_address),
    .written_state(written_state[127:0]),
    .stored_state(read_state[127:0]),
    .state(counters_c2)
  );

  ldm_forward_select #(
    .WIDTH(128)
  ) u_forward_history (
    .session(session_c2[SESSION_BITS-1:2]),
    .pending_valid(write_c4),
    .pending_session(session_c4),
    .pending_state(state_c4[255:128]),
    .written_valid(written),
    .written_session(written_address),
    .written_state(written_state[255:128]),
    .stored_state(read_state[255:128]),
    .state(history_c2)
  );

  ldm_delay_clamp u_delay_clamp (
    .sum(operand_c2[35:0]),
    .raw(raw_delay_c2),
    .delay(delay_c2),
    .negative(negative_c2),
    .over(over_c2)
  );

  ldm_bin_select u_bin_select (
    .raw(raw_delay_c2),
    .negative(negative_c2),
    .over(over_c2),
    .thresholds(thresholds_c2),
    .bin(bin_c2)
  );

  // c3 registers

  logic valid_c3;
  logic stage3_clk;
  logic [7:0] tag_c3;
  logic [2:0] kind_c3;
  logic [SESSION_BITS-1:0] session_c3;
  logic [2:0] operation_c3;
  logic [7:0] config_c3;
  logic error_c3;
  logic [3:0] code_c3;
  logic writes_c3;
  logic answers_c3;
  logic [127:0] operand_c3;
  logic [127:0] counters_c3;
  logic [127:0] history_c3;
  logic [DELAY_BITS-1:0] delay_c3;
  logic negative_c3;
  logic over_c3;
  logic [2:0] bin_c3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_c3 <= 1'b0;
    end else begin
      valid_c3 <= valid_c2;
    end
  end

  ldm_clock_gate u_stage3_gate (
    .clk(clk),
    .enable(valid_c2),
    .test_enable(test_enable),
    .gated_clk(stage3_clk)
  );

  // The loss subtractions wait for c3, which keeps c2 down to the forward select
  always_ff @(posedge stage3_clk) begin
    tag_c3 <= tag_c2;
    kind_c3 <= kind_c2;
    session_c3 <= session_c2;
    operation_c3 <= operation_c2;
    config_c3 <= config_c2;
    error_c3 <= error_c2;
    code_c3 <= code_c2;
    writes_c3 <= writes_c2;
    answers_c3 <= answers_c2;
    operand_c3 <= operand_c2;
    counters_c3 <= counters_c2;
    history_c3 <= history_c2;
    delay_c3 <= delay_c2;
    negative_c3 <= negative_c2;
    over_c3 <= over_c2;
    bin_c3 <= bin_c2;
  end

  // c3: loss, state update and record

  logic [DELAY_BITS-1:0] last_delay_c3;
  logic delay_ref_c3;
  logic loss_ref_c3;
  logic [BINS*BIN_BITS-1:0] histogram_c3;
  logic [127:0] next_counters;
  logic [DELAY_BITS-1:0] next_last_delay;
  logic next_delay_ref;
  logic next_loss_ref;
  logic [BINS*BIN_BITS-1:0] next_histogram;
  logic [31:0] far_loss_c3;
  logic [31:0] near_loss_c3;
  logic [127:0] record_c3;
  logic respond_c3;
  logic store_c3;

  assign {histogram_c3, loss_ref_c3, delay_ref_c3, last_delay_c3} = history_c3;

  ldm_loss u_loss (
    .counters(operand_c3),
    .previous(counters_c3),
    .far_loss(far_loss_c3),
    .near_loss(near_loss_c3)
  );

  ldm_state_update u_state_update (
    .operation(operation_c3),
    .request_counters(operand_c3),
    .counters(counters_c3),
    .last_delay(last_delay_c3),
    .delay_ref(delay_ref_c3),
    .loss_ref(loss_ref_c3),
    .histogram(histogram_c3),
    .delay(delay_c3),
    .negative(negative_c3),
    .over(over_c3),
    .bin(bin_c3),
    .next_counters(next_counters),
    .next_last_delay(next_last_delay),
    .next_delay_ref(next_delay_ref),
    .next_loss_ref(next_loss_ref),
    .next_histogram(next_histogram)
  );

  ldm_record u_record (
    .tag(tag_c3),
    .kind(kind_c3),
    .session(session_c3),
    .operation(operation_c3),
    .error(error_c3),
    .code(code_c3),
    .config_word(config_c3),
    .profile_index(operand_c3[3:0]),
    .loss_ref(loss_ref_c3),
    .far_loss(far_loss_c3),
    .near_loss(near_loss_c3),
    .delay(delay_c3),
    .last_delay(last_delay_c3),
    .delay_ref(delay_ref_c3),
    .negative(negative_c3),
    .over(over_c3),
    .bin(bin_c3),
    .histogram(histogram_c3),
    .record(record_c3)
  );

  assign respond_c3 = valid_c3 && answers_c3;
  assign store_c3 = valid_c3 && writes_c3;

  // Output register

  logic response_clk;
  logic response_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= respond_c3;
    end
  end

  // The gates of registers with an asynchronous reset stay open while reset is asserted. The
  // reset then also reaches them where its falling edge is missed, as in a two-state simulation
  // that starts with rst_n already low.
  assign response_load = valid_c3 || rsp_valid || !rst_n;

  ldm_clock_gate u_response_gate (
    .clk(clk),
    .enable(response_load),
    .test_enable(test_enable),
    .gated_clk(response_clk)
  );

  // The top merges the slices' records with an OR, so the data register clears when idle
  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_data <= '0;
    end else begin
      rsp_data <= respond_c3 ? record_c3 : '0;
    end
  end

  // c4: new state

  logic stage4_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_c4 <= 1'b0;
    end else begin
      write_c4 <= store_c3;
    end
  end

  ldm_clock_gate u_stage4_gate (
    .clk(clk),
    .enable(store_c3),
    .test_enable(test_enable),
    .gated_clk(stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    session_c4 <= session_c3[SESSION_BITS-1:2];
    state_c4 <= {next_histogram, next_loss_ref, next_delay_ref, next_last_delay, next_counters};
  end

  // c0 read, c1 capture, c5 write, c6 forward

  logic writing;

  ldm_state_store u_state_store (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .read_enable(valid_c0),
    .read_address(request.session[SESSION_BITS-1:2]),
    .capture(valid_c1),
    .write_request(write_c4),
    .write_address(session_c4),
    .write_state(state_c4),
    .read_state(read_state),
    .written_state(written_state),
    .written_address(written_address),
    .written(written),
    .writing(writing),
    .init_done(init_done)
  );

  // Assertions

  logic valid_c4;
  logic valid_c5;
  logic clearing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_c4 <= 1'b0;
      valid_c5 <= 1'b0;
      clearing <= 1'b0;
    end else begin
      valid_c4 <= valid_c3;
      valid_c5 <= valid_c4;
      clearing <= !init_done;
      requests_apart: assert (!(req_valid && init_done && valid_c0));
      write_after_read: assert (!writing || clearing || valid_c5);
      response_after_request: assert (!rsp_valid || valid_c4);
    end
  end

endmodule
