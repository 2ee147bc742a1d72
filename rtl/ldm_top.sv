// Loss and delay measurement engine: descriptor intake, configuration banks and four slices
//
// A descriptor packet is framed and decoded in the south band, reads or writes the session's
// configuration bank and is issued to its slice in an even cycle when a result credit is free.
// Each slice answers at a fixed turnaround, and the records of the four slices are ORed into
// the result output register or the FIFO behind it.
module ldm_top
  import ldm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Descriptor bus. Bits 255:240 of a beat and sideband bits 15:13 are reserved.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] desc_data,
  input  logic [15:0]  desc_side,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         desc_valid,
  output logic         desc_ready,

  // Result bus
  output logic [127:0] res_data,
  output logic         res_valid,
  input  logic         res_ready,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // The assertions sample the synchronized reset as well
  /* verilator lint_off SYNCASYNCNET */
  logic reset_n;
  /* verilator lint_on SYNCASYNCNET */

  // Framer to decode
  logic         accept;
  logic         packet_valid;
  logic         packet_short;
  logic         packet_long;
  logic [2:0]   packet_kind;
  logic [7:0]   packet_tag;
  logic [SESSION_BITS-1:0] packet_session;
  logic [3:0]   packet_profile;
  logic [79:0]  packet_stamp;
  logic [239:0] packet_data;
  logic         busy_next;

  // Configuration banks
  logic [3:0]   bank_access;
  logic [3:0]   bank_write;
  logic [LOCAL_BITS-1:0] bank_address;
  logic [31:0]  bank_write_data;
  logic [3:0]   bank_done;
  cfg_t         bank_config [4];

  // Stage-2 request
  logic         issue;
  logic         request_valid;
  logic         request_valid_next;
  logic [2:0]   request_operation;
  logic [2:0]   request_kind;
  logic [3:0]   request_error;
  logic [SESSION_BITS-1:0] request_session;
  logic [7:0]   request_tag;
  logic [319:0] request_payload;

  // Slice requests and answers
  logic [3:0]   slice_valid;
  logic [3:0]   slice_answer;
  logic [2:0]   slice_operation;
  logic [2:0]   slice_kind;
  logic [3:0]   slice_error;
  logic [SESSION_BITS-1:0] slice_session;
  logic [7:0]   slice_tag;
  logic [319:0] slice_payload;
  slice_req_t   slice_request [4];
  logic [3:0]   slice_done;
  logic [3:0]   rsp_valid;
  logic [127:0] rsp_data [4];

  // Results
  logic         north_valid;
  logic [127:0] north_data;
  logic         record_taken;
  logic [3:0]   credits_used;
  logic [3:0]   fifo_count;

  ldm_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (reset_n)
  );

  // Intake
  ldm_framer u_framer (
    .clk            (clk),
    .reset_n        (reset_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data[239:0]),
    .desc_side      (desc_side[12:0]),
    .accept         (accept),
    .packet_valid   (packet_valid),
    .packet_short   (packet_short),
    .packet_long    (packet_long),
    .packet_kind    (packet_kind),
    .packet_tag     (packet_tag),
    .packet_session (packet_session),
    .packet_profile (packet_profile),
    .packet_stamp   (packet_stamp),
    .packet_data    (packet_data),
    .busy_next      (busy_next)
  );

  ldm_decode u_decode (
    .clk                (clk),
    .reset_n            (reset_n),
    .packet_valid       (packet_valid),
    .packet_short       (packet_short),
    .packet_long        (packet_long),
    .packet_kind        (packet_kind),
    .packet_tag         (packet_tag),
    .packet_session     (packet_session),
    .packet_profile     (packet_profile),
    .packet_stamp       (packet_stamp),
    .packet_data        (packet_data),
    .accept             (accept),
    .bank_access        (bank_access),
    .bank_write         (bank_write),
    .bank_address       (bank_address),
    .bank_write_data    (bank_write_data),
    .issue              (issue),
    .request_valid      (request_valid),
    .request_valid_next (request_valid_next),
    .request_operation  (request_operation),
    .request_kind       (request_kind),
    .request_error      (request_error),
    .request_session    (request_session),
    .request_tag        (request_tag),
    .request_payload    (request_payload)
  );

  ldm_issue u_issue (
    .clk                (clk),
    .reset_n            (reset_n),
    .bank_done          (bank_done),
    .slice_done         (slice_done),
    .busy_next          (busy_next),
    .record_taken       (record_taken),
    .desc_ready         (desc_ready),
    .credits_used       (credits_used),
    .request_valid      (request_valid),
    .request_valid_next (request_valid_next),
    .request_operation  (request_operation),
    .request_kind       (request_kind),
    .request_error      (request_error),
    .request_session    (request_session),
    .request_tag        (request_tag),
    .request_payload    (request_payload),
    .issue              (issue),
    .slice_valid        (slice_valid),
    .slice_answer       (slice_answer),
    .slice_operation    (slice_operation),
    .slice_kind         (slice_kind),
    .slice_error        (slice_error),
    .slice_session      (slice_session),
    .slice_tag          (slice_tag),
    .slice_payload      (slice_payload)
  );

  // Configuration banks, bank i beside slice i
  ldm_config_bank u_bank0 (
    .clk         (clk),
    .reset_n     (reset_n),
    .access      (bank_access[0]),
    .write       (bank_write[0]),
    .address     (bank_address),
    .write_data  (bank_write_data),
    .config_bits (bank_config[0]),
    .clear_done  (bank_done[0])
  );

  ldm_config_bank u_bank1 (
    .clk         (clk),
    .reset_n     (reset_n),
    .access      (bank_access[1]),
    .write       (bank_write[1]),
    .address     (bank_address),
    .write_data  (bank_write_data),
    .config_bits (bank_config[1]),
    .clear_done  (bank_done[1])
  );

  ldm_config_bank u_bank2 (
    .clk         (clk),
    .reset_n     (reset_n),
    .access      (bank_access[2]),
    .write       (bank_write[2]),
    .address     (bank_address),
    .write_data  (bank_write_data),
    .config_bits (bank_config[2]),
    .clear_done  (bank_done[2])
  );

  ldm_config_bank u_bank3 (
    .clk         (clk),
    .reset_n     (reset_n),
    .access      (bank_access[3]),
    .write       (bank_write[3]),
    .address     (bank_address),
    .write_data  (bank_write_data),
    .config_bits (bank_config[3]),
    .clear_done  (bank_done[3])
  );

  // Slice requests: the shared request register, each slice's answer flag and its bank's word
  function automatic slice_req_t slice_request_of(
    input logic                    answer,
    input cfg_t                    config_bits,
    input logic [2:0]              operation,
    input logic [2:0]              kind,
    input logic [3:0]              error,
    input logic [SESSION_BITS-1:0] session,
    input logic [7:0]              tag,
    input logic [319:0]            payload
  );
    slice_req_t request;
    request.answer = answer;
    request.cfg = config_bits;
    request.op = operation;
    request.kind = kind;
    request.err = error;
    request.session = session;
    request.tag = tag;
    request.payload = payload;
    return request;
  endfunction

  assign slice_request[0] = slice_request_of(slice_answer[0], bank_config[0], slice_operation, slice_kind,
                                              slice_error, slice_session, slice_tag, slice_payload);
  assign slice_request[1] = slice_request_of(slice_answer[1], bank_config[1], slice_operation, slice_kind,
                                              slice_error, slice_session, slice_tag, slice_payload);
  assign slice_request[2] = slice_request_of(slice_answer[2], bank_config[2], slice_operation, slice_kind,
                                              slice_error, slice_session, slice_tag, slice_payload);
  assign slice_request[3] = slice_request_of(slice_answer[3], bank_config[3], slice_operation, slice_kind,
                                              slice_error, slice_session, slice_tag, slice_payload);

  // Slices. Top-level scan chain k continues in chain k mod 2 of slice k/2.
  ldm_slice u_slice0 (
    .clk       (clk),
    .rst_n     (reset_n),
    .req_valid (slice_valid[0]),
    .req_data  (slice_request[0]),
    .rsp_valid (rsp_valid[0]),
    .rsp_data  (rsp_data[0]),
    .init_done (slice_done[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[1:0]),
    .scan_out  (scan_out[1:0])
  );

  ldm_slice u_slice1 (
    .clk       (clk),
    .rst_n     (reset_n),
    .req_valid (slice_valid[1]),
    .req_data  (slice_request[1]),
    .rsp_valid (rsp_valid[1]),
    .rsp_data  (rsp_data[1]),
    .init_done (slice_done[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3:2]),
    .scan_out  (scan_out[3:2])
  );

  ldm_slice u_slice2 (
    .clk       (clk),
    .rst_n     (reset_n),
    .req_valid (slice_valid[2]),
    .req_data  (slice_request[2]),
    .rsp_valid (rsp_valid[2]),
    .rsp_data  (rsp_data[2]),
    .init_done (slice_done[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[5:4]),
    .scan_out  (scan_out[5:4])
  );

  ldm_slice u_slice3 (
    .clk       (clk),
    .rst_n     (reset_n),
    .req_valid (slice_valid[3]),
    .req_data  (slice_request[3]),
    .rsp_valid (rsp_valid[3]),
    .rsp_data  (rsp_data[3]),
    .init_done (slice_done[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:6]),
    .scan_out  (scan_out[7:6])
  );

  // Results: slices 2 and 3 merge beside them, the rest in the south band
  ldm_result_merge u_merge_north (
    .first_valid  (rsp_valid[2]),
    .first_data   (rsp_data[2]),
    .second_valid (rsp_valid[3]),
    .second_data  (rsp_data[3]),
    .merged_valid (north_valid),
    .merged_data  (north_data)
  );

  ldm_result_queue u_result (
    .clk          (clk),
    .reset_n      (reset_n),
    .slice0_valid (rsp_valid[0]),
    .slice0_data  (rsp_data[0]),
    .slice1_valid (rsp_valid[1]),
    .slice1_data  (rsp_data[1]),
    .north_valid  (north_valid),
    .north_data   (north_data),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_ready    (res_ready),
    .record_taken (record_taken),
    .fifo_count   (fifo_count)
  );

  // Assertions. A record may only arrive while more credits are taken than records are held.
  always_ff @(posedge clk) begin
    if (reset_n) begin
      one_slice_answers: assert ((rsp_valid & (rsp_valid - 4'd1)) == 4'd0);
      record_has_credit: assert (!((|rsp_valid) && credits_used <= fifo_count + {3'd0, res_valid}));
    end
  end

endmodule
