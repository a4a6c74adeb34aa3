// RGMII receive delay trim: settings and DELAYF tap control (bus_clk)
//
// Each port has a setting of a target tap and an IDDRX1F pairing. The taps of
// the port's five DELAYF cells walk towards the target one step every four
// cycles, and the present tap is tracked here, so nothing depends on RXC.
// Port 0 takes a host write as a tentative setting that falls back to the
// last confirmed one when its revert timer ends or a reset stops it. The
// confirmed setting and the revert count have no reset, so they keep their
// values from configuration through every reset.

module rx_delay_control #(
  parameter logic [6:0] DEFAULT_TAP     = 7'd36,
  parameter logic       DEFAULT_PAIRING = 1'b0,
  parameter int         REVERT_CYCLES   = 50_000_000
) (
  input  logic            clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic            rst,
  input  logic            node_rst,
  /* verilator lint_on SYNCASYNCNET */

  // host access, one cycle pulses, with the pairing on wdata bit 7
  input  logic [2:0]      setting_write,
  input  logic            confirm_write,
  input  logic [7:0]      wdata,
  output logic [2:0][8:0] setting,
  output logic [2:0][31:0] status,
  output logic            tentative,

  // DELAYF controls and pairing, per port
  output logic [2:0]      delay_loadn,
  output logic [2:0]      delay_move,
  output logic [2:0]      delay_direction,
  output logic [2:0]      pairing,
  input  logic [2:0]      pairing_in_use
);

  localparam logic [7:0] DEFAULT_SETTING = {DEFAULT_PAIRING, DEFAULT_TAP};
  localparam int         TIMER_BITS      = $clog2(REVERT_CYCLES + 1);

  // The resets are asserted asynchronously, so they are taken into one flop
  // each before the settings use them, and every flop below sees them in
  // the same cycle. Both start known at configuration: any_reset_seen as
  // after a reset, so nothing loads the confirmed setting before the first
  // reset has been taken, and node_reset_seen low, so configuration loads
  // no DELAYF cell a second time.
  logic any_reset_seen  = 1'b1;
  logic node_reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    any_reset_seen  <= rst | node_rst;
    node_reset_seen <= node_rst;
  end

  // port 0, tentative and confirmed
  logic [7:0]            confirmed = DEFAULT_SETTING;
  logic                  pending = 1'b0;
  logic [7:0]            tentative_setting = '0;
  logic [TIMER_BITS-1:0] timer = '0;
  logic [7:0]            revert_count = '0;
  logic                  timer_end;
  logic                  revert;

  logic                  confirm_load;

  assign tentative    = pending;
  assign timer_end    = pending && timer == '0 && !confirm_write;
  assign revert       = pending && (any_reset_seen || timer_end);
  assign confirm_load = pending && confirm_write && !any_reset_seen && !timer_end && !setting_write[0];

  always_ff @(posedge clk)
    if (any_reset_seen || timer_end)
      pending <= 1'b0;
    else if (setting_write[0]) begin
      pending           <= 1'b1;
      tentative_setting <= wdata;
      timer             <= TIMER_BITS'(REVERT_CYCLES - 1);
    end else if (confirm_write && pending) begin
      pending <= 1'b0;
    end else if (pending)
      timer <= timer - 1'b1;

  // The confirmed setting loads through one enable that is known low while
  // no setting is tentative, so a four-state simulation keeps its
  // configuration value as the device does.
  always_ff @(posedge clk)
    if (confirm_load) confirmed <= tentative_setting;

  always_ff @(posedge clk)
    if (revert) revert_count <= revert_count + 1'b1;

  // ports 1 and 2, host settings kept until a node reset
  logic [2:1][7:0] host_setting;

  always_ff @(posedge clk or posedge node_rst)
    if (node_rst)
      host_setting <= {2{DEFAULT_SETTING}};
    else
      for (int k = 1; k < 3; k++)
        if (setting_write[k]) host_setting[k] <= wdata;

  logic [2:0][7:0] in_use;

  assign in_use[0] = pending ? tentative_setting : confirmed;
  assign in_use[1] = host_setting[1];
  assign in_use[2] = host_setting[2];

  // pairing in use, back from each eth_rx_clk[k]
  logic [2:0] pairing_seen;

  bit_sync #(.WIDTH(3)) pairing_sync (
    .clk (clk),
    .rst (1'b0),
    .in  (pairing_in_use),
    .out (pairing_seen)
  );

  // Tap walk. The controller has no reset, so a reset never cuts a MOVE
  // pulse and the tracked tap always matches the cells. A node reset loads
  // DEL_VALUE, which is the image default, into every cell instead.
  for (genvar k = 0; k < 3; k++) begin : g_port
    logic [6:0] present   = DEFAULT_TAP;
    logic [1:0] phase     = '0;
    logic       move      = 1'b0;
    logic       direction = 1'b0;
    logic       loadn     = 1'b1;
    logic       pairing_setting = DEFAULT_PAIRING;
    logic [6:0] target;

    // The pairing leaves from a flop, because it enters a synchronizer.
    always_ff @(posedge clk)
      pairing_setting <= in_use[k][7];

    assign target = in_use[k][6:0];

    always_ff @(posedge clk)
      if (node_reset_seen) begin
        loadn   <= 1'b0;
        move    <= 1'b0;
        phase   <= '0;
        present <= DEFAULT_TAP;
      end else begin
        loadn <= 1'b1;
        case (phase)
          2'd0:
            if (loadn && present != target) begin
              direction <= target < present;
              phase     <= 2'd1;
            end
          2'd1: begin
            move  <= 1'b1;
            phase <= 2'd2;
          end
          2'd2: begin
            move    <= 1'b0;
            present <= direction ? present - 1'b1 : present + 1'b1;
            phase   <= 2'd3;
          end
          default:
            phase <= 2'd0;
        endcase
      end

    assign delay_loadn[k]     = loadn;
    assign delay_move[k]      = move;
    assign delay_direction[k] = direction;
    assign pairing[k]         = pairing_setting;
    assign setting[k]         = {in_use[k][7], 1'b0, in_use[k][6:0]};

    assign status[k] = {k == 0 ? revert_count : 8'd0,
                        6'd0, k == 0 && pending, present != target || phase != 2'd0,
                        7'd0, pairing_seen[k], 1'b0, present};
  end

endmodule
