// Request decode, MPLS timestamp widening and the stage-2 request register
//
// A finished packet is checked, mapped onto the slice request and loaded into the stage-2
// register, and in the same cycle its session's configuration bank is read or written. The
// packet is accepted only when the stage-2 register is free or issues in this cycle, so the
// framer, the decode and the stage-2 register stall together and no bank access starts while
// a request waits for issue.
module ldm_decode
  import ldm_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,

  // Packet from the framer
  input  logic                    packet_valid,
  input  logic                    packet_short,
  input  logic                    packet_long,
  input  logic [2:0]              packet_kind,
  input  logic [7:0]              packet_tag,
  input  logic [SESSION_BITS-1:0] packet_session,
  input  logic [3:0]              packet_profile,
  input  logic [79:0]             packet_stamp,
  input  logic [239:0]            packet_data,
  output logic                    accept,

  // Configuration banks
  output logic [3:0]              bank_access,
  output logic [3:0]              bank_write,
  output logic [LOCAL_BITS-1:0]   bank_address,
  output logic [31:0]             bank_write_data,

  // Stage-2 request
  input  logic                    issue,
  output logic                    request_valid,
  output logic                    request_valid_next,
  output logic [2:0]              request_operation,
  output logic [2:0]              request_kind,
  output logic [3:0]              request_error,
  output logic [SESSION_BITS-1:0] request_session,
  output logic [7:0]              request_tag,
  output logic [319:0]            request_payload
);

  // Upper 16 bits of a widened MPLS seconds field. The borrow of seconds minus the low word of
  // T4's seconds tells seconds < low, and bit 31 of the difference tells a distance of 2^31 or
  // more, so one subtraction serves both rules.
  function automatic logic [15:0] widen_epoch(
    input logic [31:0] seconds,
    input logic [31:0] reference_low,
    input logic [15:0] epoch,
    input logic [15:0] epoch_next,
    input logic [15:0] epoch_previous
  );
    /* verilator lint_off UNUSEDSIGNAL */
    logic [32:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0] result;
    difference = {1'b0, seconds} - {1'b0, reference_low};
    if (!difference[31]) begin
      result = difference[32] ? epoch_next : epoch;
    end else begin
      result = difference[32] ? epoch : epoch_previous;
    end
    return result;
  endfunction

  logic         kind_invalid;
  logic         config_profile_invalid;
  logic         profile_index_invalid;
  logic         profile_invalid;
  logic [3:0]   error;
  logic [2:0]   operation;
  logic         reads_bank;
  logic         writes_bank;
  logic         load;

  logic [31:0]  t4_seconds_low;
  logic [15:0]  t4_seconds_high;
  logic [15:0]  epoch_next;
  logic [15:0]  epoch_previous;
  logic [239:0] mpls_stamps;
  logic [127:0] eth_counters;
  logic [127:0] mpls_counters;
  logic [153:0] thresholds;
  logic [319:0] payload;
  logic [3:0]   bank_select;

  // Error checks in the order of the codes
  assign kind_invalid = packet_kind == 3'd7;
  assign config_profile_invalid = packet_kind == KIND_CFG_WRITE && {1'b0, packet_data[7:4]} >= 5'(PROFILES);
  assign profile_index_invalid = packet_kind == KIND_PROF_WRITE && {1'b0, packet_profile} >= 5'(PROFILES);
  assign profile_invalid = config_profile_invalid || profile_index_invalid;

  always_comb begin
    error = 4'd0;
    if (packet_short) begin
      error = ERR_SHORT;
    end else if (packet_long) begin
      error = ERR_LONG;
    end else if (kind_invalid) begin
      error = ERR_KIND;
    end else if (profile_invalid) begin
      error = ERR_PROFILE;
    end
  end

  // Slice operation
  always_comb begin
    operation = OP_ERR;
    reads_bank = 1'b0;
    writes_bank = 1'b0;
    if (error == 4'd0) begin
      case (packet_kind)
        KIND_ETH_LM, KIND_MPLS_LM: begin
          operation = OP_LM;
          reads_bank = 1'b1;
        end
        KIND_ETH_DM, KIND_MPLS_DM: begin
          operation = OP_DM;
          reads_bank = 1'b1;
        end
        KIND_CFG_WRITE: begin
          operation = OP_CFG;
          writes_bank = 1'b1;
        end
        KIND_PROF_WRITE: begin
          operation = OP_PROF;
        end
        KIND_HIST_READ: begin
          operation = OP_HIST;
          reads_bank = 1'b1;
        end
        default: begin
          operation = OP_ERR;
        end
      endcase
    end
  end

  // Counters as tx_far, rx_far, tx_near, rx_near. MPLS keeps the low word of each counter.
  assign eth_counters = {packet_stamp[31:0], packet_data[95:64], packet_data[63:32], packet_data[31:0]};
  assign mpls_counters = {packet_stamp[31:0], packet_data[159:128], packet_data[95:64], packet_data[31:0]};

  // MPLS timestamp widening against T4
  assign t4_seconds_low = packet_stamp[63:32];
  assign t4_seconds_high = packet_stamp[79:64];
  assign epoch_next = t4_seconds_high + 16'd1;
  assign epoch_previous = t4_seconds_high - 16'd1;

  for (genvar k = 0; k < 3; k++) begin : gen_widen
    assign mpls_stamps[80 * k +: 80] = {
      widen_epoch(packet_data[64 * k + 32 +: 32], t4_seconds_low, t4_seconds_high, epoch_next, epoch_previous),
      packet_data[64 * k +: 64]
    };
  end

  // Profile index and five thresholds
  assign thresholds[3:0] = packet_profile;

  for (genvar k = 0; k < THRESHOLDS; k++) begin : gen_threshold
    assign thresholds[4 + DELAY_BITS * k +: DELAY_BITS] = packet_data[32 * k +: DELAY_BITS];
  end

  // Payload by operation
  always_comb begin
    case (operation)
      OP_LM: begin
        if (packet_kind == KIND_MPLS_LM) begin
          payload = {192'd0, mpls_counters};
        end else begin
          payload = {192'd0, eth_counters};
        end
      end
      OP_DM: begin
        if (packet_kind == KIND_MPLS_DM) begin
          payload = {packet_stamp, mpls_stamps};
        end else begin
          payload = {packet_stamp, packet_data};
        end
      end
      OP_PROF: begin
        payload = {166'd0, thresholds};
      end
      default: begin
        payload = '0;
      end
    endcase
  end

  // Stage-2 register
  assign accept = !request_valid || issue;
  assign load = packet_valid && accept;
  assign request_valid_next = load || (request_valid && !issue);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= request_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      request_operation <= operation;
      request_kind <= packet_kind;
      request_error <= error;
      request_session <= packet_session;
      request_tag <= packet_tag;
      request_payload <= payload;
    end
  end

  // Configuration bank access, started together with the load
  assign bank_address = packet_session[SESSION_BITS-1:2];
  assign bank_write_data = packet_data[31:0];

  assign bank_select = 4'b0001 << packet_session[1:0];
  assign bank_access = {4{load && (reads_bank || writes_bank)}} & bank_select;
  assign bank_write = {4{load && writes_bank}} & bank_select;

endmodule
