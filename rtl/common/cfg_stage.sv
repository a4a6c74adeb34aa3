// One flop stage each way on a unit's register port

module cfg_stage (
  input  logic        clk,
  input  logic        rst,

  input  logic        bridge_valid,
  input  logic        bridge_write,
  input  logic [11:0] bridge_addr,
  input  logic [31:0] bridge_wdata,
  output logic        bridge_done,
  output logic [31:0] bridge_rdata = '0,
  output logic [7:0]  bridge_status = '0,

  output logic        unit_valid,
  output logic        unit_write = 1'b0,
  output logic [11:0] unit_addr = '0,
  output logic [31:0] unit_wdata = '0,
  input  logic        unit_done,
  input  logic [31:0] unit_rdata,
  input  logic [7:0]  unit_status
);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      unit_valid  <= 1'b0;
      bridge_done <= 1'b0;
    end else begin
      unit_valid  <= bridge_valid;
      bridge_done <= unit_done;
    end

  // The request fields load only with the strobe, so the stages of regions
  // that share one bridge differ and synthesis cannot merge them into one.
  always_ff @(posedge clk)
    if (bridge_valid) begin
      unit_write <= bridge_write;
      unit_addr  <= bridge_addr;
      unit_wdata <= bridge_wdata;
    end

  always_ff @(posedge clk) begin
    bridge_rdata  <= unit_rdata;
    bridge_status <= unit_status;
  end

endmodule
