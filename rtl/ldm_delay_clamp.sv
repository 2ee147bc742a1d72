// Two-way delay clamped to 0 to 2^30 - 1, with its clamp flags
module ldm_delay_clamp (
  input  logic [35:0] sum,
  output logic [ldm_pkg::DELAY_BITS-1:0] raw,
  output logic [ldm_pkg::DELAY_BITS-1:0] delay,
  output logic negative,
  output logic over
);

  assign raw = sum[29:0];
  assign negative = sum[35];
  assign over = !sum[35] && sum[34:30] != '0;

  always_comb begin
    if (negative) begin
      delay = '0;
    end else if (over) begin
      delay = '1;
    end else begin
      delay = raw;
    end
  end

endmodule
