// Register bridge from bus_clk into one clock domain
//
// One access at a time crosses by a toggle request with held fields, and the
// answer returns by a toggle acknowledge with held data, status and access
// tag. A new access starts only when every earlier request has been
// acknowledged, and an acknowledge counts only with the tag of the access in
// progress, so neither a late answer nor a far-side reset is taken for a
// later access. A reset on either side resets both ends.

module reg_bridge
  import node_pkg::*;
#(
  parameter int REGIONS = 1,
  parameter int WATCHDOG_CYCLES = 16,
  localparam int INDEX_BITS = (REGIONS > 1) ? $clog2(REGIONS) : 1
) (
  input  logic                      bus_clk,
  input  logic                      bus_rst,
  input  logic                      start,
  input  logic                      cancel,
  input  logic                      write,
  input  logic [11:0]               addr,
  input  logic [31:0]               wdata,
  input  logic [INDEX_BITS-1:0]     region,
  output logic                      idle,
  output logic                      done,
  output logic [31:0]               rdata,
  output logic [7:0]                status,
  output logic                      target_in_reset,

  input  logic                      dest_clk,
  input  logic                      dest_rst,
  output logic [REGIONS-1:0]        cfg_valid,
  output logic                      cfg_write = 1'b0,
  output logic [11:0]               cfg_addr = '0,
  output logic [31:0]               cfg_wdata = '0,
  input  logic [REGIONS-1:0]        cfg_done,
  input  logic [REGIONS-1:0][31:0]  cfg_rdata,
  input  logic [REGIONS-1:0][7:0]   cfg_status
);

  localparam int WATCHDOG_BITS = $clog2(WATCHDOG_CYCLES) + 1;

  // the finish flop looks one watchdog count ahead
  if (WATCHDOG_CYCLES < 2) begin : g_watchdog_too_short
    $error("reg_bridge: WATCHDOG_CYCLES must be at least 2");
  end

  // far-end reset
  logic dest_bus_rst;
  /* verilator lint_off SYNCASYNCNET */
  logic far_rst;
  /* verilator lint_on SYNCASYNCNET */

  reset_sync bus_reset_at_dest (.clk(dest_clk), .rst_in(bus_rst), .rst_out(dest_bus_rst));
  assign far_rst = dest_rst | dest_bus_rst;

  // The far-end reset passes a flop before it crosses, so no glitch of the
  // OR gate reaches the synchronizer. It is set without a clock, as before.
  logic far_rst_held;

  always_ff @(posedge dest_clk or posedge far_rst)
    if (far_rst) far_rst_held <= 1'b1;
    else         far_rst_held <= 1'b0;

  bit_sync #(.RESET_VALUE(1'b1)) far_reset_seen (
    .clk (bus_clk),
    .rst (bus_rst),
    .in  (far_rst_held),
    .out (target_in_reset)
  );

  // bus side
  logic                  req_toggle;
  logic                  ack_at_bus;
  logic                  pending;
  logic [1:0]            tag;
  logic [1:0]            resp_tag;
  logic                  held_write = 1'b0;
  logic [11:0]           held_addr = '0;
  logic [31:0]           held_wdata = '0;
  logic [INDEX_BITS-1:0] held_region = '0;
  logic                  ack_toggle;

  bit_sync ack_sync (.clk(bus_clk), .rst(bus_rst), .in(ack_toggle), .out(ack_at_bus));

  assign idle = !pending && !target_in_reset && (req_toggle == ack_at_bus);
  assign done = pending && !target_in_reset && (req_toggle == ack_at_bus) && (resp_tag == tag);

  // Tags run 1, 2, 3 and skip 0, the value a far-side reset leaves behind.
  // A far-side reset clears the request toggle here too, three cycles after
  // it starts. A supervisor hold lasts at least one osc_clk cycle and a host
  // hold ends only after the bus has seen it, so the far side never leaves
  // reset still seeing the old request.
  always_ff @(posedge bus_clk or posedge bus_rst)
    if (bus_rst) begin
      req_toggle <= 1'b0;
      pending    <= 1'b0;
      tag        <= 2'd1;
    end else if (target_in_reset) begin
      req_toggle <= 1'b0;
      pending    <= 1'b0;
    end else if (start) begin
      req_toggle <= ~req_toggle;
      pending    <= 1'b1;
      tag        <= (tag == 2'd3) ? 2'd1 : tag + 2'd1;
    end else if (done || cancel) begin
      pending <= 1'b0;
    end

  always_ff @(posedge bus_clk)
    if (start) begin
      held_write  <= write;
      held_addr   <= addr;
      held_wdata  <= wdata;
      held_region <= region;
    end

  // far side
  logic                     req_at_dest;
  logic                     req_seen;
  logic                     busy;
  logic [1:0]               active_tag = '0;
  logic [WATCHDOG_BITS-1:0] watchdog;
  logic [31:0]              resp_rdata = '0;
  logic [7:0]               resp_status = '0;
  logic                     finish;
  logic [REGIONS-1:0]       active_select = '0;
  logic                     answer_done;
  logic [31:0]              answer_rdata = '0;
  logic [7:0]               answer_status = '0;

  bit_sync req_sync (.clk(dest_clk), .rst(far_rst), .in(req_toggle), .out(req_at_dest));

  // The answer of the active region is selected into a register first, so
  // the select and the response registers are not one path across the die.
  // A unit's answer therefore reaches the response a cycle later.
  always_ff @(posedge dest_clk) begin
    answer_rdata  <= '0;
    answer_status <= '0;
    for (int r = 0; r < REGIONS; r++)
      if (active_select[r]) begin
        answer_rdata  <= cfg_rdata[r];
        answer_status <= cfg_status[r];
      end
  end

  always_ff @(posedge dest_clk or posedge far_rst)
    if (far_rst) answer_done <= 1'b0;
    else         answer_done <= busy && |(cfg_done & active_select);

  // The finish of an access is decided a cycle ahead into a flop, from the
  // unit's done and a watchdog count one short of the limit, because the
  // response registers can sit across the die from the bridge and a finish
  // from logic missed grade 7. It equals the term it replaces, checked below.
  always_ff @(posedge dest_clk or posedge far_rst)
    if (far_rst) finish <= 1'b0;
    else         finish <= busy && !finish &&
                           (|(cfg_done & active_select) || watchdog == WATCHDOG_BITS'(WATCHDOG_CYCLES - 2));

`ifndef SYNTHESIS
  always_ff @(posedge dest_clk)
    if (!far_rst)
      assert (finish == (busy && (answer_done || watchdog == WATCHDOG_BITS'(WATCHDOG_CYCLES - 1))))
        else $error("reg_bridge: finish %b with busy %b, answer %b, watchdog %0d",
                    finish, busy, answer_done, watchdog);
`endif

  always_ff @(posedge dest_clk or posedge far_rst)
    if (far_rst) begin
      req_seen   <= 1'b0;
      busy       <= 1'b0;
      cfg_valid  <= '0;
      ack_toggle <= 1'b0;
      resp_tag   <= 2'd0;
      watchdog   <= '0;
    end else begin
      cfg_valid <= '0;

      if (!busy && req_at_dest != req_seen) begin
        req_seen              <= req_at_dest;
        busy                  <= 1'b1;
        cfg_valid[held_region] <= 1'b1;
        watchdog              <= '0;
      end else if (finish) begin
        busy       <= 1'b0;
        ack_toggle <= req_seen;
        resp_tag   <= active_tag;
      end else if (busy) begin
        watchdog <= watchdog + 1'b1;
      end
    end

  always_ff @(posedge dest_clk) begin
    if (!busy && req_at_dest != req_seen) begin
      cfg_write     <= held_write;
      cfg_addr      <= held_addr;
      cfg_wdata     <= held_wdata;
      active_select <= REGIONS'(1) << held_region;
      active_tag    <= tag;
    end

    if (finish) begin
      resp_rdata  <= answer_done ? answer_rdata : '0;
      resp_status <= answer_done ? answer_status : STATUS_TIMEOUT;
    end
  end

  assign rdata  = resp_rdata;
  assign status = resp_status;

endmodule
