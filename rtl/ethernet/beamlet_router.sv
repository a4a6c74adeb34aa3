// Beamlet stream staging and port choice by BSN modulo 3
//
// Block n goes to port n mod 3. Because 4 is 1 modulo 3, n mod 3 is the sum
// of the 32 base-4 digits of n modulo 3, which a tree of small adders modulo
// 3 gives in two pipeline stages. The beamlet stream is delayed to match, so
// the packetizers see the block start together with its port.

module beamlet_router (
  input  logic        clk,
  input  logic        rst,

  input  logic        out_block_start,
  input  logic [63:0] out_bsn,
  input  logic        out_sync,
  input  logic [3:0]  out_missing,
  input  logic        out_valid,
  input  logic [5:0]  out_word_index,
  input  logic [3:0]  out_beam,
  input  logic [15:0] out_sample,
  input  logic        out_block_end,

  output logic        route_start,
  output logic [2:0]  route_port,
  output logic [63:0] route_bsn,
  output logic        route_sync,
  output logic [3:0]  route_missing,
  output logic        route_valid,
  output logic [5:0]  route_word_index,
  output logic [3:0]  route_beam,
  output logic [15:0] route_sample,
  output logic        route_block_end
);

  // Stream delay in the router. Each port adds one more stage of its own in
  // eth_ports, so the stream reaches the packetizers three cycles after
  // out_valid, when the port choice is ready.
  localparam int DELAY = 2;

  function automatic logic [1:0] add_mod3(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum >= 3'd3) ? ((sum >= 3'd6) ? 2'(sum - 3'd6) : 2'(sum - 3'd3)) : sum[1:0];
  endfunction

  // block fields held from the start
  logic [63:0] block_bsn;
  logic        block_sync;
  logic [3:0]  block_missing;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      block_bsn     <= '0;
      block_sync    <= 1'b0;
      block_missing <= '0;
    end else if (out_block_start) begin
      block_bsn     <= out_bsn;
      block_sync    <= out_sync;
      block_missing <= out_missing;
    end

  // digit sum modulo 3
  logic [1:0] level [6][32];
  logic [1:0] partial [4];
  logic [1:0] residue;

  always_comb begin
    for (int i = 0; i < 32; i++)
      level[0][i] = block_bsn[2*i +: 2];
    for (int stage = 1; stage < 6; stage++)
      for (int i = 0; i < 32; i++)
        level[stage][i] = (i < (32 >> stage))
                          ? add_mod3(level[stage-1][2*i], level[stage-1][2*i+1]) : 2'd0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      partial <= '{default: 2'd0};
      residue <= 2'd0;
    end else begin
      for (int i = 0; i < 4; i++)
        partial[i] <= level[3][i];
      residue <= add_mod3(add_mod3(partial[0], partial[1]), add_mod3(partial[2], partial[3]));
    end

  assign route_port = (residue == 2'd0) ? 3'b001 : (residue == 2'd1) ? 3'b010 : 3'b100;

  // stream delay
  logic [DELAY-1:0] start_delay;
  logic [DELAY-1:0] end_delay;
  logic [DELAY-1:0] valid_delay;
  logic [5:0]       word_delay [DELAY] = '{default: '0};
  logic [3:0]       beam_delay [DELAY] = '{default: '0};
  logic [15:0]      sample_delay [DELAY] = '{default: '0};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      start_delay <= '0;
      end_delay   <= '0;
      valid_delay <= '0;
    end else begin
      start_delay <= {start_delay[DELAY-2:0], out_block_start};
      end_delay   <= {end_delay[DELAY-2:0], out_block_end};
      valid_delay <= {valid_delay[DELAY-2:0], out_valid};
    end

  always_ff @(posedge clk) begin
    word_delay[0]   <= out_word_index;
    beam_delay[0]   <= out_beam;
    sample_delay[0] <= out_sample;
    for (int i = 1; i < DELAY; i++) begin
      word_delay[i]   <= word_delay[i-1];
      beam_delay[i]   <= beam_delay[i-1];
      sample_delay[i] <= sample_delay[i-1];
    end
  end

  assign route_start      = start_delay[DELAY-1];
  assign route_block_end  = end_delay[DELAY-1];
  assign route_valid      = valid_delay[DELAY-1];
  assign route_word_index = word_delay[DELAY-1];
  assign route_beam       = beam_delay[DELAY-1];
  assign route_sample     = sample_delay[DELAY-1];
  assign route_bsn        = block_bsn;
  assign route_sync       = block_sync;
  assign route_missing    = block_missing;

endmodule
