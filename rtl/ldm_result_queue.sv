// Result output register and eight-entry FIFO
//
// The records of slices 0 and 1 and the merged record of slices 2 and 3 are ORed into one
// record, which goes straight into the output register when that is free and the FIFO is empty,
// and into the FIFO otherwise. The FIFO refills the output register in order. A record always
// has room, because the issue takes one of nine credits for it.
module ldm_result_queue (
  input  logic         clk,
  input  logic         reset_n,

  // Slice records
  input  logic         slice0_valid,
  input  logic [127:0] slice0_data,
  input  logic         slice1_valid,
  input  logic [127:0] slice1_data,
  input  logic         north_valid,
  input  logic [127:0] north_data,

  // Result port
  output logic         res_valid,
  output logic [127:0] res_data,
  input  logic         res_ready,

  output logic         record_taken,
  output logic [3:0]   fifo_count
);

  localparam int DEPTH = 8;

  logic         record_valid;
  logic [127:0] merged_data;
  logic [127:0] record_data;

  logic [127:0] entries [DEPTH];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic         fifo_empty;
  logic         output_free;
  logic         push;
  logic         pop;

  // Merge. Bits 31 to 27 of a record are always zero, so we take them as constants rather than
  // from the slices, whose tied outputs carry no timing.
  assign record_valid = slice0_valid || slice1_valid || north_valid;
  assign merged_data = slice0_data | slice1_data | north_data;
  assign record_data = {merged_data[127:32], 5'd0, merged_data[26:0]};

  assign fifo_empty = fifo_count == 4'd0;
  assign output_free = !res_valid || res_ready;
  assign record_taken = res_valid && res_ready;
  assign pop = output_free && !fifo_empty;
  assign push = record_valid && !(output_free && fifo_empty);

  // FIFO storage. The slot at the write pointer is always free when a record arrives, so we
  // write it whenever the record might not bypass and keep res_ready out of the write enables.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (record_valid && (res_valid || !fifo_empty) && write_pointer == 3'(i)) begin
        entries[i] <= record_data;
      end
    end
  end

  // FIFO pointers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      fifo_count <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (push && !pop) begin
        fifo_count <= fifo_count + 4'd1;
      end else if (pop && !push) begin
        fifo_count <= fifo_count - 4'd1;
      end
    end
  end

  // Output register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
    end else if (output_free) begin
      res_valid <= record_valid || !fifo_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      res_data <= fifo_empty ? record_data : entries[read_pointer];
    end
  end

  // Assertions
  always_ff @(posedge clk) begin
    if (reset_n) begin
      fifo_overflow: assert (!(push && !pop && fifo_count == 4'(DEPTH)));
    end
  end

endmodule
