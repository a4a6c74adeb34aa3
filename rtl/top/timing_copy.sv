// Block timing registered at one consumer

module timing_copy (
  input  logic        clk,
  input  logic        rst,

  input  logic        source_strobe,
  input  logic [63:0] source_bsn,
  input  logic        source_sync,
  input  logic        source_valid,
  input  logic [5:0]  source_deadline,
  input  logic [23:0] source_blocks_per_sync,
  input  logic [63:0] source_next_sync_bsn,
  input  logic        source_from_host,

  output logic        block_strobe,
  output logic [63:0] block_bsn = '0,
  output logic        block_sync,
  output logic        timing_valid,
  output logic [5:0]  deadline = '0,
  output logic [23:0] blocks_per_sync = '0,
  output logic [63:0] next_sync_bsn = '0,
  output logic        timing_from_host
);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      block_strobe     <= 1'b0;
      block_sync       <= 1'b0;
      timing_valid     <= 1'b0;
      timing_from_host <= 1'b0;
    end else begin
      block_strobe     <= source_strobe;
      block_sync       <= source_sync;
      timing_valid     <= source_valid;
      timing_from_host <= source_from_host;
    end

  always_ff @(posedge clk) begin
    block_bsn       <= source_bsn;
    deadline        <= source_deadline;
    blocks_per_sync <= source_blocks_per_sync;
    next_sync_bsn   <= source_next_sync_bsn;
  end

endmodule
