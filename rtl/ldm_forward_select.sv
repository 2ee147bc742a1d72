// Newest copy of one half of a session's state, from the pending, the just written or the stored word
module ldm_forward_select #(
  parameter int WIDTH = 128
) (
  input  logic [8:0] session,
  input  logic pending_valid,
  input  logic [8:0] pending_session,
  input  logic [WIDTH-1:0] pending_state,
  input  logic written_valid,
  input  logic [8:0] written_session,
  input  logic [WIDTH-1:0] written_state,
  input  logic [WIDTH-1:0] stored_state,
  output logic [WIDTH-1:0] state
);

  logic pending_hit;
  logic written_hit;

  assign pending_hit = pending_valid && pending_session == session;
  assign written_hit = written_valid && written_session == session;

  // The pending state is the newer one
  always_comb begin
    if (pending_hit) begin
      state = pending_state;
    end else if (written_hit) begin
      state = written_state;
    end else begin
      state = stored_state;
    end
  end

endmodule
