// Result record of one request
module ldm_record (
  input  logic [7:0] tag,
  input  logic [2:0] kind,
  input  logic [ldm_pkg::SESSION_BITS-1:0] session,
  input  logic [2:0] operation,
  input  logic error,
  input  logic [3:0] code,
  input  logic [7:0] config_word,
  input  logic [3:0] profile_index,
  input  logic loss_ref,
  input  logic [31:0] far_loss,
  input  logic [31:0] near_loss,
  input  logic [ldm_pkg::DELAY_BITS-1:0] delay,
  input  logic [ldm_pkg::DELAY_BITS-1:0] last_delay,
  input  logic delay_ref,
  input  logic negative,
  input  logic over,
  input  logic [2:0] bin,
  input  logic [ldm_pkg::BINS*ldm_pkg::BIN_BITS-1:0] histogram,
  output logic [127:0] record
);

  import ldm_pkg::*;

  logic loss_clamp;
  logic far_negative;
  logic near_negative;
  logic [31:0] far_report;
  logic [31:0] near_report;
  logic no_variation;
  logic [31:0] variation;
  logic [3:0] flags;
  logic [95:0] payload;

  assign loss_clamp = config_word[1];

  // Loss report
  assign far_negative = loss_ref && far_loss[31];
  assign near_negative = loss_ref && near_loss[31];
  assign far_report = (!loss_ref || (far_negative && loss_clamp)) ? '0 : far_loss;
  assign near_report = (!loss_ref || (near_negative && loss_clamp)) ? '0 : near_loss;

  // Delay variation
  assign no_variation = !delay_ref || negative || over;
  assign variation = no_variation ? '0 : {2'b00, delay} - {2'b00, last_delay};

  // Flags and payload by kind
  always_comb begin
    flags = '0;
    payload = '0;
    if (error) begin
      flags = code;
    end else begin
      case (operation)
        OP_LM: begin
          flags = {1'b0, near_negative, far_negative, !loss_ref};
          payload[31:0] = far_report;
          payload[63:32] = near_report;
        end
        OP_DM: begin
          flags = {1'b0, no_variation, over, negative};
          payload[DELAY_BITS-1:0] = delay;
          payload[63:32] = variation;
          payload[66:64] = bin;
        end
        OP_CFG: begin
          payload[7:0] = config_word;
        end
        OP_PROF: begin
          payload[3:0] = profile_index;
        end
        OP_HIST: begin
          payload = histogram;
        end
        default: begin
        end
      endcase
    end
  end

  assign record = {payload, 5'b00000, session, flags, error, kind, tag};

endmodule
