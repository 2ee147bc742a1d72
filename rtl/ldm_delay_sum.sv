// Exact two-way delay in nanoseconds from the saturated seconds sum and the nanosecond fields
module ldm_delay_sum (
  input  logic [4:0] seconds,
  input  logic [31:0] nanoseconds1,
  input  logic [31:0] nanoseconds2,
  input  logic [31:0] nanoseconds3,
  input  logic [31:0] nanoseconds4,
  output logic [35:0] sum
);

  logic [35:0] coarse;

  // Seconds in nanoseconds
  always_comb begin
    case (seconds)
      -5'sd9: coarse = -36'sd9000000000;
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
      5'sd10: coarse = 36'sd10000000000;
      default: coarse = '0;
    endcase
  end

  // The result fits in 36 bits signed, so the sum wraps exactly
  assign sum = coarse + {4'd0, nanoseconds4} + {4'd0, nanoseconds2} - {4'd0, nanoseconds1} - {4'd0, nanoseconds3};

endmodule
