// Deskew of the three mesh data lanes on shared control characters
//
// Each lane writes its decoded characters into a small FIFO. Until the lanes
// are in lockstep, every lane drops characters up to its next marker (K27.7,
// K28.1, K23.7 or K29.7, which the transmitter sends on all lanes in one
// character time) and waits there; when all heads show the same marker the
// lanes are taken in lockstep. A marker is dropped once it is more than
// SKEW_WAIT cycles past its arrival in the FIFO. We count from arrival rather
// than from reaching the head, so a marker held up behind another one cannot
// wait for a partner that is really a marker period later. Markers of one kind
// must then lie more than 2 * SKEW_WAIT cycles apart to be unambiguous.
//
// Every character time taken in lockstep is checked: on every lane without an
// error it must be a data byte, or the same control character. The lockstep
// counts as deskewed after CONFIRM_TIMES such character times in a row. Any
// disagreement before that, or LOSE_TIMES in a row once deskewed, empties the
// FIFOs and starts the search again. Emptying them matters because after a
// wrong lockstep the lanes stand a marker period apart, and a search from
// there would find the same wrong pair of markers again.

module mesh_deskew #(
  parameter int LANES         = 3,
  parameter int SKEW_WAIT     = 4,
  parameter int LOSE_TIMES    = 4,
  parameter int CONFIRM_TIMES = 16
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  clear,

  input  logic [LANES-1:0]      lane_valid,
  input  logic [LANES-1:0][7:0] lane_data,
  input  logic [LANES-1:0]      lane_control,
  input  logic [LANES-1:0]      lane_error,

  output logic                  char_valid,
  output logic [LANES-1:0]      char_control = '0,
  output logic [LANES-1:0][7:0] char_data = '0,
  output logic [LANES-1:0]      char_error = '0,
  output logic                  deskewed
);

  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K28_1 = 8'h3C;
  localparam logic [7:0] K23_7 = 8'hF7;
  localparam logic [7:0] K29_7 = 8'hFD;

  // lane FIFOs: arrival time, marker, marker number, error, control, data
  // Outside lockstep a head leaves at the latest SKEW_WAIT + 1 cycles after
  // its arrival: a data head leaves at once, a marker when it is old, and at
  // most one character arrives a cycle, so the head behind it has waited no
  // longer. Every lockstep ends with the FIFOs emptied. The arrival time is
  // therefore kept only modulo a power of two above SKEW_WAIT + 1.
  localparam int STAMP_BITS = $clog2(SKEW_WAIT + 2);
  localparam int WIDTH      = STAMP_BITS + 13;

  // reset at a clock edge, because it is written to RAM
  logic [STAMP_BITS-1:0] now = '0;

  always_ff @(posedge clk)
    if (rst) now <= '0;
    else     now <= now + 1'b1;

  logic [LANES-1:0][WIDTH-1:0] entry;
  logic [LANES-1:0][WIDTH-1:0] head;
  logic [LANES-1:0]            empty;
  logic [LANES-1:0]            pop;
  logic                        flush;

  always_comb
    for (int lane = 0; lane < LANES; lane++) begin
      logic       marker;
      logic [1:0] number;
      marker = lane_control[lane] && !lane_error[lane] &&
               (lane_data[lane] == K27_7 || lane_data[lane] == K28_1 ||
                lane_data[lane] == K23_7 || lane_data[lane] == K29_7);
      number = lane_data[lane] == K27_7 ? 2'd0 :
               lane_data[lane] == K28_1 ? 2'd1 :
               lane_data[lane] == K23_7 ? 2'd2 : 2'd3;
      entry[lane] = {now, marker, number, lane_error[lane], lane_control[lane], lane_data[lane]};
    end

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    mesh_lane_fifo #(
      .WIDTH     (WIDTH),
      .ADDR_BITS (4)
    ) characters (
      .clk        (clk),
      .rst        (rst),
      .clear      (clear || flush),
      .write      (lane_valid[lane]),
      .write_data (entry[lane]),
      .read       (pop[lane]),
      .head       (head[lane]),
      .empty      (empty[lane]),
      .full       ()
    );
  end

  // lockstep decision
  logic [LANES-1:0] head_marker;
  logic [LANES-1:0] head_old;
  logic             same_marker;
  logic             all_marker;
  logic             all_ready;

  logic [$clog2(LOSE_TIMES + 1)-1:0] mismatches;
  logic [$clog2(CONFIRM_TIMES + 1)-1:0] confirms;
  logic                              lockstep;

  always_comb begin
    same_marker = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      head_marker[lane] = !empty[lane] && head[lane][12];
      head_old[lane]    = STAMP_BITS'(now - head[lane][WIDTH-1:13]) > STAMP_BITS'(SKEW_WAIT);
      if (head[lane][11:10] != head[0][11:10])
        same_marker = 1'b0;
    end
  end

  assign all_marker = &head_marker && same_marker && ~|head_old;
  assign all_ready  = ~|empty;

  always_comb
    if (lockstep)
      pop = all_ready ? '1 : '0;
    else if (all_marker)
      pop = '1;
    else
      pop = ~empty & (~head_marker | head_old);

  // lockstep check, one cycle behind the pop
  logic popped_step;
  logic agree;

  always_comb begin
    agree = 1'b1;
    for (int i = 0; i < LANES; i++)
      for (int j = i + 1; j < LANES; j++)
        if (!char_error[i] && !char_error[j] &&
            (char_control[i] != char_control[j] || (char_control[i] && char_data[i] != char_data[j])))
          agree = 1'b0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      lockstep    <= 1'b0;
      deskewed    <= 1'b0;
      mismatches  <= '0;
      confirms    <= '0;
      popped_step <= 1'b0;
      char_valid  <= 1'b0;
      flush       <= 1'b0;
    end else if (clear || flush) begin
      lockstep    <= 1'b0;
      deskewed    <= 1'b0;
      mismatches  <= '0;
      confirms    <= '0;
      popped_step <= 1'b0;
      char_valid  <= 1'b0;
      flush       <= 1'b0;
    end else begin
      popped_step <= lockstep && all_ready;
      char_valid  <= lockstep && all_ready && deskewed;

      if (!lockstep) begin
        mismatches <= '0;
        confirms   <= '0;
        deskewed   <= 1'b0;
        if (all_marker)
          lockstep <= 1'b1;
      end else if (popped_step) begin
        if (agree) begin
          mismatches <= '0;
          if (!deskewed) begin
            confirms <= confirms + 1'b1;
            if (confirms == $bits(confirms)'(CONFIRM_TIMES - 1))
              deskewed <= 1'b1;
          end
        end else if (!deskewed || mismatches == $bits(mismatches)'(LOSE_TIMES - 1)) begin
          lockstep <= 1'b0;
          deskewed <= 1'b0;
          flush    <= 1'b1;
        end else begin
          mismatches <= mismatches + 1'b1;
        end
      end
    end

  // output
  always_ff @(posedge clk)
    for (int lane = 0; lane < LANES; lane++) begin
      char_error[lane]   <= head[lane][9];
      char_control[lane] <= head[lane][8];
      char_data[lane]    <= head[lane][7:0];
    end

endmodule
