// Registers, counters and input delay control of one digitizer port
//
// Every access is answered in the cycle after cfg_valid. The lane delays are
// stepped toward their written targets one tap every four cycles, all lanes
// together, and the reset holds LOADN low so that every DELAYF goes back to
// its initial tap of zero. The targets, the expected port and the test
// source settings are host settings and are cleared only by the node reset,
// so after a link_clk reset the taps walk back to their targets on their own.

module dig_regs
  import node_pkg::*;
#(
  parameter int   LANES = DIG_LANES,
  parameter logic PORT  = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  node_rst,

  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [11:0]           cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_done,
  output logic [31:0]           cfg_rdata,
  output logic [7:0]            cfg_status,

  input  logic [LANES-1:0]      lanes_locked,
  input  logic                  deskewed,
  input  logic                  aligned,
  input  logic                  clock_running,

  input  logic                  frame_event,
  input  logic                  crc_error_event,
  input  logic                  code_error_event,
  input  logic                  bad_count_event,
  input  logic                  bsn_mismatch_event,
  input  logic                  overflow_event,
  input  logic                  port_mismatch_event,
  input  logic                  deskew_error_event,

  output logic                  expected_port,
  output logic [1:0]            test_source,
  output logic [PORT_INPUTS-1:0][15:0] test_constant,
  input  logic [1:0]            test_in_use,

  output logic [LANES-1:0]      delay_loadn,
  output logic [LANES-1:0]      delay_move,
  output logic [LANES-1:0]      delay_direction,
  input  logic [LANES-1:0]      delay_limit
);

  localparam logic [11:0] ADDR_STATUS     = 12'h000;
  localparam logic [11:0] ADDR_CONTROL    = 12'h004;
  localparam logic [11:0] ADDR_FRAMES     = 12'h008;
  localparam logic [11:0] ADDR_COUNTERS   = 12'h00C;
  localparam logic [11:0] ADDR_TEST       = 12'h020;
  localparam logic [11:0] ADDR_LANE_DELAY = 12'h040;
  localparam logic [11:0] ADDR_CONSTANT   = 12'h060;

  localparam int ERROR_COUNTERS = 7;
  localparam int COUNTER_WORDS  = (ERROR_COUNTERS + 1) / 2;

  // counters
  logic                                   clear_counters;
  logic [31:0]                            frames       = '0;
  logic [ERROR_COUNTERS-1:0][15:0]        error_counts = '0;
  logic [ERROR_COUNTERS-1:0]              error_events;

  // the carry out of each increment marks a counter that stops at 0xFFFF
  logic [ERROR_COUNTERS-1:0][16:0]        error_carry;

  always_comb
    for (int i = 0; i < ERROR_COUNTERS; i++)
      error_carry[i] = {1'b0, error_counts[i]} + 17'd1;

  assign error_events = {deskew_error_event, port_mismatch_event, overflow_event,
                         bsn_mismatch_event, bad_count_event, code_error_event,
                         crc_error_event};

  // The counters take the domain reset synchronously, together with the
  // clear, so both fit the flip-flops' own reset input and no LUT per bit is
  // spent on the clear. Nothing reads them while the reset is asserted.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk)
    if (rst || clear_counters) begin
      frames       <= '0;
      error_counts <= '0;
    end else begin
      if (frame_event)
        frames <= frames + 1'b1;
      for (int i = 0; i < ERROR_COUNTERS; i++)
        if (error_events[i] && !error_carry[i][16])
          error_counts[i] <= error_carry[i][15:0];
    end
  /* verilator lint_on SYNCASYNCNET */

  // lane delay targets and taps
  logic [LANES-1:0][6:0] delay_target;
  logic [LANES-1:0][6:0] delay_tap;
  logic [1:0]            step_phase;
  logic [LANES-1:0]      step_lane;
  logic [LANES-1:0]      limit_sync;

  bit_sync #(.WIDTH(LANES)) limit_sync_inst (
    .clk (clk),
    .rst (rst),
    .in  (delay_limit),
    .out (limit_sync)
  );

  // MOVE is high for two cycles, and DIRECTION changes only one cycle after
  // MOVE has fallen, so DIRECTION is stable around both edges of MOVE.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      step_phase      <= '0;
      step_lane       <= '0;
      delay_tap       <= '0;
      delay_move      <= '0;
      delay_direction <= '0;
      delay_loadn     <= '0;
    end else begin
      delay_loadn <= '1;
      step_phase  <= step_phase + 1'b1;
      case (step_phase)
        2'd0:
          for (int lane = 0; lane < LANES; lane++) begin
            step_lane[lane]       <= delay_target[lane] != delay_tap[lane];
            delay_direction[lane] <= delay_target[lane] < delay_tap[lane];
          end
        2'd1:
          delay_move <= step_lane;
        2'd3: begin
          delay_move <= '0;
          for (int lane = 0; lane < LANES; lane++)
            if (step_lane[lane])
              delay_tap[lane] <= delay_tap[lane] + {{6{delay_direction[lane]}}, 1'b1};
        end
        default: ;
      endcase
    end

  // register access
  // Both pages are decoded from the word index, so no wide compare or
  // address subtraction is needed.
  logic                             address_known;
  logic                             address_writable;
  logic                             value_refused;
  logic [31:0]                      read_value;
  logic [2:0]                       word_select;
  logic                             word_aligned;
  logic                             lane_address;
  logic                             test_address;
  logic                             constant_address;
  logic [COUNTER_WORDS-1:0][31:0]   counter_words;

  assign counter_words  = {{(2*COUNTER_WORDS-ERROR_COUNTERS)*16{1'b0}}, error_counts};
  assign word_select    = cfg_addr[4:2];
  assign word_aligned   = cfg_addr[1:0] == 2'b00;
  assign lane_address   = cfg_addr[11:5] == ADDR_LANE_DELAY[11:5] && word_select < 3'(LANES) && word_aligned;
  assign test_address   = cfg_addr[11:2] == ADDR_TEST[11:2] && word_aligned;
  assign constant_address = cfg_addr[11:5] == ADDR_CONSTANT[11:5] && word_select < 3'(PORT_INPUTS) &&
                            word_aligned;

  // source 3 does not exist
  assign value_refused  = test_address && cfg_wdata[1:0] == 2'd3;

  always_comb begin
    address_known    = 1'b1;
    address_writable = 1'b0;
    read_value       = '0;
    if (cfg_addr[11:5] == ADDR_STATUS[11:5] && word_aligned) begin
      case (word_select)
        ADDR_STATUS[4:2]:
          read_value = {21'd0, clock_running, aligned, deskewed, 3'd0, 5'(lanes_locked)};
        ADDR_CONTROL[4:2]: begin
          read_value       = {31'd0, expected_port};
          address_writable = 1'b1;
        end
        ADDR_FRAMES[4:2]:
          read_value = frames;
        default: begin
          address_known = 1'b0;
          for (int i = 0; i < COUNTER_WORDS; i++)
            if (word_select == ADDR_COUNTERS[4:2] + 3'(i)) begin
              read_value    = counter_words[i];
              address_known = 1'b1;
            end
        end
      endcase
    end else if (lane_address) begin
      read_value       = {14'd0, limit_sync[word_select], delay_tap[word_select] != delay_target[word_select],
                          1'b0, delay_tap[word_select], 1'b0, delay_target[word_select]};
      address_writable = 1'b1;
    end else if (test_address) begin
      read_value       = {22'd0, test_in_use, 6'd0, test_source};
      address_writable = 1'b1;
    end else if (constant_address) begin
      read_value       = {16'd0, test_constant[word_select]};
      address_writable = 1'b1;
    end else begin
      address_known = 1'b0;
    end
  end

  logic setting_write;

  assign setting_write = cfg_valid && cfg_write && address_known && address_writable && !value_refused;

  // A setting write is registered with a clear at a clock edge, because a
  // domain reset that dropped the enable just before an edge could tear it.
  logic        setting_held     = 1'b0;
  logic        setting_control  = 1'b0;
  logic        setting_lane     = 1'b0;
  logic        setting_test     = 1'b0;
  logic        setting_constant = 1'b0;
  logic [2:0]  setting_index    = '0;
  logic [15:0] setting_data     = '0;

  always_ff @(posedge clk) begin
    setting_held    <= !rst && setting_write;
    setting_control <= cfg_addr == ADDR_CONTROL;
    setting_lane    <= lane_address;
    setting_test    <= test_address;
    setting_constant <= constant_address;
    setting_index   <= word_select;
    setting_data    <= cfg_wdata[15:0];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cfg_done       <= 1'b0;
      cfg_rdata      <= '0;
      cfg_status     <= '0;
      clear_counters <= 1'b0;
    end else begin
      cfg_done       <= cfg_valid;
      clear_counters <= 1'b0;
      if (cfg_valid) begin
        cfg_rdata  <= cfg_write ? cfg_wdata : read_value;
        cfg_status <= !address_known                                    ? STATUS_BAD_ADDR :
                      cfg_write && (!address_writable || value_refused) ? STATUS_REFUSED  : STATUS_OK;
      end
      if (setting_write && cfg_addr == ADDR_CONTROL)
        clear_counters <= cfg_wdata[1];
    end

  // host settings
  always_ff @(posedge clk or posedge node_rst)
    if (node_rst) begin
      expected_port <= PORT;
      delay_target  <= '0;
      test_source   <= '0;
      test_constant <= '0;
    end else if (setting_held) begin
      if (setting_control)
        expected_port <= setting_data[0];
      if (setting_lane)
        delay_target[setting_index] <= setting_data[6:0];
      if (setting_test)
        test_source <= setting_data[1:0];
      if (setting_constant)
        test_constant[setting_index] <= setting_data;
    end

endmodule
