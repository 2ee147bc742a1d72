// Far-end and near-end loss modulo 2^32 against the stored counters
module ldm_loss (
  input  logic [127:0] counters,
  input  logic [127:0] previous,
  output logic [31:0] far_loss,
  output logic [31:0] near_loss
);

  logic [31:0] tx_far;
  logic [31:0] rx_far;
  logic [31:0] tx_near;
  logic [31:0] rx_near;
  logic [31:0] previous_tx_far;
  logic [31:0] previous_rx_far;
  logic [31:0] previous_tx_near;
  logic [31:0] previous_rx_near;

  assign {rx_near, tx_near, rx_far, tx_far} = counters;
  assign {previous_rx_near, previous_tx_near, previous_rx_far, previous_tx_far} = previous;

  assign far_loss = (tx_far - previous_tx_far) - (rx_far - previous_rx_far);
  assign near_loss = (tx_near - previous_tx_near) - (rx_near - previous_rx_near);

endmodule
