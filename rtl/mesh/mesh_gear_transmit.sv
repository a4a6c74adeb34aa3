// Transmit characters of the three mesh data lanes from link_clk to the pins
//
// In link_clk a fixed pattern takes four character times in every five
// cycles, encodes them and writes two character times (20 bits a lane) into
// a FIFO entry. The link_io_clk side pops one entry every five cycles and
// shifts it out 4 bits a cycle, first bit lowest. It starts popping once the
// FIFO has held an entry for PRIME_CYCLES, and sends idle whenever it runs
// dry, then primes again. No character time is taken while the FIFO's write
// side is held in reset by a link_io_clk reset (hold).

module mesh_gear_transmit #(
  parameter int PRIME_CYCLES = 16
) (
  input  logic            link_clk,
  input  logic            link_rst,
  input  logic            hold,
  output logic            tx_take,
  input  logic [2:0]      tx_char_k,
  input  logic [2:0][7:0] tx_char_data,
  input  logic            tx_enable,

  input  logic            link_io_clk,
  input  logic            link_io_rst,
  output logic [2:0][3:0] lane_bits = '0
);

  localparam logic [7:0]  K28_5     = 8'hBC;
  localparam logic [19:0] IDLE_PAIR = 20'b1010000011_0101111100;

  // take pattern, idle in reset and in the first cycle after it
  logic [4:0] pattern;

  always_ff @(posedge link_clk or posedge link_rst)
    if (link_rst) pattern <= 5'b11110;
    else          pattern <= {pattern[0], pattern[4:1]};

  assign tx_take = pattern[0] && !hold;

  // take, encode, pair
  logic            taken = 1'b0;
  logic [2:0]      taken_k = '0;
  logic [2:0][7:0] taken_data = '0;

  always_ff @(posedge link_clk)
    if (tx_take) begin
      taken_k    <= tx_enable ? tx_char_k : 3'b111;
      taken_data <= tx_enable ? tx_char_data : {3{K28_5}};
    end

  logic [2:0][9:0] code;
  logic [2:0]      disparity = '0;
  logic [2:0]      disparity_next;

  for (genvar lane = 0; lane < 3; lane++) begin : encoders
    mesh_encode_8b10b encoder (
      .data          (taken_data[lane]),
      .control       (taken_k[lane]),
      .disparity_in  (disparity[lane]),
      .code          (code[lane]),
      .disparity_out (disparity_next[lane])
    );
  end

  logic            second = 1'b0;
  logic [2:0][9:0] first_code = '0;
  logic            write;
  logic [59:0]     write_data;

  // reset at a clock edge, because these flops steer a RAM write
  always_ff @(posedge link_clk)
    if (link_rst) begin
      taken     <= 1'b0;
      disparity <= '0;
      second    <= 1'b0;
    end else begin
      taken <= tx_take;
      if (taken) begin
        disparity <= disparity_next;
        second    <= !second;
      end
    end

  always_ff @(posedge link_clk)
    if (taken && !second)
      first_code <= code;

  // the second character time goes to the FIFO straight from the encoders
  assign write = taken && second;

  always_comb
    for (int lane = 0; lane < 3; lane++)
      write_data[20 * lane +: 20] = {code[lane], first_code[lane]};

  // crossing
  logic [59:0] head;
  logic        empty;
  logic        pop;

  async_fifo #(
    .WIDTH     (60),
    .ADDR_BITS (4)
  ) characters (
    .wr_clk       (link_clk),
    .wr_rst_async (link_rst),
    .wr_en        (write),
    .wr_data      (write_data),
    .wr_full      (),
    .wr_level     (),
    .rd_clk       (link_io_clk),
    .rd_rst_async (link_io_rst),
    .rd_en        (pop),
    .rd_data      (head),
    .rd_empty     (empty),
    .rd_level     ()
  );

  // serializer
  logic [2:0]                          phase;
  logic                                running;
  logic [$clog2(PRIME_CYCLES + 1)-1:0] prime;
  logic [2:0][19:0]                    shift = '0;
  logic                                load;
  logic                                sending;

  // Load (phase 4) and the pop come from registers set in phase 3, which
  // keeps the FIFO's empty flag one LUT from the shift registers. Running
  // changes only at a load, so its phase 3 value holds in phase 4.
  assign pop = sending;

  always_ff @(posedge link_io_clk or posedge link_io_rst)
    if (link_io_rst) begin
      phase   <= '0;
      load    <= 1'b0;
      sending <= 1'b0;
      running <= 1'b0;
      prime   <= '0;
    end else begin
      phase   <= load ? 3'd0 : phase + 3'd1;
      load    <= phase == 3'd3;
      sending <= phase == 3'd3 && running;
      if (empty) begin
        prime <= '0;
        if (load)
          running <= 1'b0;
      end else if (!running) begin
        if (prime == $bits(prime)'(PRIME_CYCLES))
          running <= load;
        else
          prime <= prime + 1'b1;
      end
    end

  always_ff @(posedge link_io_clk)
    for (int lane = 0; lane < 3; lane++) begin
      lane_bits[lane] <= shift[lane][3:0];
      if (load)
        shift[lane] <= pop && !empty ? head[20 * lane +: 20] : IDLE_PAIR;
      else
        shift[lane] <= shift[lane] >> 4;
    end

endmodule
