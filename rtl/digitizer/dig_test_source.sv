// Station test source and output multiplexer of one digitizer port
//
// We make one block of 128 subband words per local block strobe, on the
// node's own block grid, and hand either it or the decoded frames to
// scatter through one register stage. The pseudo-random sample is linear in
// its inputs over GF(2), so we split it into parts of the block, the input
// and the subband, and each output bit is one XOR of two registers.
// The selection is taken at every strobe. A decoded frame is passed only if
// it started while the digitizer was in use, and no test block starts while
// one is still passed, so no block mixes the sources.

module dig_test_source
  import node_pkg::*;
#(
  parameter logic PORT = 1'b0
) (
  input  logic                            clk,
  input  logic                            rst,

  input  logic                            block_strobe,
  input  logic [63:0]                     block_bsn,
  input  logic                            block_sync,
  input  logic                            timing_valid,
  input  logic [1:0]                      node_id,

  input  logic [1:0]                      source_select,
  input  logic [PORT_INPUTS-1:0][15:0]    constants,
  output logic [1:0]                      source_in_use,

  input  logic                            frame_start,
  input  logic [63:0]                     frame_bsn,
  input  logic                            frame_sync,
  input  logic                            frame_word_valid,
  input  logic [6:0]                      frame_word_index,
  input  logic [95:0]                     frame_word,
  input  logic                            frame_end,
  input  logic                            frame_good,
  input  logic                            frame_aligned,

  output logic                            dig_block_start,
  output logic [63:0]                     dig_bsn        = '0,
  output logic                            dig_sync       = 1'b0,
  output logic                            dig_word_valid,
  output logic [6:0]                      dig_word_index = '0,
  output logic [95:0]                     dig_word       = '0,
  output logic                            dig_block_end,
  output logic                            dig_block_good,
  output logic                            dig_aligned
);

  localparam logic [1:0] SOURCE_DIGITIZER = 2'd0;
  localparam logic [1:0] SOURCE_PSEUDO    = 2'd1;

  // xorshift of the sample, 16 bits in and out
  function automatic logic [15:0] scramble(input logic [15:0] value);
    value = value ^ (value << 7);
    value = value ^ (value >> 9);
    return value ^ (value << 8);
  endfunction

  // selection, taken at every strobe
  logic use_digitizer;
  logic use_pseudo;
  logic passing;
  logic frame_passed;

  assign frame_passed = use_digitizer && frame_start;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      source_in_use <= SOURCE_DIGITIZER;
      use_digitizer <= 1'b1;
      use_pseudo    <= 1'b0;
    end else if (block_strobe) begin
      source_in_use <= source_select;
      use_digitizer <= source_select == SOURCE_DIGITIZER;
      use_pseudo    <= source_select == SOURCE_PSEUDO;
    end

  // A frame that starts in the cycle of a strobe counts as started before
  // it, so it is passed if the digitizer was in use up to that strobe.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      passing <= 1'b0;
    else if (frame_passed)
      passing <= 1'b1;
    else if (frame_end)
      passing <= 1'b0;

  // generator sequence
  logic       loading;
  logic [2:0] load_index;
  logic       emitting;
  logic       word_phase;
  logic [6:0] subband;
  logic       last_word;
  logic       block_begin;
  logic       abort;

  // A frame still passed at the strobe of a switch to a test source costs
  // that block, because the frame may run for most of the block.
  assign block_begin = block_strobe && source_select != SOURCE_DIGITIZER && timing_valid &&
                       !passing && !frame_passed;
  assign abort       = (loading || emitting) && (block_strobe || !timing_valid);
  assign last_word   = emitting && word_phase && subband == 7'd127;

  logic       test_start;
  logic       test_word_valid;
  logic [6:0] test_word_index = '0;
  logic       test_end;
  logic       test_good;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      loading         <= 1'b0;
      load_index      <= '0;
      emitting        <= 1'b0;
      word_phase      <= 1'b0;
      subband         <= '0;
      test_start      <= 1'b0;
      test_word_valid <= 1'b0;
      test_end        <= 1'b0;
      test_good       <= 1'b0;
    end else begin
      test_start      <= 1'b0;
      test_word_valid <= 1'b0;
      test_end        <= 1'b0;

      if (loading) begin
        load_index <= load_index + 1'b1;
        if (load_index == 3'(PORT_INPUTS - 1)) begin
          loading    <= 1'b0;
          emitting   <= 1'b1;
          test_start <= 1'b1;
          word_phase <= 1'b0;
          subband    <= '0;
        end
      end

      // one word every second cycle
      if (emitting) begin
        word_phase <= !word_phase;
        if (!word_phase && !abort)
          test_word_valid <= 1'b1;
        else
          subband <= subband + 1'b1;
        if (last_word) begin
          emitting  <= 1'b0;
          test_end  <= 1'b1;
          test_good <= 1'b1;
        end
      end

      // A strobe that comes early, after a timing load moved the grid, ends
      // the block in flight as bad before the next one starts, or cancels it
      // if its start has not gone out yet.
      if (abort) begin
        loading    <= 1'b0;
        emitting   <= 1'b0;
        test_start <= 1'b0;
        test_end   <= emitting;
        test_good  <= 1'b0;
      end

      if (block_begin) begin
        loading    <= 1'b1;
        load_index <= '0;
      end
    end

  // Parts of the pseudo-random sample. The part of the BSN and node is
  // worked out for the block, the part of each input is a constant of the
  // port, and the part of the subband is added word by word. In the constant
  // mode the input parts hold the constants and the other parts are zero.
  logic [15:0]                  block_part = '0;
  logic [15:0]                  word_part  = '0;
  logic [PORT_INPUTS-1:0][15:0] input_part = '0;

  always_ff @(posedge clk) begin
    block_part <= scramble(block_bsn[15:0] ^ block_bsn[31:16] ^ {node_id, 14'd0});

    if (loading && load_index == '0)
      for (int i = 0; i < PORT_INPUTS; i++)
        input_part[i] <= use_pseudo ? scramble(16'((PORT_INPUTS * int'(PORT) + i) << 10)) : constants[i];

    if (emitting && !word_phase) begin
      word_part       <= use_pseudo ? block_part ^ scramble({6'd0, subband, 3'd0}) : '0;
      test_word_index <= subband;
    end
  end

  // output stage
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      dig_block_start <= 1'b0;
      dig_word_valid  <= 1'b0;
      dig_block_end   <= 1'b0;
      dig_block_good  <= 1'b0;
      dig_aligned     <= 1'b0;
    end else begin
      dig_block_start <= frame_passed || test_start;
      dig_word_valid  <= (passing && frame_word_valid) || test_word_valid;
      dig_block_end   <= (passing && frame_end) || test_end;
      if (passing && frame_end)
        dig_block_good <= frame_good;
      else if (test_end)
        dig_block_good <= test_good;
      dig_aligned     <= use_digitizer ? frame_aligned : timing_valid;
    end

  always_ff @(posedge clk) begin
    if (frame_passed) begin
      dig_bsn  <= frame_bsn;
      dig_sync <= frame_sync;
    end else if (test_start) begin
      dig_bsn  <= block_bsn;
      dig_sync <= block_sync;
    end
    dig_word_index <= passing ? frame_word_index : test_word_index;
    for (int i = 0; i < PORT_INPUTS; i++)
      dig_word[16*i +: 16] <= passing ? frame_word[16*i +: 16] : input_part[i] ^ word_part;
  end

endmodule
