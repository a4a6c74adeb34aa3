// DELAYF control of one mesh receiver: eye scan at training, then tracking
//
// The scan steps all four taps together from 0 to 126, two taps a step, and
// judges each step. A data lane step is good when characters came in its
// window, none had a code or disparity error, and the lane did not have to
// move its cut since the taps moved: crossing a bit boundary shifts the
// stream by one bit, which shows as a comma off the cut even where no sample
// is noisy. Runs of good steps are eyes, and each data lane takes the centre
// of the eye (at least MIN_EYE_STEPS long) closest to tap 64. The clock lane
// is sampled as data: each bit votes for one of the two phases of its 1010
// pattern, a step is clearly one phase when three quarters of the votes agree,
// and an edge lies midway between a step of one phase and the next step of
// the other. The clock lane takes the edge closest to tap 64. After the scan
// every lane walks to its tap. The lanes are judged one after the other on
// one shared datapath.
//
// While tracking is enabled, the clock lane votes over 64 character times
// (TRACK_CYCLES) and, when three quarters fall on one side of its edge, the
// clock lane and every data lane step one tap the same way. A correction of
// TRACK_LIMIT taps from the scan result gives track_limit and ends tracking
// until the next train_start.

module mesh_delay_control #(
  parameter int LEAD_CYCLES       = 256,
  parameter int SETTLE_CYCLES     = 16,
  parameter int WINDOW_CYCLES     = 128,
  parameter int STEPS             = 64,
  parameter int MIN_EYE_STEPS     = 8,
  parameter int TRACK_CYCLES      = 80,
  parameter int TRACK_LIMIT       = 24,
  parameter int CLOCK_SEEN_CYCLES = 320
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            train_start,
  input  logic            tracking_enable,

  input  logic            clock_valid,
  input  logic [7:0]      clock_word,
  input  logic [2:0]      lane_char_valid,
  input  logic [2:0]      lane_error,
  input  logic [2:0]      lane_jump,

  output logic [3:0]      delay_loadn,
  output logic [3:0]      delay_move,
  output logic [3:0]      delay_direction,
  output logic [3:0][6:0] taps = '0,

  output logic            scanning,
  output logic            lane_restart,
  output logic            scan_done,
  output logic            track_limit,
  output logic            clock_seen
);

  // Step and tap arithmetic below assumes two taps a step.
  localparam int STEP_TAPS  = 2;
  localparam int STEP_BITS  = $clog2(STEPS);
  localparam int COUNT_BITS = $clog2(LEAD_CYCLES + WINDOW_CYCLES + TRACK_CYCLES + 1);
  localparam int VOTE_BITS  = $clog2(WINDOW_CYCLES + TRACK_CYCLES + 1) + 3;
  localparam int CLOCK      = 3;

  localparam logic signed [6:0] LIMIT_UP   = 7'(TRACK_LIMIT - 1);
  localparam logic signed [6:0] LIMIT_DOWN = -7'(TRACK_LIMIT - 1);

  // clock lane votes and activity
  logic [3:0] votes_now = '0;
  logic       votes_valid;
  logic       clock_moving;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      votes_valid  <= 1'b0;
      clock_moving <= 1'b0;
    end else begin
      votes_valid  <= clock_valid;
      clock_moving <= clock_valid && clock_word != 8'h00 && clock_word != 8'hFF;
    end

  always_ff @(posedge clk)
    votes_now <= 4'($countones(clock_word ~^ 8'h55));

  logic [$clog2(CLOCK_SEEN_CYCLES + 1)-1:0] quiet;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      quiet <= $bits(quiet)'(CLOCK_SEEN_CYCLES);
    else if (clock_moving)
      quiet <= '0;
    else if (quiet != $bits(quiet)'(CLOCK_SEEN_CYCLES))
      quiet <= quiet + 1'b1;

  assign clock_seen = quiet != $bits(quiet)'(CLOCK_SEEN_CYCLES);

  // window measures
  // Each vote adds to two balances, one per phase: phase A holds while at
  // least three quarters of the votes (6 of 8 a word) agree with 0x55, phase B
  // while at most a quarter do. The phase flags are registered, so they follow
  // the balances by a cycle. Nothing here is read before the first clear.
  logic                 measure;
  logic                 watch;
  logic                 clear;
  logic                 counted = 1'b0;
  logic [VOTE_BITS-1:0] balance_a = '0;
  logic [VOTE_BITS-1:0] balance_b = '0;
  logic [2:0]           lane_seen = '0;
  logic [2:0]           lane_spoilt = '0;
  logic                 phase_a = 1'b0;
  logic                 phase_b = 1'b0;

  always_ff @(posedge clk) begin
    if (clear) begin
      counted     <= 1'b0;
      balance_a   <= '0;
      balance_b   <= '0;
      lane_seen   <= '0;
      lane_spoilt <= '0;
    end else begin
      if (measure && votes_valid) begin
        counted   <= 1'b1;
        balance_a <= balance_a + VOTE_BITS'(votes_now) - VOTE_BITS'(6);
        balance_b <= balance_b - VOTE_BITS'(votes_now) + VOTE_BITS'(2);
      end
      if (measure)
        lane_seen <= lane_seen | lane_char_valid;
      lane_spoilt <= lane_spoilt | (measure ? lane_error : '0) | (watch ? lane_jump : '0);
    end
    phase_a <= counted && !balance_a[VOTE_BITS-1];
    phase_b <= counted && !balance_b[VOTE_BITS-1];
  end

  // tap moves: direction first, then a MOVE pulse, which steps on its fall
  // Every move of the scan and of tracking takes all lanes the same way, so
  // one direction serves all four cells.
  logic       move_start;
  logic [3:0] move_mask;
  logic       move_down;
  logic [1:0] move_phase;
  logic [3:0] moving = '0;
  logic       move_busy;
  logic       load_taps;
  logic       direction;

  assign move_busy       = move_phase != 2'd0;
  assign delay_direction = {4{direction}};

  always_ff @(posedge clk)
    if (move_phase == 2'd0 && move_start)
      moving <= move_mask;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      move_phase <= '0;
      delay_move <= '0;
      direction  <= 1'b0;
    end else if (load_taps) begin
      move_phase <= '0;
      delay_move <= '0;
    end else
      case (move_phase)
        2'd0:
          if (move_start) begin
            move_phase <= 2'd1;
            direction  <= move_down;
          end
        2'd1: begin
          delay_move <= moving;
          move_phase <= 2'd2;
        end
        default: begin
          delay_move <= '0;
          move_phase <= 2'd0;
        end
      endcase

  // The sequence sits in S_LOAD throughout a reset, so the taps are cleared
  // at every clock edge of it, as the cells are by their LOADN.
  always_ff @(posedge clk)
    if (load_taps)
      taps <= '0;
    else if (move_phase == 2'd2)
      for (int lane = 0; lane < 4; lane++)
        if (moving[lane] && taps[lane] != (direction ? 7'd0 : 7'd127))
          taps[lane] <= taps[lane] + (direction ? 7'h7F : 7'h01);

  // sequence
  typedef enum logic [3:0] {
    S_LOAD, S_IDLE, S_LEAD, S_SETTLE, S_MEASURE, S_JUDGE, S_RANK, S_COMPARE,
    S_STEP, S_FINISH, S_CENTRE, S_DONE
  } state_t;

  state_t                state;
  logic [COUNT_BITS-1:0] count;
  logic [STEP_BITS-1:0]  step = '0;
  logic [1:0]            step_moves = '0;
  logic [1:0]            lane = '0;
  logic [1:0]            tap_index;
  logic                  scan_requested;
  logic                  last_step;

  assign last_step = step == STEP_BITS'(STEPS - 1);
  assign tap_index = lane == 2'(CLOCK) ? 2'd0 : lane + 2'd1;
  assign measure   = state == S_MEASURE || (state == S_DONE && count != '0);
  assign watch     = state == S_SETTLE || state == S_MEASURE;
  assign clear     = state == S_LEAD || state == S_STEP || (state == S_DONE && count == '0);

  // eyes of the data lanes and the edge of the clock lane
  logic [2:0]                in_run = '0;
  logic [2:0][STEP_BITS-1:0] run_start = '0;
  logic                      side_known = 1'b0;
  logic                      side_a = 1'b0;
  logic [STEP_BITS-1:0]      side_step = '0;
  logic                      candidate = 1'b0;
  logic [6:0]                candidate_tap = '0;
  logic                      closer = 1'b0;
  logic [3:0]                have = '0;
  logic [3:0][6:0]           targets = '0;
  logic                      edge_a_low = 1'b0;

  // the shared judge of lane `lane`
  logic                 good;
  logic [STEP_BITS-1:0] first;
  logic [STEP_BITS-1:0] last;

  assign good  = lane_seen[lane] && !lane_spoilt[lane];
  assign first = in_run[lane] ? run_start[lane] : step;
  assign last  = good ? step : step - 1'b1;

  // tracking
  logic              track_a = 1'b0;
  logic              track_b = 1'b0;
  logic              track_up;
  logic              track_room;
  logic              track_move;
  logic signed [6:0] correction = '0;
  logic              limit_hit;
  logic              window_full = 1'b0;

  assign track_up   = track_a ? edge_a_low : !edge_a_low;
  assign track_room = track_up ? (taps[0] != 7'd127 && taps[1] != 7'd127 && taps[2] != 7'd127 && taps[3] != 7'd127)
                               : (taps[0] != 7'd0 && taps[1] != 7'd0 && taps[2] != 7'd0 && taps[3] != 7'd0);
  assign track_move = state == S_DONE && count == COUNT_BITS'(1) && (track_a || track_b) &&
                      tracking_enable && !limit_hit && !move_busy;

  always_comb begin
    move_start = 1'b0;
    move_mask  = '0;
    move_down  = 1'b0;
    load_taps  = state == S_LOAD;
    case (state)
      S_STEP: begin
        move_start = !move_busy && step_moves != 2'(STEP_TAPS);
        move_mask  = '1;
      end
      // the scan leaves every tap at 126, at or above every target
      S_CENTRE: begin
        for (int index = 0; index < 4; index++)
          move_mask[index] = taps[index] != targets[index];
        move_down  = 1'b1;
        move_start = !move_busy;
      end
      S_DONE: begin
        move_start = track_move && track_room;
        move_mask  = '1;
        move_down  = !track_up;
      end
      default: ;
    endcase
  end

  // sequence state
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state          <= S_LOAD;
      count          <= '0;
      scan_requested <= 1'b0;
      scan_done      <= 1'b0;
      lane_restart   <= 1'b0;
      delay_loadn    <= '0;
      limit_hit      <= 1'b0;
      track_limit    <= 1'b0;
    end else begin
      lane_restart <= train_start;
      track_limit  <= 1'b0;

      if (train_start) begin
        state          <= S_LOAD;
        count          <= '0;
        scan_requested <= 1'b1;
        scan_done      <= 1'b0;
        limit_hit      <= 1'b0;
        delay_loadn    <= '0;
      end else
        case (state)
          S_LOAD: begin
            delay_loadn <= '0;
            count       <= count + 1'b1;
            if (count == COUNT_BITS'(3)) begin
              delay_loadn <= '1;
              count       <= '0;
              state       <= scan_requested ? S_LEAD : S_IDLE;
            end
          end

          S_IDLE: ;

          S_LEAD: begin
            count <= count + 1'b1;
            if (count == COUNT_BITS'(LEAD_CYCLES - 1)) begin
              count <= '0;
              state <= S_SETTLE;
            end
          end

          S_SETTLE: begin
            count <= count + 1'b1;
            if (count == COUNT_BITS'(SETTLE_CYCLES - 1)) begin
              count <= '0;
              state <= S_MEASURE;
            end
          end

          S_MEASURE: begin
            count <= count + 1'b1;
            if (count == COUNT_BITS'(WINDOW_CYCLES - 1)) begin
              count <= '0;
              state <= S_JUDGE;
            end
          end

          S_JUDGE: state <= S_RANK;

          S_RANK: state <= S_COMPARE;

          S_COMPARE:
            if (lane != 2'(CLOCK))
              state <= S_JUDGE;
            else
              state <= last_step ? S_FINISH : S_STEP;

          S_STEP:
            if (!move_start && !move_busy && step_moves == 2'(STEP_TAPS))
              state <= S_SETTLE;

          // a scan without an eye on every data lane and a clock edge starts again
          S_FINISH:
            if (&have) begin
              state <= S_CENTRE;
            end else begin
              count <= '0;
              state <= S_LOAD;
            end

          S_CENTRE:
            if (move_start && move_mask == '0) begin
              state        <= S_DONE;
              scan_done    <= 1'b1;
              lane_restart <= 1'b1;
              count        <= '0;
            end

          // tracking windows: votes are cleared at count 0 and judged at count 1
          S_DONE: begin
            count <= count == COUNT_BITS'(TRACK_CYCLES - 1) ? '0 : count + 1'b1;
            if (track_move)
              if (!track_room || correction == (track_up ? LIMIT_UP : LIMIT_DOWN)) begin
                limit_hit   <= 1'b1;
                track_limit <= 1'b1;
              end
          end

          default: state <= S_LOAD;
        endcase
    end

  // scan and tracking data
  // No reset: S_LOAD clears what the scan reads, S_CENTRE what tracking
  // reads, and the rest is written before it is read.
  always_ff @(posedge clk)
    if (!train_start)
      case (state)
        S_LOAD:
          if (count == COUNT_BITS'(3)) begin
            step       <= '0;
            in_run     <= '0;
            have       <= '0;
            side_known <= 1'b0;
          end

        S_MEASURE: lane <= '0;

        // a data lane's run that ends here, or a clock edge, is a candidate
        S_JUDGE:
          if (lane == 2'(CLOCK)) begin
            candidate     <= side_known && ((phase_a && !side_a) || (phase_b && side_a));
            candidate_tap <= 7'(side_step) + 7'(step);
            if (phase_a || phase_b) begin
              side_known <= 1'b1;
              side_a     <= phase_a;
              side_step  <= step;
            end
          end else begin
            candidate     <= ((in_run[lane] && !good) || (good && last_step)) &&
                             last - first >= STEP_BITS'(MIN_EYE_STEPS - 1);
            candidate_tap <= 7'(first) + 7'(last);
            if (good && !in_run[lane])
              run_start[lane] <= step;
            in_run[lane] <= good;
          end

        // A lane's candidates come in rising tap order, so a new one is closer
        // to tap 64 than the one kept exactly when the two add up to less
        // than 128. A tie keeps the first.
        S_RANK: closer <= !have[tap_index] || 8'(candidate_tap) + 8'(targets[tap_index]) < 8'd128;

        S_COMPARE: begin
          if (candidate && closer) begin
            have[tap_index]      <= 1'b1;
            targets[tap_index]   <= candidate_tap;
            if (lane == 2'(CLOCK))
              edge_a_low <= !side_a;
          end
          lane       <= lane + 1'b1;
          step_moves <= '0;
        end

        S_STEP:
          if (move_start)
            step_moves <= step_moves + 1'b1;
          else if (!move_busy && step_moves == 2'(STEP_TAPS))
            step <= step + 1'b1;

        S_CENTRE:
          if (move_start && move_mask == '0) begin
            correction  <= '0;
            window_full <= 1'b0;
          end

        S_DONE: begin
          if (count == COUNT_BITS'(TRACK_CYCLES - 1))
            window_full <= 1'b1;
          if (count == '0) begin
            track_a <= phase_a && window_full;
            track_b <= phase_b && window_full;
          end
          if (track_move && track_room)
            correction <= correction + (track_up ? 7'sd1 : -7'sd1);
        end

        default: ;
      endcase

  assign scanning = state == S_LEAD || state == S_SETTLE || state == S_MEASURE || state == S_JUDGE ||
                    state == S_RANK || state == S_COMPARE || state == S_STEP || state == S_FINISH;

endmodule
