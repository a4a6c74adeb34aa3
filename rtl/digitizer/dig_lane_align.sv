// Bit alignment and 4:10 gearbox of one digitizer lane
//
// Four bits arrive per dig_clk cycle and are kept in a short history, oldest
// bit lowest. The next character starts at history index char_start, which
// stays between 3 and 13, so characters are only ever cut from positions 3 to
// 6. While hunting, the cut slips by one bit at the 512th character in a row
// without a K28.5 (HUNT_CHARACTERS + 1), which is longer than a frame, so all
// ten positions are tried in turn. LOCK_COMMAS commas in a row at the cut give
// lock, and lock is dropped at the 512th character without one.

module dig_lane_align #(
  parameter int LOCK_COMMAS     = 4,
  parameter int HUNT_CHARACTERS = 511
) (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] bits,
  output logic       char_valid = 1'b0,
  output logic [9:0] char_code  = '0,
  output logic       locked
);

  localparam logic [9:0] K28_5_MINUS = 10'b0101111100;
  localparam logic [9:0] K28_5_PLUS  = 10'b1010000011;

  logic [3:0]  bits_in = '0;
  logic [15:3] history = '0;

  always_ff @(posedge clk) begin
    bits_in <= bits;
    history <= {bits_in, history[15:7]};
  end

  // gearbox
  logic [3:0] char_start;
  logic       emit;
  logic       slip;

  assign emit = char_start < 4'd7;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      char_start <= 4'd3;
    else
      char_start <= (emit ? char_start + 4'd6 : char_start - 4'd4) + 4'(slip);

  // The cut character is checked one cycle later, from the output register.
  logic char_cut;
  logic comma;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      char_cut <= 1'b0;
    else
      char_cut <= emit;

  always_ff @(posedge clk)
    if (emit)
      unique case (char_start[1:0])
        2'd3: char_code <= history[12:3];
        2'd0: char_code <= history[13:4];
        2'd1: char_code <= history[14:5];
        2'd2: char_code <= history[15:6];
      endcase

  // The comma match is registered once more to keep the compare off the
  // path into the lock counters and the gearbox slip.
  logic char_checked;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      comma        <= 1'b0;
      char_checked <= 1'b0;
    end else begin
      comma        <= char_cut && (char_code == K28_5_MINUS || char_code == K28_5_PLUS);
      char_checked <= char_cut;
    end

  // lock
  // The hunt count is a 9-bit XNOR shift register (x^9 + x^5 + 1), which
  // needs no carry chain. It starts from zero, and its limit is the state
  // that HUNT_CHARACTERS - 1 steps reach.
  localparam int QUIET_BITS = 9;

  function automatic logic [QUIET_BITS-1:0] quiet_step(input logic [QUIET_BITS-1:0] state);
    return {state[QUIET_BITS-2:0], ~(state[8] ^ state[4])};
  endfunction

  function automatic logic [QUIET_BITS-1:0] quiet_state(input int steps);
    logic [QUIET_BITS-1:0] state;
    state = '0;
    for (int i = 0; i < steps; i++)
      state = quiet_step(state);
    return state;
  endfunction

  // the count must not come back to zero before the limit
  function automatic bit quiet_period_ok();
    logic [QUIET_BITS-1:0] state;
    state = '0;
    for (int steps = 1; steps < HUNT_CHARACTERS; steps++) begin
      state = quiet_step(state);
      if (state == '0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  if (!quiet_period_ok()) begin : quiet_check
    $error("hunt count repeats before HUNT_CHARACTERS");
  end

  logic [$clog2(LOCK_COMMAS+1)-1:0] good_commas;
  logic [QUIET_BITS-1:0]            quiet_characters;
  logic                             quiet_limit;

  assign slip = !locked && char_checked && !comma && quiet_limit;

  // quiet_limit is a register that is set as the count steps onto
  // HUNT_CHARACTERS, so the count's compare stays off the path into lock
  // and slip.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      locked      <= 1'b0;
      good_commas <= '0;
    end else if (comma) begin
      if (!locked) begin
        good_commas <= good_commas + 1'b1;
        if (good_commas == $bits(good_commas)'(LOCK_COMMAS - 1))
          locked <= 1'b1;
      end
    end else if (char_checked && quiet_limit) begin
      good_commas <= '0;
      locked      <= 1'b0;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      quiet_characters <= '0;
      quiet_limit      <= 1'b0;
    end else if (comma || (char_checked && quiet_limit)) begin
      quiet_characters <= '0;
      quiet_limit      <= 1'b0;
    end else if (char_checked) begin
      quiet_characters <= quiet_step(quiet_characters);
      quiet_limit      <= quiet_characters == quiet_state(HUNT_CHARACTERS - 1);
    end

  // The write enable of the character FIFO RAM is cleared synchronously.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk)
    if (rst)
      char_valid <= 1'b0;
    else
      char_valid <= emit && locked;
  /* verilator lint_on SYNCASYNCNET */

endmodule
