// Receive words of the four mesh lanes from link_io_clk into link_clk
//
// Two 4-bit IDDRX2F words per lane are joined into 8 bits, oldest bit lowest,
// and cross in one 32-bit FIFO at one entry every two link_io_clk cycles,
// which is the link_clk rate. The link_clk side reads whenever the FIFO has
// an entry, so its level settles at the synchronizer delay.

module mesh_gear_receive (
  input  logic            link_io_clk,
  input  logic            link_io_rst,
  input  logic [3:0][3:0] lane_bits,

  input  logic            link_clk,
  input  logic            link_rst,
  output logic            word_valid,
  output logic [3:0][7:0] word
);

  logic [3:0][3:0] bits_now = '0;
  logic [3:0][3:0] bits_before = '0;
  logic            second = 1'b0;
  logic [3:0][7:0] pair;

  always_ff @(posedge link_io_clk) begin
    bits_now    <= lane_bits;
    bits_before <= bits_now;
  end

  // reset at a clock edge, because these flops steer a RAM write
  always_ff @(posedge link_io_clk)
    if (link_io_rst) second <= 1'b0;
    else             second <= !second;

  always_comb
    for (int lane = 0; lane < 4; lane++)
      pair[lane] = {bits_now[lane], bits_before[lane]};

  // The link_clk side takes the LUT RAM output as it stands, with no register
  // of its own.
  logic empty;

  async_fifo #(
    .WIDTH     (32),
    .ADDR_BITS (4)
  ) words (
    .wr_clk       (link_io_clk),
    .wr_rst_async (link_io_rst),
    .wr_en        (second),
    .wr_data      (pair),
    .wr_full      (),
    .wr_level     (),
    .rd_clk       (link_clk),
    .rd_rst_async (link_rst),
    .rd_en        (1'b1),
    .rd_data      (word),
    .rd_empty     (empty),
    .rd_level     ()
  );

  assign word_valid = !empty;

endmodule
