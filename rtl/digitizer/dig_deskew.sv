// Lane deskew and character decoding of one digitizer port
//
// Between frames every lane takes characters on its own and discards idles.
// A lane whose next character is K27.7 waits there until all lanes show
// K27.7, so the skew ends up as extra FIFO level on the early lanes. The frame
// is then taken in lockstep, one character time whenever every lane has one,
// until its last character time. Characters are decoded one cycle after they
// are taken, and the decoded character times go out with their index in the
// frame.

module dig_deskew #(
  parameter int LANES       = 5,
  parameter int FRAME_CHARS = 312,
  parameter int SKEW_WAIT   = 12,
  parameter int STALL_WAIT  = 8,
  // one frame in link_clk cycles: FRAME_CHARS characters at 0.8 a cycle
  parameter int LATE_WAIT   = (FRAME_CHARS * 5 + 3) / 4
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic [LANES-1:0][9:0]       fifo_data,
  input  logic [LANES-1:0]            fifo_empty,
  output logic [LANES-1:0]            fifo_read,

  output logic                        char_valid,
  output logic [8:0]                  char_index,
  output logic [LANES-1:0][7:0]       char_data = '0,
  output logic [LANES-1:0]            char_control,
  output logic [LANES-1:0]            char_error,
  output logic                        frame_abort,

  output logic                        deskewed,
  output logic                        deskew_error,
  output logic                        code_error
);

  function automatic logic [9:0] from_table(input logic [9:0] written);
    for (int i = 0; i < 10; i++)
      from_table[i] = written[9-i];
  endfunction

  localparam logic [9:0] K27_7_MINUS = from_table(10'b110110_1000);
  localparam logic [9:0] K27_7_PLUS  = from_table(10'b001001_0111);

  // two-entry buffer per lane
  // The FIFO read enable depends only on the buffer fill, so the FIFO's empty
  // flag and the lockstep decision across lanes never share a path.
  logic [LANES-1:0][9:0] head         = '0;
  logic [LANES-1:0][9:0] second       = '0;
  logic [LANES-1:0]      head_start   = '0;
  logic [LANES-1:0]      second_start = '0;
  logic [LANES-1:0]      fifo_start;
  logic [LANES-1:0][1:0] held;
  logic [LANES-1:0]      empty;
  logic [LANES-1:0]      pop;
  logic [LANES-1:0]      arrive;

  always_comb
    for (int lane = 0; lane < LANES; lane++) begin
      fifo_read[lane] = held[lane] != 2'd2;
      arrive[lane]    = fifo_read[lane] && !fifo_empty[lane];
      empty[lane]     = held[lane] == 2'd0;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      held <= '0;
    else
      for (int lane = 0; lane < LANES; lane++)
        held[lane] <= held[lane] + 2'(arrive[lane]) - 2'(pop[lane]);

  // K27.7 is recognized on the way in, so the lockstep decision starts from
  // one flag per lane
  always_comb
    for (int lane = 0; lane < LANES; lane++)
      fifo_start[lane] = fifo_data[lane] == K27_7_MINUS || fifo_data[lane] == K27_7_PLUS;

  always_ff @(posedge clk)
    for (int lane = 0; lane < LANES; lane++) begin
      if (pop[lane] && held[lane] == 2'd2) begin
        head[lane]       <= second[lane];
        head_start[lane] <= second_start[lane];
      end else if (pop[lane] || held[lane] == 2'd0) begin
        head[lane]       <= fifo_data[lane];
        head_start[lane] <= fifo_start[lane];
      end
      if (held[lane] == 2'd1 && !pop[lane]) begin
        second[lane]       <= fifo_data[lane];
        second_start[lane] <= fifo_start[lane];
      end
    end

  // pop control
  logic                          in_frame;
  logic [8:0]                    index      = 9'd1;
  logic [$clog2(SKEW_WAIT+1)-1:0]  skew_wait  = '0;
  logic [$clog2(STALL_WAIT+1)-1:0] stall_wait = '0;
  logic [LANES-1:0]              at_start;
  logic                          all_ready;
  logic                          frame_step;
  logic                          skew_timeout;
  logic                          stall_timeout;

  // A lane left out of a frame lost to a skew timeout is marked late, and
  // its K27.7 of that frame is dropped as it comes, without a wait of its
  // own. A K27.7 on a lane that is not marked belongs to the next frame, so
  // it voids the marks in its own cycle. The marks end one frame length
  // after the timeout, so a lane whose K27.7 of the lost frame never came
  // (another code-group in its place, or no lock) waits for the next frame
  // as usual.
  logic [LANES-1:0] start_shown;
  logic [LANES-1:0] late;
  logic             start_in_time;
  logic [$clog2(LATE_WAIT+1)-1:0] late_wait;
  logic             late_over;

  assign start_shown   = ~empty & head_start;
  assign start_in_time = |(start_shown & ~late);
  assign at_start      = start_in_time ? start_shown : '0;
  assign late_over     = late_wait == $bits(late_wait)'(LATE_WAIT);

  always_ff @(posedge clk or posedge rst)
    if (rst)
      late <= '0;
    else if (skew_timeout)
      late <= ~at_start;
    else if (start_in_time || late_over)
      late <= '0;
    else
      late <= late & ~start_shown;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      late_wait <= '0;
    else if (skew_timeout || !(|late))
      late_wait <= '0;
    else
      late_wait <= late_wait + 1'b1;

  assign all_ready     = ~|empty;
  assign frame_step    = in_frame ? all_ready : &at_start;
  assign skew_timeout  = !in_frame && |at_start && !(&at_start) && skew_wait == $bits(skew_wait)'(SKEW_WAIT);
  assign stall_timeout = in_frame && !all_ready && stall_wait == $bits(stall_wait)'(STALL_WAIT);

  always_comb
    if (frame_step)
      pop = '1;
    else if (in_frame)
      pop = '0;
    else if (skew_timeout)
      pop = ~empty;
    else
      pop = ~empty & ~at_start;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_frame     <= 1'b0;
      deskewed     <= 1'b0;
      deskew_error <= 1'b0;
    end else begin
      deskew_error <= skew_timeout || stall_timeout;

      if (skew_timeout || stall_timeout)
        deskewed <= 1'b0;

      if (stall_timeout)
        in_frame <= 1'b0;
      else if (frame_step && !in_frame)
        in_frame <= 1'b1;
      else if (frame_step && index == 9'(FRAME_CHARS - 1))
        in_frame <= 1'b0;

      if (frame_step && !in_frame)
        deskewed <= 1'b1;
    end

  // The wait counters and the index act only through in_frame and the
  // lane flags, which are held in reset, so they take the reset with their
  // own clears.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    if (rst || in_frame || !(|at_start) || frame_step || skew_timeout)
      skew_wait <= '0;
    else
      skew_wait <= skew_wait + 1'b1;

    if (rst || !in_frame || all_ready || stall_timeout)
      stall_wait <= '0;
    else
      stall_wait <= stall_wait + 1'b1;

    if (rst || (frame_step && !in_frame))
      index <= 9'd1;
    else if (frame_step && in_frame && index != 9'(FRAME_CHARS - 1) && !stall_timeout)
      index <= index + 1'b1;
  end
  /* verilator lint_on SYNCASYNCNET */

  // popped characters
  logic [LANES-1:0][9:0] popped_code;
  logic [LANES-1:0]      popped;
  logic                  popped_step;
  logic [8:0]            popped_index;
  logic                  popped_abort;

  // popped_code is reset only to keep synthesis from folding it into the
  // decoder's 6b table as a registered ROM. That fold put the table behind
  // the pop decision and left link_clk at about 100 MHz on grade 7.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      popped_code <= '0;
    else
      for (int lane = 0; lane < LANES; lane++)
        if (pop[lane])
          popped_code[lane] <= head[lane];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      popped       <= '0;
      popped_step  <= 1'b0;
      popped_index <= '0;
      popped_abort <= 1'b0;
    end else begin
      popped       <= pop;
      popped_step  <= frame_step;
      popped_index <= in_frame ? index : 9'd0;
      popped_abort <= stall_timeout;
    end

  // decode with running disparity per lane
  // The first character after reset sets the disparity without a check, so a
  // restart never counts an error.
  logic [LANES-1:0]      disparity;
  logic [LANES-1:0]      disparity_known;
  logic [LANES-1:0]      disparity_fault;
  logic [LANES-1:0]      disparity_next;
  logic [LANES-1:0][7:0] decoded_data;
  logic [LANES-1:0]      decoded_control;
  logic [LANES-1:0]      decoded_code_error;
  logic [LANES-1:0]      decoded_disparity_error;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    dig_decode_8b10b decoder (
      .code            (popped_code[lane]),
      .disparity_in    (disparity[lane]),
      .data            (decoded_data[lane]),
      .control         (decoded_control[lane]),
      .code_error      (decoded_code_error[lane]),
      .disparity_error (decoded_disparity_error[lane]),
      .disparity_out   (disparity_next[lane])
    );
  end

  assign disparity_fault = decoded_disparity_error & disparity_known;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      disparity       <= '0;
      disparity_known <= '0;
      char_valid   <= 1'b0;
      char_index   <= '0;
      char_control <= '0;
      char_error   <= '0;
      frame_abort  <= 1'b0;
      code_error   <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++)
        if (popped[lane]) begin
          disparity[lane]       <= disparity_next[lane];
          disparity_known[lane] <= 1'b1;
        end
      char_valid   <= popped_step;
      char_index   <= popped_index;
      char_control <= decoded_control;
      char_error   <= decoded_code_error | disparity_fault;
      frame_abort  <= popped_abort;
      code_error   <= |(popped & (decoded_code_error | disparity_fault));
    end

  always_ff @(posedge clk)
    char_data <= decoded_data;

endmodule
