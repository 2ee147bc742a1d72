// State memory of one slice: four 512x64 SRAMs with their pin registers and clear pass
//
// Reads are issued from the port register and land in registers at the SRAM outputs one cycle
// later. Writes come from registers at the SRAM inputs, which hold the last written word and its
// address until the next write, and a flag marks the cycle after each write, so that the compare
// stage can forward the word. After reset we write zeros to all 512 words before init_done rises.
module ldm_state_store (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic read_enable,
  input  logic [8:0] read_address,
  input  logic capture,
  input  logic write_request,
  input  logic [8:0] write_address,
  input  logic [255:0] write_state,
  output logic [255:0] read_state,
  output logic [255:0] written_state,
  output logic [8:0] written_address,
  output logic written,
  output logic writing,
  output logic init_done
);

  logic [8:0] clear_address;
  logic write_enable;
  logic memory_enable;
  logic [8:0] memory_address;
  logic [255:0] memory_data;
  logic write_clk;
  logic write_load;
  logic capture_clk;

  // Clear pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_address <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      clear_address <= clear_address + 9'd1;
      init_done <= clear_address == 9'd511;
    end
  end

  // Write port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      written <= 1'b0;
      written_address <= '0;
    end else begin
      write_enable <= !init_done || write_request;
      written <= write_enable;
      read_write_apart: assert (!(read_enable && write_enable));
      if (!init_done) begin
        written_address <= clear_address;
      end else if (write_request) begin
        written_address <= write_address;
      end
    end
  end

  // Open during reset, so that the reset reaches the data register without an edge of rst_n
  assign write_load = write_request || !rst_n;

  ldm_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_load),
    .test_enable(test_enable),
    .gated_clk(write_clk)
  );

  // The data register resets to zero and loads only on request writes, so the clear pass
  // writes zeros without a data mux. It keeps each word until the next write.
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      written_state <= '0;
    end else begin
      written_state <= write_state;
    end
  end

  assign writing = write_enable;

  // SRAM access
  assign memory_enable = write_enable || read_enable;
  assign memory_address = write_enable ? written_address : read_address;

  for (genvar i = 0; i < 4; i++) begin : g_bank
    ldm_sram_512x64 u_sram (
      .clk(clk),
      .enable(memory_enable),
      .write_enable(write_enable),
      .read_enable(read_enable),
      .address(memory_address),
      .write_data(written_state[64*i +: 64]),
      .read_data(memory_data[64*i +: 64])
    );
  end

  // Read registers at the SRAM outputs
  ldm_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(test_enable),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_state <= memory_data;
  end

endmodule
