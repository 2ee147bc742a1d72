// New session state after a request, with the saturating histogram increment
module ldm_state_update (
  input  logic [2:0] operation,
  input  logic [127:0] request_counters,
  input  logic [127:0] counters,
  input  logic [ldm_pkg::DELAY_BITS-1:0] last_delay,
  input  logic delay_ref,
  input  logic loss_ref,
  input  logic [ldm_pkg::BINS-1:0][ldm_pkg::BIN_BITS-1:0] histogram,
  input  logic [ldm_pkg::DELAY_BITS-1:0] delay,
  input  logic negative,
  input  logic over,
  input  logic [2:0] bin,
  output logic [127:0] next_counters,
  output logic [ldm_pkg::DELAY_BITS-1:0] next_last_delay,
  output logic next_delay_ref,
  output logic next_loss_ref,
  output logic [ldm_pkg::BINS-1:0][ldm_pkg::BIN_BITS-1:0] next_histogram
);

  import ldm_pkg::*;

  logic [BINS-1:0][BIN_BITS-1:0] counted_histogram;

  // Histogram increment
  always_comb begin
    counted_histogram = histogram;
    for (int k = 0; k < BINS; k++) begin
      if (bin == 3'(k) && histogram[k] != '1) begin
        counted_histogram[k] = histogram[k] + 1'b1;
      end
    end
  end

  always_comb begin
    next_counters = counters;
    next_last_delay = last_delay;
    next_delay_ref = delay_ref;
    next_loss_ref = loss_ref;
    next_histogram = histogram;
    case (operation)
      OP_LM: begin
        next_counters = request_counters;
        next_loss_ref = 1'b1;
      end
      OP_DM: begin
        next_last_delay = delay;
        next_delay_ref = !(negative || over);
        next_histogram = counted_histogram;
      end
      OP_CFG: begin
        next_counters = '0;
        next_last_delay = '0;
        next_delay_ref = 1'b0;
        next_loss_ref = 1'b0;
        next_histogram = '0;
      end
      OP_HIST: begin
        next_histogram = '0;
      end
      default: begin
      end
    endcase
  end

endmodule
