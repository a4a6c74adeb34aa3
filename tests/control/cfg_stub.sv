// Register target for the control testbench
//
// Offsets 0x000 to 0x00C are read and write, 0x010 reads an identity made
// from the region number, and every other offset answers status 3. The
// target answers after LATENCY cycles, or never while mute is set.

module cfg_stub #(
  parameter logic [7:0] REGION = 8'h00
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        mute,
  input  int          latency,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic [31:0] cfg_rdata,
  output logic [7:0]  cfg_status,

  output int          accesses,
  output int          violations
);

  logic [31:0] registers [4] = '{default: '0};
  int          countdown = 0;
  logic        write_held;
  logic [11:0] addr_held;
  logic [31:0] wdata_held;

  initial begin
    accesses   = 0;
    violations = 0;
    cfg_done   = 1'b0;
    cfg_rdata  = '0;
    cfg_status = '0;
  end

  always @(posedge clk) begin
    cfg_done <= 1'b0;

    if (cfg_valid && rst)
      violations <= violations + 1;

    if (cfg_valid && countdown != 0)
      violations <= violations + 1;

    if (rst) begin
      countdown <= 0;
    end else if (cfg_valid) begin
      accesses   <= accesses + 1;
      write_held <= cfg_write;
      addr_held  <= cfg_addr;
      wdata_held <= cfg_wdata;
      countdown  <= mute ? 0 : latency;
    end else if (countdown > 0) begin
      countdown <= countdown - 1;
      if (countdown == 1) begin
        cfg_done <= 1'b1;
        if (addr_held[11:4] == 8'h00 && addr_held[1:0] == 2'd0) begin
          cfg_status <= 8'd0;
          if (write_held) begin
            registers[addr_held[3:2]] <= wdata_held;
            cfg_rdata <= wdata_held;
          end else
            cfg_rdata <= registers[addr_held[3:2]];
        end else if (addr_held == 12'h010) begin
          cfg_status <= write_held ? 8'd4 : 8'd0;
          cfg_rdata  <= write_held ? wdata_held : {16'h5700, 8'h00, REGION};
        end else begin
          cfg_status <= 8'd3;
          cfg_rdata  <= write_held ? wdata_held : 32'd0;
        end
      end
    end
  end

endmodule
