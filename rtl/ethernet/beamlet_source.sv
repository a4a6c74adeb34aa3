// Beamlet frames from the packet buffer into the transmit MAC

module beamlet_source (
  input  logic        clk,

  // packet buffer read side
  input  logic        read_reset,
  input  logic        read_available,
  input  logic        read_slot,
  output logic [10:0] read_address,
  input  logic [15:0] read_data,
  output logic        read_release,

  // MAC source
  output logic        request,
  output logic [10:0] length,
  output logic        abort,
  output logic [7:0]  frame_byte = '0,
  input  logic        start,
  input  logic        done,
  input  logic [10:0] fetch_index
);

  logic        busy = 1'b0;
  logic [10:0] fetch = '0;
  logic intact = 1'b0;
  logic [1:0]  high_byte = '0;
  logic [15:0] read_word = '0;

  always_ff @(posedge clk) begin
    if (start) begin
      busy   <= 1'b1;
      intact <= !read_reset;
    end else if (done) begin
      busy <= 1'b0;
    end
    if (read_reset)
      intact <= 1'b0;
  end

  assign request      = read_available && !busy;
  assign length       = 11'(eth_pkg::FRAME_BYTES);
  assign abort        = read_reset || (busy && !intact);
  assign read_release = done && intact && !read_reset;
  assign read_address = {read_slot, fetch[10:1]};

  // local index, RAM output register, then the byte lane
  always_ff @(posedge clk) begin
    fetch      <= fetch_index;
    high_byte  <= {high_byte[0], fetch[0]};
    read_word  <= read_data;
    frame_byte <= high_byte[1] ? read_word[15:8] : read_word[7:0];
  end

endmodule
