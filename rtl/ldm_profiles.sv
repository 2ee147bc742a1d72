// Threshold profiles of one slice, written by profile requests and selected per delay request
module ldm_profiles #(
  parameter int PROFILES = ldm_pkg::PROFILES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic write_valid,
  input  logic [3:0] write_index,
  input  logic [ldm_pkg::THRESHOLDS-1:0][ldm_pkg::DELAY_BITS-1:0] write_thresholds,
  input  logic [3:0] select,
  output logic [ldm_pkg::THRESHOLDS-1:0][ldm_pkg::DELAY_BITS-1:0] selected
);

  localparam int PROFILE_BITS = ldm_pkg::THRESHOLDS * ldm_pkg::DELAY_BITS;

  // Indices from PROFILES to 15 read as zero thresholds
  logic [16*PROFILE_BITS-1:0] thresholds;

  for (genvar p = 0; p < 16; p++) begin : g_profile
    if (p < PROFILES) begin : g_stored
      logic load;
      logic profile_clk;
      logic [PROFILE_BITS-1:0] stored;

      // Open during reset, so that the reset reaches the register without an edge of rst_n
      assign load = (write_valid && write_index == 4'(p)) || !rst_n;

      ldm_clock_gate u_gate (
        .clk(clk),
        .enable(load),
        .test_enable(test_enable),
        .gated_clk(profile_clk)
      );

      always_ff @(posedge profile_clk or negedge rst_n) begin
        if (!rst_n) begin
          stored <= '0;
        end else begin
          stored <= write_thresholds;
        end
      end

      assign thresholds[p*PROFILE_BITS +: PROFILE_BITS] = stored;
    end else begin : g_absent
      assign thresholds[p*PROFILE_BITS +: PROFILE_BITS] = '0;
    end
  end

  assign selected = thresholds[select*PROFILE_BITS +: PROFILE_BITS];

endmodule
