// Seconds part of the two-way delay, saturated to the range that still matters
module ldm_delay_seconds (
  input  logic [47:0] seconds1,
  input  logic [47:0] seconds2,
  input  logic [47:0] seconds3,
  input  logic [47:0] seconds4,
  output logic [4:0] seconds
);

  logic signed [49:0] sum;

  assign sum = signed'({2'b00, seconds4}) + signed'({2'b00, seconds2}) - signed'({2'b00, seconds1}) - signed'({2'b00, seconds3});

  // The nanosecond sum lies within +-(2^33 - 2), so a seconds sum of -9 or less always gives a
  // negative delay and one of 10 or more a delay above 2^30 - 1. We saturate to those two values.
  always_comb begin
    if (sum < -50'sd8) begin
      seconds = 5'b10111;
    end else if (sum > 50'sd9) begin
      seconds = 5'd10;
    end else begin
      seconds = sum[4:0];
    end
  end

endmodule
