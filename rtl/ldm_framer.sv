// Descriptor framing: input register, first-beat hold and packet boundaries
//
// Every beat taken at the port lands in the input register, and the framer looks at it in the
// next cycle. A first beat is copied into the hold register, a beat with first clear outside a
// packet is dropped, and the beat that ends a packet is offered to the decode together with the
// hold register. That beat waits in the input register until the decode accepts it.
module ldm_framer (
  input  logic         clk,
  input  logic         reset_n,

  // Descriptor port
  input  logic         desc_valid,
  input  logic         desc_ready,
  input  logic [239:0] desc_data,
  input  logic [12:0]  desc_side,

  // Packet to the decode
  input  logic         accept,
  output logic         packet_valid,
  output logic         packet_short,
  output logic         packet_long,
  output logic [2:0]   packet_kind,
  output logic [7:0]   packet_tag,
  output logic [10:0]  packet_session,
  output logic [3:0]   packet_profile,
  output logic [79:0]  packet_stamp,
  output logic [239:0] packet_data,

  // Input register holds the end of a packet in the next cycle
  output logic         busy_next
);

  logic         beat_valid;
  logic         beat_first;
  logic         beat_last;
  logic [2:0]   beat_kind;
  logic [7:0]   beat_tag;
  logic [239:0] beat_data;

  logic         frame_open;
  logic         frame_long;

  logic [2:0]   header_kind;
  logic [7:0]   header_tag;
  logic [10:0]  header_session;
  logic [3:0]   header_profile;
  logic [79:0]  header_stamp;

  logic         beat_taken;
  logic         packet_start;
  logic         stall;
  logic         frame_open_next;
  logic         frame_long_next;

  assign beat_taken = desc_valid && desc_ready;
  assign packet_start = beat_valid && !frame_open && beat_first;
  assign packet_valid = beat_valid && beat_last && (frame_open || beat_first);
  assign stall = packet_valid && !accept;

  // A stalled beat stays, and a new beat ends a packet if the packet is open or it is a first beat
  assign busy_next = stall || (beat_taken && desc_side[0] && (frame_open_next || desc_side[1]));

  // Input register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_taken || stall;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_taken) begin
      beat_last <= desc_side[0];
      beat_first <= desc_side[1];
      beat_kind <= desc_side[4:2];
      beat_tag <= desc_side[12:5];
      beat_data <= desc_data;
    end
  end

  // First-beat hold
  always_ff @(posedge clk) begin
    if (packet_start) begin
      header_kind <= beat_kind;
      header_tag <= beat_tag;
      header_session <= beat_data[10:0];
      header_profile <= beat_data[19:16];
      header_stamp <= beat_data[111:32];
    end
  end

  // Packet state
  always_comb begin
    frame_open_next = frame_open;
    frame_long_next = frame_long;
    if (beat_valid && !stall) begin
      if (frame_open) begin
        frame_open_next = !beat_last;
        frame_long_next = !beat_last;
      end else begin
        frame_open_next = beat_first && !beat_last;
        frame_long_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_open <= 1'b0;
      frame_long <= 1'b0;
    end else begin
      frame_open <= frame_open_next;
      frame_long <= frame_long_next;
    end
  end

  // Packet fields
  assign packet_short = !frame_open;
  assign packet_long = frame_long;
  assign packet_kind = frame_open ? header_kind : beat_kind;
  assign packet_tag = frame_open ? header_tag : beat_tag;
  assign packet_session = frame_open ? header_session : beat_data[10:0];
  assign packet_profile = header_profile;
  assign packet_stamp = header_stamp;
  assign packet_data = beat_data;

endmodule
