// Control registers, region 0x00
//
// Plain registers answer in one cycle. A domain_reset write ends only when
// every domain shows the new state, so the next command of the request sees
// it. A clock_sticky clear is posted to osc_clk, and until it has landed the
// bits being cleared read as zero. The eth_rx[0] bit clears itself
// RX0_HOLD_CYCLES after its write ends, because every command reaches the
// node through that domain and no write could release it. The receive delay
// settings of the RGMII ports live in rx_delay_control.

module control_regs
  import node_pkg::*;
#(
  parameter logic [7:0] BF_CLK_MHZ  = 8'd120,
  parameter logic [3:0] SPEED_GRADE = 4'd8,
  parameter logic [6:0] RX_DELAY_TAP           = 7'd36,
  parameter logic       RX_DELAY_PAIRING       = 1'b0,
  parameter int         RX_DELAY_REVERT_CYCLES = 50_000_000
) (
  input  logic              clk,
  input  logic              rst,
  /* verilator lint_off SYNCASYNCNET */
  input  logic              node_rst,
  /* verilator lint_on SYNCASYNCNET */

  // register port
  input  logic              cfg_valid,
  input  logic              cfg_cancel,
  input  logic              cfg_write,
  input  logic [11:0]       cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic              cfg_done,
  output logic [31:0]       cfg_rdata,
  output logic [7:0]        cfg_status,

  // straps, synchronized
  input  logic [1:0]        straps,
  output logic [1:0]        node_id = '0,

  // clock supervisor, synchronized
  input  logic [9:0]        clock_live,
  input  logic [9:0]        clock_sticky,
  output logic              sticky_clear_toggle,
  output logic [9:0]        sticky_clear_mask,
  input  logic              sticky_clear_ack,

  // domain resets
  output logic [10:0]       domain_hold,
  output logic              node_reset_request,
  input  logic [10:0]       domain_in_reset,
  input  logic [10:0]       domain_no_clock,
  input  logic [10:0]       domain_other_hold,

  // MDIO and PHY resets
  output logic              mdc,
  output logic              mdio_out,
  output logic              mdio_oe,
  input  logic              mdio_in,
  output logic [2:0]        phy_reset_n,

  // RGMII receive delay trim
  output logic [2:0]        rx_delay_loadn,
  output logic [2:0]        rx_delay_move,
  output logic [2:0]        rx_delay_direction,
  output logic [2:0]        rx_pairing,
  input  logic [2:0]        rx_pairing_in_use,

  // LEDs
  output logic [3:0]        led_value,
  output logic [3:0]        led_host,

  // reply store
  input  logic [31:0]       requests_repeated
);

  localparam logic [31:0] DESIGN_ID      = 32'h5943_5400;
  localparam logic [31:0] DESIGN_VERSION = 32'h0001_0000;
  localparam int          RX0_HOLD_CYCLES = 16;

  // clock_sticky clear handshake
  logic ack_seen = 1'b0;
  logic ack_settled = 1'b0;
  logic clear_idle;

  always_ff @(posedge clk) begin
    ack_seen    <= sticky_clear_ack;
    ack_settled <= ack_seen;
  end

  assign clear_idle = (sticky_clear_toggle == ack_seen) && (ack_seen == ack_settled);

  // MDIO engine
  logic        mdio_busy;
  logic [15:0] mdio_read_data;
  logic        mdio_start;
  logic [31:0] mdio_command;

  mdio_master mdio (
    .clk       (clk),
    .rst       (rst),
    .start     (mdio_start),
    .write     (cfg_wdata[28]),
    .phy       (cfg_wdata[25:21]),
    .register  (cfg_wdata[20:16]),
    .data      (cfg_wdata[15:0]),
    .busy      (mdio_busy),
    .read_data (mdio_read_data),
    .mdc       (mdc),
    .mdio_out  (mdio_out),
    .mdio_oe   (mdio_oe),
    .mdio_in   (mdio_in)
  );

  // receive delay trim
  logic [2:0]       rx_setting_write;
  logic             rx_confirm_write;
  logic [2:0][8:0]  rx_setting;
  logic [2:0][31:0] rx_status;
  logic             rx_tentative;

  rx_delay_control #(
    .DEFAULT_TAP     (RX_DELAY_TAP),
    .DEFAULT_PAIRING (RX_DELAY_PAIRING),
    .REVERT_CYCLES   (RX_DELAY_REVERT_CYCLES)
  ) rx_delay (
    .clk             (clk),
    .rst             (rst),
    .node_rst        (node_rst),
    .setting_write   (rx_setting_write),
    .confirm_write   (rx_confirm_write),
    .wdata           ({cfg_wdata[8], cfg_wdata[6:0]}),
    .setting         (rx_setting),
    .status          (rx_status),
    .tentative       (rx_tentative),
    .delay_loadn     (rx_delay_loadn),
    .delay_move      (rx_delay_move),
    .delay_direction (rx_delay_direction),
    .pairing         (rx_pairing),
    .pairing_in_use  (rx_pairing_in_use)
  );

  // decode
  logic [31:0] scratch;
  logic [2:0]  phy_reset;
  logic [31:0] read_value;
  logic        readable;
  logic        writable;
  logic        refused;
  logic [10:0] settled;

  always_comb begin
    read_value = '0;
    readable   = 1'b1;
    writable   = 1'b0;
    refused    = 1'b0;

    case (cfg_addr)
      12'h000: read_value = DESIGN_ID;
      12'h004: read_value = DESIGN_VERSION;
      12'h008: read_value = {20'd0, SPEED_GRADE, BF_CLK_MHZ};
      12'h00C: read_value = {26'd0, straps, 2'd0, node_id};
      12'h010: read_value = {22'd0, clock_live};
      12'h014: begin
        read_value = {22'd0, clock_sticky & ~(clear_idle ? 10'd0 : sticky_clear_mask)};
        writable   = 1'b1;
      end
      12'h018: begin
        read_value = {node_reset_request, 20'd0, domain_hold};
        writable   = 1'b1;
      end
      12'h01C: read_value = {5'd0, domain_no_clock, 5'd0, domain_in_reset};
      12'h020: begin read_value = scratch;                    writable = 1'b1; end
      12'h024: read_value = requests_repeated;
      12'h030: begin read_value = mdio_command;               writable = 1'b1; end
      12'h034: read_value = {mdio_read_data, 15'd0, mdio_busy};
      12'h038: begin read_value = {29'd0, phy_reset};         writable = 1'b1; end
      12'h03C: begin read_value = {24'd0, led_host, led_value}; writable = 1'b1; end
      12'h040: begin read_value = {23'd0, rx_setting[0]};    writable = 1'b1; end
      12'h044: read_value = rx_status[0];
      12'h048: begin
        writable = 1'b1;
        refused  = cfg_wdata[0] && !rx_tentative;
      end
      12'h050: begin read_value = {23'd0, rx_setting[1]};    writable = 1'b1; end
      12'h054: read_value = rx_status[1];
      12'h060: begin read_value = {23'd0, rx_setting[2]};    writable = 1'b1; end
      12'h064: read_value = rx_status[2];
      default: readable = 1'b0;
    endcase
  end

  // Bus and node bits never settle here: the reset they start ends the wait.
  always_comb
    for (int d = 0; d < 11; d++)
      if (node_reset_request)
        settled[d] = 1'b0;
      else if (d == 4)
        settled[d] = !domain_hold[4];
      else if (domain_hold[d])
        settled[d] = domain_in_reset[d];
      else
        settled[d] = !domain_in_reset[d] || domain_no_clock[d] || domain_other_hold[d];

  // access sequence
  typedef enum logic [1:0] {
    READY,
    RESET_WAIT,
    CLEAR_WAIT
  } phase_t;

  phase_t      phase;
  logic        accept;
  logic [4:0]  rx0_hold_left;

  assign accept     = cfg_valid && phase == READY;
  assign mdio_start = accept && cfg_write && cfg_addr == 12'h030 && !mdio_busy;

  assign rx_setting_write[0] = accept && cfg_write && cfg_addr == 12'h040;
  assign rx_setting_write[1] = accept && cfg_write && cfg_addr == 12'h050;
  assign rx_setting_write[2] = accept && cfg_write && cfg_addr == 12'h060;
  assign rx_confirm_write    = accept && cfg_write && cfg_addr == 12'h048 && cfg_wdata[0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase               <= READY;
      cfg_done            <= 1'b0;
      cfg_rdata           <= '0;
      cfg_status          <= STATUS_OK;
      domain_hold         <= '0;
      node_reset_request  <= 1'b0;
      sticky_clear_toggle <= 1'b0;
      sticky_clear_mask   <= '0;
      mdio_command        <= '0;
      rx0_hold_left       <= '0;
    end else begin
      cfg_done <= 1'b0;

      // eth_rx[0] release
      if (rx0_hold_left != '0) begin
        rx0_hold_left <= rx0_hold_left - 1'b1;
        if (rx0_hold_left == 5'd1)
          domain_hold[8] <= 1'b0;
      end

      case (phase)
        READY:
          if (cfg_valid) begin
            cfg_rdata  <= cfg_write ? cfg_wdata : read_value;
            cfg_status <= !readable                           ? STATUS_BAD_ADDR :
                          (cfg_write && (!writable || refused)) ? STATUS_REFUSED  : STATUS_OK;
            cfg_done   <= 1'b1;

            if (cfg_write && writable)
              case (cfg_addr)
                12'h014: begin
                  cfg_done <= 1'b0;
                  phase    <= CLEAR_WAIT;
                end
                12'h018: begin
                  domain_hold        <= cfg_wdata[10:0];
                  node_reset_request <= cfg_wdata[31];
                  rx0_hold_left      <= '0;
                  cfg_done           <= 1'b0;
                  phase              <= RESET_WAIT;
                end
                12'h030:
                  if (mdio_busy)
                    cfg_status <= STATUS_REFUSED;
                  else
                    mdio_command <= cfg_wdata;
                default: ;
              endcase
          end

        // A cancelled write starts the release too, so that a timeout
        // cannot leave eth_rx[0] held.
        RESET_WAIT: begin
          if ((cfg_cancel || &settled) && domain_hold[8])
            rx0_hold_left <= 5'(RX0_HOLD_CYCLES);
          if (cfg_cancel)
            phase <= READY;
          else if (&settled) begin
            cfg_done <= 1'b1;
            phase    <= READY;
          end
        end

        CLEAR_WAIT:
          if (cfg_cancel)
            phase <= READY;
          else if (clear_idle) begin
            sticky_clear_mask   <= cfg_wdata[9:0];
            sticky_clear_toggle <= ~sticky_clear_toggle;
            cfg_done            <= 1'b1;
            phase               <= READY;
          end

        default:
          phase <= READY;
      endcase
    end

  // Host registers survive a bus reset and return to their reset values only
  // at a node reset.
  always_ff @(posedge clk or posedge node_rst)
    if (node_rst) begin
      scratch   <= '0;
      phy_reset <= '0;
      led_value <= '0;
      led_host  <= '0;
    end else if (accept && cfg_write)
      case (cfg_addr)
        12'h020: scratch   <= cfg_wdata;
        12'h038: phy_reset <= cfg_wdata[2:0];
        12'h03C: {led_host, led_value} <= cfg_wdata[7:0];
        default: ;
      endcase

  assign phy_reset_n = ~phy_reset;

  // The node number follows the straps while the node reset is held.
  // bus_clk runs for some 40 cycles before that reset ends.
  always_ff @(posedge clk)
    if (node_rst)
      node_id <= straps;

endmodule
