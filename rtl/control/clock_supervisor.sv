// Clock supervisor on osc_clk
//
// Watches the reference and the receive clocks through their activity
// dividers and the PLLs through their lock outputs, and from these drives
// the reset hold of every domain. While PLL0 is unlocked or the reference is
// gone, bus_clk is stopped and the PLL0 domains are held. After lock has been
// stable for LOCK_STABLE_CYCLES, bus_clk is enabled and two cycles later the
// holds are released. Losses are kept in sticky bits until the host clears
// them. The node reset (power-on, or bit 31 of domain_reset) restarts all of
// this.

module clock_supervisor #(
  parameter int LOCK_STABLE_CYCLES = 2048,
  parameter bit PLL2_USED          = 1'b0
) (
  input  logic        clk,
  output logic        node_rst,

  // host requests from bus_clk flops
  input  logic        node_reset_request,
  input  logic        bus_reset_request,
  input  logic        ref_reset_request,

  // watched clocks and locks
  input  logic        pll0_lock,
  input  logic        pll1_lock,
  input  logic        pll2_lock,
  input  logic        ref_toggle,
  input  logic [1:0]  dig_toggle,
  input  logic [2:0]  rx_toggle,

  // sticky clear from bus_clk, mask held while the toggle is open
  input  logic        sticky_clear_toggle,
  input  logic [9:0]  sticky_clear_mask,
  output logic        sticky_clear_ack,

  output logic [9:0]  clock_live,
  output logic [9:0]  clock_sticky,
  output logic [10:0] no_clock,
  output logic [10:0] hold,
  /* verilator lint_off SYNCASYNCNET */
  output logic        node_hold,
  /* verilator lint_on SYNCASYNCNET */
  output logic        bus_clk_enable,
  output logic        bus_stopped,
  output logic        relock_toggle
);

  localparam int STABLE_BITS = $clog2(LOCK_STABLE_CYCLES) + 1;
  localparam int QUIET_BITS  = 6;
  localparam int START_CYCLES = 2;

  // power-on and node reset
  // These flops have only their initial value, because the node reset they
  // make would otherwise cut its own pulse short.
  /* verilator lint_off PROCASSINIT */
  logic [4:0] power_on_count = '0;
  logic       node_request_seen = 1'b0;
  logic [4:0] node_count = '0;
  logic       node_rst_reg = 1'b1;
  /* verilator lint_on PROCASSINIT */
  /* verilator lint_off SYNCASYNCNET */
  logic       power_on;
  /* verilator lint_on SYNCASYNCNET */
  logic       node_request;

  assign power_on = !power_on_count[4];

  bit_sync node_request_sync (.clk(clk), .rst(power_on), .in(node_reset_request), .out(node_request));

  always_ff @(posedge clk) begin
    if (power_on)
      power_on_count <= power_on_count + 1'b1;

    node_request_seen <= node_request;
    if (node_request && !node_request_seen)
      node_count <= 5'd16;
    else if (node_count != 0)
      node_count <= node_count - 1'b1;

    node_rst_reg <= power_on || node_count != 0;
  end

  assign node_rst = node_rst_reg;

  // synchronizers
  logic [2:0] lock_level;
  logic       ref_level;
  logic [1:0] dig_level;
  logic [2:0] rx_level;
  logic       bus_request;
  logic       ref_request;
  logic       clear_toggle;

  bit_sync #(.WIDTH(3)) lock_sync (.clk(clk), .rst(node_rst), .in({pll2_lock, pll1_lock, pll0_lock}), .out(lock_level));
  bit_sync #(.WIDTH(6)) activity_sync (
    .clk (clk),
    .rst (node_rst),
    .in  ({rx_toggle, dig_toggle, ref_toggle}),
    .out ({rx_level, dig_level, ref_level})
  );
  bit_sync #(.WIDTH(3)) request_sync (
    .clk (clk),
    .rst (node_rst),
    .in  ({sticky_clear_toggle, ref_reset_request, bus_reset_request}),
    .out ({clear_toggle, ref_request, bus_request})
  );

  // activity
  // A clock is running while its divider output has changed within the last
  // 32 cycles. Until the first change after reset it counts as stopped.
  logic [5:0]                       activity_level;
  logic [5:0]                       activity_seen;
  logic [5:0][QUIET_BITS-1:0]       quiet;
  logic [5:0]                       running;
  logic                             ref_running;
  logic [1:0]                       dig_running;
  logic [2:0]                       rx_running;

  assign activity_level = {rx_level, dig_level, ref_level};

  always_ff @(posedge clk or posedge node_rst)
    if (node_rst) begin
      activity_seen <= '0;
      quiet         <= {6{QUIET_BITS'(32)}};
    end else begin
      activity_seen <= activity_level;
      for (int c = 0; c < 6; c++)
        if (activity_level[c] != activity_seen[c])
          quiet[c] <= '0;
        else if (!quiet[c][5])
          quiet[c] <= quiet[c] + 1'b1;
    end

  always_comb
    for (int c = 0; c < 6; c++)
      running[c] = !quiet[c][5];

  assign ref_running = running[0];
  assign dig_running = running[2:1];
  assign rx_running  = running[5:3];

  // reference
  // During a host reset of the ref domain and 64 cycles after it, the
  // reference counts as present, so the reset itself is not taken for a loss.
  logic [6:0] ref_ignore;
  logic       ref_ok;

  always_ff @(posedge clk or posedge node_rst)
    if (node_rst)             ref_ignore <= '0;
    else if (ref_request)     ref_ignore <= 7'd64;
    else if (ref_ignore != 0) ref_ignore <= ref_ignore - 1'b1;

  assign ref_ok = ref_running || ref_request || ref_ignore != 0;

  // lock stability
  logic [2:0]                  pll_ok;
  logic [2:0][STABLE_BITS-1:0] stable_count;
  logic [2:0]                  pll_stable;

  assign pll_ok = lock_level & {3{ref_ok}};

  always_ff @(posedge clk or posedge node_rst)
    if (node_rst) begin
      stable_count <= '0;
      pll_stable   <= '0;
    end else
      for (int p = 0; p < 3; p++)
        if (!pll_ok[p]) begin
          stable_count[p] <= '0;
          pll_stable[p]   <= 1'b0;
        end else if (stable_count[p] == STABLE_BITS'(LOCK_STABLE_CYCLES - 1)) begin
          pll_stable[p] <= 1'b1;
        end else begin
          stable_count[p] <= stable_count[p] + 1'b1;
        end

  // PLL0 restart sequence
  typedef enum logic [1:0] {
    HOLD,
    START,
    RUN
  } state_t;

  state_t     state;
  logic [1:0] start_count;
  logic       announced;

  always_ff @(posedge clk or posedge node_rst)
    if (node_rst) begin
      state          <= HOLD;
      start_count    <= '0;
      bus_clk_enable <= 1'b0;
      node_hold      <= 1'b1;
      announced      <= 1'b0;
      relock_toggle  <= 1'b0;
    end else if (!pll_ok[0]) begin
      state          <= HOLD;
      bus_clk_enable <= 1'b0;
      announced      <= 1'b0;
    end else
      case (state)
        HOLD:
          if (pll_stable[0]) begin
            state          <= START;
            start_count    <= '0;
            bus_clk_enable <= 1'b1;
          end
        START: begin
          start_count <= start_count + 1'b1;
          if (start_count == 2'(START_CYCLES - 1)) begin
            state     <= RUN;
            node_hold <= 1'b0;
          end
        end
        default:
          // Announce the restart one cycle after the link hold is released,
          // so that the strobe made from it in link_clk falls after the
          // link reset.
          if (!announced && !hold[2]) begin
            announced     <= 1'b1;
            relock_toggle <= ~relock_toggle;
          end
      endcase

  // host reset of bus_clk
  logic       bus_request_seen;
  logic [4:0] bus_pulse;

  always_ff @(posedge clk or posedge node_rst)
    if (node_rst) begin
      bus_request_seen <= 1'b0;
      bus_pulse        <= '0;
    end else begin
      bus_request_seen <= bus_request;
      if (bus_request && !bus_request_seen)
        bus_pulse <= 5'd16;
      else if (bus_pulse != 0)
        bus_pulse <= bus_pulse - 1'b1;
    end

  // holds and status
  logic pll0_held;
  logic pll2_held;
  logic [9:0] live;
  logic [9:0] live_seen;

  assign pll0_held = (state != RUN);
  assign pll2_held = PLL2_USED && !pll_stable[2];

  assign live = {bus_clk_enable, rx_running, dig_running, PLL2_USED && lock_level[2],
                 lock_level[1], lock_level[0], ref_ok};

  always_ff @(posedge clk or posedge node_rst)
    if (node_rst) begin
      hold         <= '1;
      no_clock     <= '1;
      bus_stopped  <= 1'b1;
      clock_live   <= '0;
      live_seen    <= '0;
      clock_sticky <= '0;
      sticky_clear_ack <= 1'b0;
    end else begin
      // The reference divider must run for the lock to be seen, so the ref
      // domain is held only during the node reset pulse itself.
      hold[0]    <= 1'b0;
      hold[1]    <= pll0_held;
      hold[2]    <= pll0_held;
      hold[3]    <= pll0_held || pll2_held;
      hold[4]    <= pll0_held || bus_pulse != 0;
      hold[5]    <= !pll_stable[1] || node_hold;
      hold[7:6]  <= ~dig_running | {2{node_hold}};
      hold[10:8] <= ~rx_running | {3{node_hold}};

      no_clock[0]    <= !ref_ok;
      no_clock[1]    <= !pll_ok[0];
      no_clock[2]    <= !pll_ok[0];
      no_clock[3]    <= !pll_ok[0] || (PLL2_USED && !pll_ok[2]);
      no_clock[4]    <= !bus_clk_enable;
      no_clock[5]    <= !pll_ok[1];
      no_clock[7:6]  <= ~dig_running;
      no_clock[10:8] <= ~rx_running;

      bus_stopped <= pll0_held;
      clock_live  <= live;
      live_seen   <= live;

      // A loss is a fall of a live bit. An event in the cycle of a clear wins.
      if (clear_toggle != sticky_clear_ack) begin
        sticky_clear_ack <= clear_toggle;
        clock_sticky     <= (clock_sticky & ~sticky_clear_mask) | (live_seen & ~live);
      end else
        clock_sticky <= clock_sticky | (live_seen & ~live);
    end

endmodule
