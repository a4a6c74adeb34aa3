// Link state machine, handshake flags and timing takeover
//
// The link trains once the forwarded clock has been seen for 256 character
// times, is aligned once the lanes are ready and a good training message
// from the expected peer has arrived, and runs once the peer's ready and ack
// flags are both set, our timing is valid and the peer's latest message
// agrees with our timing. The flags come from credit sets as well as from
// messages, so they reach us in every state of the peer. Faults in aligned
// and running take the link down, and a peer whose ready falls sends a
// running link back to aligned.

module mesh_train
  import node_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic        retrain,
  input  logic [1:0]  expected_peer,

  // front end
  input  logic        tx_take,
  input  logic        rx_char_valid,
  input  logic        rx_clock_seen,
  input  logic        rx_lanes_ready,
  input  logic        track_limit,
  input  logic        code_error_event,
  output logic        train_start,
  output logic        tracking_enable,

  // parsed credit sets and messages
  input  logic        credit_valid,
  input  logic [1:0]  credit_source,
  input  logic [7:0]  credit_flags,
  input  logic        message_end,
  input  logic        message_good,
  input  logic [24:0][7:0] message_header,

  // local timing
  input  logic        timing_valid,
  input  logic        timing_from_host,
  input  logic [63:0] next_sync_bsn,
  input  logic [5:0]  deadline,
  input  logic [23:0] blocks_per_sync,

  output logic [1:0]  state,
  output logic        own_ready,
  output logic        peer_ready,
  output logic        peer_ack,
  output logic [1:0]  peer_node_seen,
  output logic        link_down_event,
  output logic        mismatch_event,
  output logic        takeover_message,

  output logic        peer_load,
  output logic [63:0] peer_next_sync_bsn = '0,
  output logic [23:0] peer_blocks_per_sync,
  output logic [5:0]  peer_deadline = '0
);

  localparam logic [1:0] DOWN     = 2'd0;
  localparam logic [1:0] TRAINING = 2'd1;
  localparam logic [1:0] ALIGNED  = 2'd2;
  localparam logic [1:0] RUNNING  = 2'd3;

  // value >= limit for a constant limit, built from the bits so that it
  // maps to LUTs rather than to a carry chain
  function automatic logic at_least(input logic [31:0] value, input logic [31:0] limit);
    logic result;
    result = 1'b1;
    for (int i = 0; i < 32; i++)
      result = limit[i] ? value[i] && result : value[i] || result;
    return result;
  endfunction

  localparam int TRAINING_CYCLES = 64 * LINK_BLOCK_CYCLES;

  // received message fields
  logic        message_peer;
  logic [1:0]  message_source;
  logic [7:0]  message_flags;
  logic [63:0] message_next_sync;
  logic [5:0]  message_deadline;
  logic [23:0] message_bps;
  logic        message_agrees;
  logic        message_like_load;

  assign message_source    = message_header[0][1:0];
  assign message_flags     = message_header[1];
  assign message_next_sync = message_header[11:4];
  assign message_deadline  = message_header[20][5:0];
  assign message_bps       = message_header[23:21];
  assign message_peer      = message_end && message_good && message_source == expected_peer;

  assign message_agrees    = message_flags[0] && timing_valid && message_next_sync == next_sync_bsn &&
                             message_deadline == deadline && message_bps == blocks_per_sync;
  // The same next sync BSN as the load or the one after, found from their
  // difference, which must be 0 or blocks_per_sync.
  logic [63:0] sync_step;

  assign sync_step         = message_next_sync - peer_next_sync_bsn;
  assign message_like_load = message_deadline == peer_deadline && message_bps == peer_blocks_per_sync &&
                             sync_step[63:24] == '0 &&
                             (sync_step[23:0] == '0 || sync_step[23:0] == peer_blocks_per_sync);

  assign takeover_message  = message_peer && message_flags[0] && !timing_valid && !timing_from_host;

  logic credit_peer;

  assign credit_peer = credit_valid && credit_source == expected_peer;

  // handshake
  logic message_seen;
  logic peer_agrees;
  logic load_taken;

  // Ready also needs the peer's latest message to agree with our timing.
  // Without that, an end that turns running stops sending messages while its
  // peer may still hold one that disagrees, and the peer never follows.
  assign own_ready       = rx_lanes_ready && message_seen && timing_valid && peer_agrees;
  assign tracking_enable = state == ALIGNED || state == RUNNING;

  // fault checks
  logic [8:0]  clock_run;
  logic [14:0] training_time;
  logic [10:0] credit_silence;
  logic [9:0]  code_window;
  logic [3:0]  code_errors;
  logic        char_counted;
  logic        code_fault;
  logic        credit_fault;
  logic        fault;

  assign code_fault   = code_errors > 4'd8;
  assign credit_fault = (state == RUNNING && at_least(32'(credit_silence), 2 * LINK_BLOCK_CYCLES)) ||
                        (state == ALIGNED && at_least(32'(credit_silence), 4 * LINK_BLOCK_CYCLES));
  assign fault        = (state == ALIGNED || state == RUNNING) &&
                        (code_fault || credit_fault || track_limit || !rx_lanes_ready);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state           <= DOWN;
      train_start     <= 1'b0;
      link_down_event <= 1'b0;
      clock_run       <= '0;
      training_time   <= '0;
      credit_silence  <= '0;
      code_window     <= '0;
      code_errors     <= '0;
      message_seen    <= 1'b0;
      peer_agrees     <= 1'b0;
      peer_ready      <= 1'b0;
      peer_ack        <= 1'b0;
      peer_node_seen  <= '0;
      char_counted    <= 1'b0;
    end else begin
      train_start     <= 1'b0;
      link_down_event <= 1'b0;
      char_counted    <= rx_char_valid;

      // peer flags from credit sets and messages
      if (credit_valid) peer_node_seen <= credit_source;
      if (message_end && message_good) peer_node_seen <= message_source;
      if (credit_peer) begin
        peer_ready <= credit_flags[2];
        peer_ack   <= credit_flags[3];
      end
      if (message_peer) begin
        peer_ready   <= message_flags[1];
        peer_ack     <= message_flags[3];
        peer_agrees  <= message_agrees;
        message_seen <= 1'b1;
      end

      if (credit_peer || state != ALIGNED && state != RUNNING) credit_silence <= '0;
      else if (credit_silence != '1) credit_silence <= credit_silence + 1'b1;

      if (state != ALIGNED && state != RUNNING) begin
        code_window <= '0;
        code_errors <= '0;
      end else if (char_counted) begin
        // The error flag comes from the parser's input register, a cycle after
        // its character, so the window counts characters a cycle late too.
        // Counted in the cycle of rx_char_valid, an error was lost whenever
        // the next character did not follow at once.
        code_window <= code_window + 1'b1;
        if (code_window == '1) code_errors <= 4'(code_error_event);
        else if (code_error_event && !code_fault) code_errors <= code_errors + 1'b1;
      end

      if (state == DOWN && rx_clock_seen) begin
        if (tx_take && clock_run != 9'd256) clock_run <= clock_run + 1'b1;
      end else begin
        clock_run <= '0;
      end

      if (state == TRAINING) training_time <= training_time + 1'b1;
      else                   training_time <= '0;

      // state
      if (!enable || retrain || fault ||
          (state == TRAINING && training_time == 15'(TRAINING_CYCLES - 1))) begin
        if (state != DOWN) link_down_event <= 1'b1;
        state <= DOWN;
      end else
        case (state)
          DOWN:
            if (clock_run == 9'd256) begin
              state       <= TRAINING;
              train_start <= 1'b1;
            end
          TRAINING:
            if (rx_lanes_ready && message_seen) state <= ALIGNED;
          ALIGNED:
            if (peer_ready && peer_ack && timing_valid && peer_agrees) state <= RUNNING;
          default:
            if (!peer_ready || !own_ready) state <= ALIGNED;
        endcase

      // Everything learnt from the peer is forgotten in down and at a new
      // training start, so old flags cannot move a retrained link on.
      if (state == DOWN) begin
        message_seen <= 1'b0;
        peer_agrees  <= 1'b0;
        peer_ready   <= 1'b0;
        peer_ack     <= 1'b0;
      end
    end

  // timing takeover
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      load_taken           <= 1'b0;
      peer_load            <= 1'b0;
      mismatch_event       <= 1'b0;
      peer_blocks_per_sync <= '0;
    end else begin
      peer_load      <= 1'b0;
      mismatch_event <= 1'b0;

      if (timing_valid) load_taken <= 1'b0;

      if (message_peer && message_flags[0]) begin
        if (timing_valid) begin
          mismatch_event <= !message_agrees;
        end else if (load_taken && !message_like_load) begin
          mismatch_event <= 1'b1;
        end else if (!timing_from_host) begin
          load_taken           <= 1'b1;
          peer_load            <= 1'b1;
          peer_blocks_per_sync <= message_bps;
        end
      end
    end

  // The other offered fields are data, read only with peer_load or load_taken.
  always_ff @(posedge clk)
    if (message_peer && message_flags[0] && !timing_valid && !(load_taken && !message_like_load) &&
        !timing_from_host) begin
      peer_next_sync_bsn <= message_next_sync;
      peer_deadline      <= message_deadline;
    end

endmodule
