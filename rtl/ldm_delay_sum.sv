// Seconds and nanoseconds parts of the two-way delay
//
// The delay (T4 - T1) - (T3 - T2) is the seconds sum times 10^9 plus the nanoseconds sum, both
// exact signed sums of the timestamp fields. A seconds sum outside -8 to 9 puts the delay below
// zero or above 2^30 - 1 whatever the nanoseconds are, so we saturate it to -9 or 10 and look up
// its value in nanoseconds.
module ldm_delay_sum (
  input  logic [319:0] timestamps,
  output logic [35:0] coarse,
  output logic [33:0] fine
);

  logic [47:0] seconds1;
  logic [47:0] seconds2;
  logic [47:0] seconds3;
  logic [47:0] seconds4;
  logic [31:0] nanoseconds1;
  logic [31:0] nanoseconds2;
  logic [31:0] nanoseconds3;
  logic [31:0] nanoseconds4;
  logic signed [49:0] seconds;

  assign {seconds1, nanoseconds1} = timestamps[79:0];
  assign {seconds2, nanoseconds2} = timestamps[159:80];
  assign {seconds3, nanoseconds3} = timestamps[239:160];
  assign {seconds4, nanoseconds4} = timestamps[319:240];

  // Exact sums
  assign seconds = signed'({2'b00, seconds4}) + signed'({2'b00, seconds2}) - signed'({2'b00, seconds1}) - signed'({2'b00, seconds3});
  assign fine = {2'b00, nanoseconds4} + {2'b00, nanoseconds2} - {2'b00, nanoseconds1} - {2'b00, nanoseconds3};

  // Saturated seconds in nanoseconds
  always_comb begin
    if (seconds < -50'sd8) begin
      coarse = -36'sd9000000000;
    end else if (seconds > 50'sd9) begin
      coarse = 36'sd10000000000;
    end else begin
      case (seconds[4:0])
        -5'sd8: coarse = -36'sd8000000000;
        -5'sd7: coarse = -36'sd7000000000;
        -5'sd6: coarse = -36'sd6000000000;
        -5'sd5: coarse = -36'sd5000000000;
        -5'sd4: coarse = -36'sd4000000000;
        -5'sd3: coarse = -36'sd3000000000;
        -5'sd2: coarse = -36'sd2000000000;
        -5'sd1: coarse = -36'sd1000000000;
        5'sd0: coarse = 36'sd0;
        5'sd1: coarse = 36'sd1000000000;
        5'sd2: coarse = 36'sd2000000000;
        5'sd3: coarse = 36'sd3000000000;
        5'sd4: coarse = 36'sd4000000000;
        5'sd5: coarse = 36'sd5000000000;
        5'sd6: coarse = 36'sd6000000000;
        5'sd7: coarse = 36'sd7000000000;
        5'sd8: coarse = 36'sd8000000000;
        5'sd9: coarse = 36'sd9000000000;
        default: coarse = '0;
      endcase
    end
  end

endmodule
