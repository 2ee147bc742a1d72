// Configuration bank: one 512x32 SRAM, its output register and the clear after reset
//
// After reset we write zeros to every word, one per cycle, and then raise clear_done. Every
// access also reads, so that a write puts the new word on the SRAM output. The output register
// loads the SRAM output in every cycle with nothing in between, because the SRAM's slow
// clock-to-output leaves no time for logic, and it keeps a waiting request's word because no
// access starts while a request waits for issue.
module ldm_config_bank (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                access,
  input  logic                write,
  input  logic [8:0]          address,
  input  logic [31:0]         write_data,
  output ldm_pkg::cfg_t       config_bits,
  output logic                clear_done
);

  logic       clearing;
  logic [8:0] clear_address;

  logic        memory_enable;
  logic        write_enable;
  logic [8:0]  sram_address;
  logic [31:0] sram_write_data;
  // Bits 31:8 of the word are stored and never used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Clear sequence
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      clearing <= 1'b1;
      clear_address <= 9'd0;
    end else if (clearing) begin
      clearing <= clear_address != 9'd511;
      clear_address <= clear_address + 9'd1;
    end
  end

  assign clear_done = !clearing;

  // SRAM port
  assign memory_enable = clearing || access;
  assign write_enable = clearing || write;
  assign sram_address = clearing ? clear_address : address;
  assign sram_write_data = clearing ? 32'd0 : write_data;

  ldm_sram_512x32 u_sram (
    .clk           (clk),
    .memory_enable (memory_enable),
    .write_enable  (write_enable),
    .read_enable   (memory_enable),
    .address       (sram_address),
    .write_data    (sram_write_data),
    .read_data     (read_data)
  );

  // Output register
  always_ff @(posedge clk) begin
    config_bits <= read_data[7:0];
  end

  // Assertions
  always_ff @(posedge clk) begin
    if (reset_n) begin
      no_access_while_clearing: assert (!(clearing && access));
    end
  end

endmodule
