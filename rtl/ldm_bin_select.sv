// Histogram bin of a delay, counted as the thresholds at or below it
module ldm_bin_select (
  input  logic [ldm_pkg::DELAY_BITS-1:0] raw,
  input  logic negative,
  input  logic over,
  input  logic [ldm_pkg::THRESHOLDS-1:0][ldm_pkg::DELAY_BITS-1:0] thresholds,
  output logic [2:0] bin
);

  logic [ldm_pkg::THRESHOLDS-1:0] reached;

  // We compare the unclamped delay and correct the clamped cases afterwards, which keeps the
  // clamp out of the compare path. A delay clamped to 0 reaches only zero thresholds, and one
  // clamped to 2^30 - 1 reaches every threshold.
  for (genvar k = 0; k < ldm_pkg::THRESHOLDS; k++) begin : g_compare
    always_comb begin
      if (negative) begin
        reached[k] = thresholds[k] == '0;
      end else if (over) begin
        reached[k] = 1'b1;
      end else begin
        reached[k] = raw >= thresholds[k];
      end
    end
  end

  always_comb begin
    bin = '0;
    for (int k = 0; k < ldm_pkg::THRESHOLDS; k++) begin
      bin = bin + 3'(reached[k]);
    end
  end

endmodule
