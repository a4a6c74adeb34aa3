// Clause 22 MDIO master, MDC at bus_clk / (2 x HALF_PERIOD)
//
// A transaction is 64 MDC cycles: 32 preamble ones, start, opcode, PHY and
// register address, turnaround and 16 data bits. MDIO changes after the
// falling edge of MDC, and MDC stays low between transactions. Read data is
// taken from the synchronized pin in the cycle MDC rises, which is 40 to 60 ns
// after the pin was sampled, so inside the PHY's 0 to 300 ns output window.

module mdio_master #(
  parameter int HALF_PERIOD = 10
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        write,
  input  logic [4:0]  phy,
  input  logic [4:0]  register,
  input  logic [15:0] data,
  output logic        busy,
  output logic [15:0] read_data,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  localparam int DIVIDER_BITS = $clog2(HALF_PERIOD);

  logic                    mdio_level;
  logic [DIVIDER_BITS-1:0] divider;
  logic [5:0]              bit_index;
  logic [62:0]             frame;
  logic                    reading;
  logic                    half_done;

  bit_sync #(.RESET_VALUE(1'b1)) mdio_sync (.clk(clk), .rst(rst), .in(mdio_in), .out(mdio_level));

  assign half_done = (divider == DIVIDER_BITS'(HALF_PERIOD - 1));

  // Bits 46 and 47 are the turnaround: 10 on a write, released on a read.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      busy      <= 1'b0;
      mdc       <= 1'b0;
      mdio_out  <= 1'b1;
      mdio_oe   <= 1'b0;
      divider   <= '0;
      bit_index <= '0;
      frame     <= '0;
      reading   <= 1'b0;
      read_data <= '0;
    end else if (!busy) begin
      if (start) begin
        busy      <= 1'b1;
        reading   <= !write;
        frame     <= {31'h7FFF_FFFF, 2'b01, write ? 2'b01 : 2'b10, phy, register,
                      write ? 2'b10 : 2'b00, write ? data : 16'd0};
        mdio_out  <= 1'b1;
        mdio_oe   <= 1'b1;
        divider   <= '0;
        bit_index <= '0;
      end
    end else begin
      divider <= half_done ? '0 : divider + 1'b1;

      if (half_done && !mdc) begin
        mdc <= 1'b1;
        if (reading && bit_index >= 6'd48)
          read_data <= {read_data[14:0], mdio_level};
      end else if (half_done && mdc) begin
        mdc <= 1'b0;
        if (bit_index == 6'd63) begin
          busy     <= 1'b0;
          mdio_oe  <= 1'b0;
          mdio_out <= 1'b1;
        end else begin
          bit_index <= bit_index + 1'b1;
          frame     <= {frame[61:0], 1'b0};
          mdio_out  <= frame[62];
          mdio_oe   <= !(reading && bit_index + 1'b1 >= 6'd46);
        end
      end
    end

endmodule
