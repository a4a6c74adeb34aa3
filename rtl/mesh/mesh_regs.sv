// Link registers and counters, region 0x05 + link (link_clk)
//
// Every access is answered two cycles after cfg_valid. link_control has no
// reset at all: it takes its value at configuration and then keeps the host's
// setting through every reset, a node reset included. The twelve counters
// share one adder and live in LUT RAM.

module mesh_regs
  import node_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic [31:0] cfg_rdata = '0,
  output logic [7:0]  cfg_status,

  output logic        enable,
  output logic        retrain,

  input  logic [11:0] link_status,
  input  logic [31:0] credit_limit,
  input  logic [3:0][6:0] lane_taps,

  input  logic        link_down_event,
  input  logic        tx_frame_event,
  input  logic        tx_void_event,
  input  logic        tx_no_credit_event,
  input  logic        rx_frame_event,
  input  logic        rx_crc_error_event,
  input  logic        rx_code_error_event,
  input  logic        mismatch_event,
  input  logic        header_error_event,
  input  logic        alignment_drop_event,
  input  logic        tx_skipped_event,
  input  logic        withdrawn_event
);

  // value >= limit for a constant limit, built from the bits so that it
  // maps to LUTs rather than to a carry chain
  function automatic logic at_least(input logic [31:0] value, input logic [31:0] limit);
    logic result;
    result = 1'b1;
    for (int i = 0; i < 32; i++)
      result = limit[i] ? value[i] && result : value[i] || result;
    return result;
  endfunction

  localparam int COUNTERS = 12;

  logic enable_setting = 1'b1;

  assign enable = enable_setting;

  // Counters 0x010 to 0x03C. The 32-bit values sit in LUT RAM and are
  // brought up to date one counter a cycle in turn, while each event first
  // goes into a 4-bit pending count. A read adds the pending count, so it
  // still returns the value at the time of the access. The turns restart at
  // counter 0 after a reset, and until its first turn a counter reads its
  // pending count alone.
  logic [COUNTERS-1:0]       events;
  logic [COUNTERS-1:0][3:0]  pending = '0;
  logic                      first_pass = 1'b1;
  logic [31:0]               memory [16];
  logic [3:0]                turn = '0;
  logic [31:0]               turn_value;

  assign events = {withdrawn_event, tx_skipped_event, alignment_drop_event, header_error_event, mismatch_event,
                   rx_code_error_event, rx_crc_error_event, rx_frame_event, tx_no_credit_event,
                   tx_void_event, tx_frame_event, link_down_event};

  // These reset synchronously, because they feed the RAM write address and
  // data.
  always_ff @(posedge clk)
    if (rst) begin
      turn       <= '0;
      first_pass <= 1'b1;
    end else begin
      turn <= (turn == 4'(COUNTERS - 1)) ? 4'd0 : turn + 1'b1;
      if (turn == 4'(COUNTERS - 1)) first_pass <= 1'b0;
    end

  assign turn_value = (first_pass ? 32'd0 : memory[turn]) + 32'(pending[turn]);

  always_ff @(posedge clk)
    memory[turn] <= turn_value;

  always_ff @(posedge clk)
    for (int i = 0; i < COUNTERS; i++)
      if (rst)                pending[i] <= '0;
      else if (turn == 4'(i)) pending[i] <= 4'(events[i]);
      else                    pending[i] <= pending[i] + 4'(events[i]);

  // register access
  logic [31:0] read_value;
  logic        known;
  logic        writable;
  logic        counter_read;
  logic [3:0]  counter_select;
  logic [31:0] counter_memory;

  assign counter_select = 4'((cfg_addr - 12'h010) >> 2);
  assign counter_memory = (first_pass && counter_select >= turn) ? 32'd0 : memory[counter_select];

  always_comb begin
    read_value   = '0;
    known        = cfg_addr[1:0] == 2'b00;
    writable     = 1'b0;
    counter_read = 1'b0;
    if (cfg_addr == 12'h000)
      read_value = {20'd0, link_status};
    else if (cfg_addr == 12'h004) begin
      read_value = {31'd0, enable_setting};
      writable   = 1'b1;
    end else if (cfg_addr == 12'h008)
      read_value = credit_limit;
    else if (cfg_addr == 12'h00C)
      read_value = {1'b0, lane_taps[3], 1'b0, lane_taps[2], 1'b0, lane_taps[1], 1'b0, lane_taps[0]};
    else if (at_least(32'(cfg_addr), 'h010) && !at_least(32'(cfg_addr), 'h010 + 4 * COUNTERS))
      counter_read = 1'b1;
    else
      known = 1'b0;
  end

  always_ff @(posedge clk)
    if (!rst && cfg_valid && cfg_write && known && writable) enable_setting <= cfg_wdata[0];

  // The answer takes a second cycle. A counter and its pending count are
  // taken in the cycle of the access and summed in the next, so the read
  // still returns the value at the time of the access, and the counter RAM
  // read and the adder no longer share one cycle.
  logic        answer;
  logic [7:0]  answer_status = '0;
  logic        answer_write = 1'b0;
  logic [31:0] answer_wdata = '0;
  logic        answer_counter = 1'b0;
  logic [31:0] answer_memory = '0;
  logic [3:0]  answer_pending = '0;
  logic [31:0] answer_value = '0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      answer     <= 1'b0;
      cfg_done   <= 1'b0;
      cfg_status <= STATUS_OK;
      retrain    <= 1'b0;
    end else begin
      answer   <= cfg_valid;
      cfg_done <= answer;
      retrain  <= cfg_valid && cfg_write && known && writable && cfg_wdata[1];
      if (answer)
        cfg_status <= answer_status;
    end

  always_ff @(posedge clk)
    if (cfg_valid) begin
      answer_status  <= !known                 ? STATUS_BAD_ADDR :
                        cfg_write && !writable ? STATUS_REFUSED  : STATUS_OK;
      answer_write   <= cfg_write;
      answer_wdata   <= cfg_wdata;
      answer_counter <= counter_read;
      answer_memory  <= counter_memory;
      answer_pending <= pending[counter_select];
      answer_value   <= read_value;
    end

  // read data, valid with cfg_done
  always_ff @(posedge clk)
    if (answer)
      cfg_rdata <= answer_write   ? answer_wdata :
                   answer_counter ? answer_memory + 32'(answer_pending) : answer_value;

endmodule
