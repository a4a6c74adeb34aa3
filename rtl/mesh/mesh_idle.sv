// Mesh link pins while the link logic is absent
//
// Every transmit lane sends the K28.5 idle pattern and the clock lane a
// 300 MHz square wave, so a peer can bit-align on us. Received words are
// kept in registers so the receive I/O cells stay in place for timing.

module mesh_idle (
  input  logic       link_io_clk,
  input  logic       link_io_rst,
  input  logic [3:0][3:0] rx_words,
  output logic [2:0][3:0] tx_lane_words,
  output logic [3:0] tx_clock_word
);

  // K28.5 at negative then positive disparity, sent bit a first
  localparam logic [19:0] IDLE_PAIR = 20'b1010000011_0101111100;

  logic [19:0] idle;

  always_ff @(posedge link_io_clk or posedge link_io_rst)
    if (link_io_rst) idle <= IDLE_PAIR;
    else             idle <= {idle[3:0], idle[19:4]};

  assign tx_lane_words = {3{idle[3:0]}};
  assign tx_clock_word = 4'b0101;

  (* keep *) logic [3:0][3:0] rx_held = '0;

  always_ff @(posedge link_io_clk)
    rx_held <= rx_words;

endmodule
