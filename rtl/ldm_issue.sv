// Request issue to the slices, phase, result credits and descriptor flow control
//
// A request leaves the stage-2 register at the end of an even-phase cycle when one of nine
// result credits is free, and the request register and the per-slice valids put it on the slice
// ports in the next cycle. A credit is taken at issue and returned when a record is taken at the
// result port. desc_ready is computed from next-state values, so that a beat taken while it is
// high always finds the input register free at the end of that cycle.
module ldm_issue
  import ldm_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,

  // Initialization status
  input  logic [3:0]              bank_done,
  input  logic [3:0]              slice_done,

  // Flow control
  input  logic                    busy_next,
  input  logic                    record_taken,
  output logic                    desc_ready,
  output logic [3:0]              credits_used,

  // Stage-2 request
  input  logic                    request_valid,
  input  logic                    request_valid_next,
  input  logic [2:0]              request_operation,
  input  logic [2:0]              request_kind,
  input  logic [3:0]              request_error,
  input  logic [SESSION_BITS-1:0] request_session,
  input  logic [7:0]              request_tag,
  input  logic [319:0]            request_payload,
  output logic                    issue,

  // Slice requests
  output logic [3:0]              slice_valid,
  output logic [3:0]              slice_answer,
  output logic [2:0]              slice_operation,
  output logic [2:0]              slice_kind,
  output logic [3:0]              slice_error,
  output logic [SESSION_BITS-1:0] slice_session,
  output logic [7:0]              slice_tag,
  output logic [319:0]            slice_payload
);

  localparam logic [3:0] CREDITS = 4'd9;

  logic       phase;
  logic       init_done;
  logic [3:0] credits_next;
  logic       issue_next_possible;
  logic       ready_next;

  // Phase, cleared by reset so that every slice reads its SRAMs in even cycles
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  assign issue = request_valid && !phase && credits_used != CREDITS;

  // Result credits
  always_comb begin
    credits_next = credits_used;
    if (issue && !record_taken) begin
      credits_next = credits_used + 4'd1;
    end else if (!issue && record_taken) begin
      credits_next = credits_used - 4'd1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      credits_used <= 4'd0;
    end else begin
      credits_used <= credits_next;
    end
  end

  // Initialization
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      init_done <= 1'b0;
    end else begin
      init_done <= &bank_done && &slice_done;
    end
  end

  // Descriptor ready. The next phase is even when this one is odd.
  assign issue_next_possible = phase && credits_next != CREDITS;
  assign ready_next = init_done && (!busy_next || !request_valid_next || issue_next_possible);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= ready_next;
    end
  end

  // Slice valids. A profile write goes to every slice.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slice_valid <= 4'b0000;
    end else begin
      for (int i = 0; i < 4; i++) begin
        slice_valid[i] <= issue && (request_operation == OP_PROF || request_session[1:0] == 2'(i));
      end
    end
  end

  // Request register. It copies the stage-2 register every cycle, which is safe because the
  // slices read it only in the cycle after an issue, and no issue follows in that cycle.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      slice_answer[i] <= request_session[1:0] == 2'(i);
    end
    slice_operation <= request_operation;
    slice_kind <= request_kind;
    slice_error <= request_error;
    slice_session <= request_session;
    slice_tag <= request_tag;
    slice_payload <= request_payload;
  end

  // Assertions
  always_ff @(posedge clk) begin
    if (reset_n) begin
      credit_underflow: assert (!(record_taken && credits_used == 4'd0));
    end
  end

endmodule
