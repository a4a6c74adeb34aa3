// Subband table with shadow bank, switched at a host-written BSN
//
// Two banks of 4 x 32 entries share one EBR, written and read back from
// bus_clk and looked up from link_clk. An arm carries the shadow version, bank
// and switch BSN S to link_clk, which accepts it only if S is 1 to 2^31 - 1
// blocks ahead of the local BSN and the version is new and not 0. Blocks
// below S then keep the old bank and
// version and blocks from S on take the new ones, until the local BSN reaches
// S + 32 and every old block is past its deadline, when the old copy is
// retired and the switch reads as done.

module subband_table
  import node_pkg::*;
(
  // register port, region 0x04 (bus_clk)
  input  logic        bus_clk,
  input  logic        bus_rst,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic [31:0] cfg_rdata,
  output logic [7:0]  cfg_status,

  // block timing (link_clk)
  input  logic        link_clk,
  input  logic        link_rst,
  input  logic [63:0] block_bsn,
  input  logic        timing_valid,
  input  logic [31:0] deadline,

  // lookup, subband one cycle after the enable (link_clk)
  input  logic        lookup_enable,
  input  logic        lookup_bank,
  input  logic [1:0]  lookup_node,
  input  logic [4:0]  lookup_entry,
  output logic [6:0]  lookup_subband,

  // table in use (link_clk)
  output logic [7:0]  version_old,
  output logic [7:0]  version_new,
  output logic        bank_old,
  output logic        bank_new,
  output logic [31:0] version_switch_bsn
);

  // crossing resets
  logic bus_cross_rst;
  logic link_cross_rst;

  reset_sync bus_cross_reset  (.clk(bus_clk),  .rst_in(bus_rst | link_rst), .rst_out(bus_cross_rst));
  reset_sync link_cross_reset (.clk(link_clk), .rst_in(bus_rst | link_rst), .rst_out(link_cross_rst));

  // Entries, address {bank, node, entry}. Both banks start with the default
  // table, node m taking subbands 32m to 32m + 31.
  logic [6:0] entries [256];

  initial
    for (int i = 0; i < 256; i++)
      entries[i] = 7'(i);

  logic       entry_write;
  logic [7:0] entry_addr;
  logic [6:0] entry_wdata;
  logic [6:0] entry_rdata;

  always_ff @(posedge bus_clk) begin
    if (entry_write) entries[entry_addr] <= entry_wdata;
    entry_rdata <= entries[entry_addr];
  end

  always_ff @(posedge link_clk)
    if (lookup_enable) lookup_subband <= entries[{lookup_bank, lookup_node, lookup_entry}];

  // Table in use. These flops have no reset: they keep the table through a
  // reset of either domain and take their initial value at configuration.
  logic [7:0]  active_version_old = '0;
  logic [7:0]  active_version_new = '0;
  logic        active_bank_old    = 1'b0;
  logic        active_bank_new    = 1'b0;
  logic [63:0] switch_bsn         = '0;
  logic        pending            = 1'b0;

  assign version_old        = active_version_old;
  assign version_new        = active_version_new;
  assign bank_old           = active_bank_old;
  assign bank_new           = active_bank_new;
  assign version_switch_bsn = switch_bsn[31:0];

  // arm request from bus_clk, fields held while armed
  logic        request_toggle;
  logic [7:0]  request_version = '0;
  logic [63:0] request_bsn     = '0;
  logic        request_bank;
  logic        request_seen;
  logic        request_at_link;
  logic        request_event;

  bit_sync request_sync (.clk(link_clk), .rst(link_cross_rst), .in(request_toggle), .out(request_at_link));

  always_ff @(posedge link_clk or posedge link_cross_rst)
    if (link_cross_rst) request_seen <= 1'b0;
    else                request_seen <= request_at_link;

  assign request_event = request_at_link ^ request_seen;

  // link side decision
  logic [63:0] ahead;
  logic [63:0] behind;
  logic        arm_ok;
  logic        retire;
  logic        answer_toggle;
  logic        answer_accepted;

  logic [5:0]  deadline_clamped;

  always_comb
    if (deadline < 32'd4)       deadline_clamped = 6'd4;
    else if (deadline > 32'd32) deadline_clamped = 6'd32;
    else                        deadline_clamped = deadline[5:0];

  assign ahead  = request_bsn - block_bsn;
  assign behind = block_bsn - switch_bsn;
  assign arm_ok = timing_valid && !pending && ahead != '0 && ahead[63:31] == '0 &&
                  request_version != '0 && request_version != active_version_new;

  // Retire at L >= S + D, or when the local BSN has jumped back from S.
  assign retire = pending && timing_valid &&
                  ($signed(behind) >= $signed({58'd0, deadline_clamped}) ||
                   $signed(behind) < -(64'sd1 <<< 31));

  always_ff @(posedge link_clk) begin
    if (request_event && arm_ok) begin
      active_version_new <= request_version;
      active_bank_new    <= request_bank;
      switch_bsn         <= request_bsn;
      pending            <= 1'b1;
    end else if (retire) begin
      active_version_old <= active_version_new;
      active_bank_old    <= active_bank_new;
      pending            <= 1'b0;
    end
  end

  always_ff @(posedge link_clk or posedge link_cross_rst)
    if (link_cross_rst) begin
      answer_toggle   <= 1'b0;
      answer_accepted <= 1'b0;
    end else if (request_event) begin
      answer_toggle   <= ~answer_toggle;
      answer_accepted <= arm_ok;
    end

  // state seen from bus_clk; the level synchronizers have no reset because
  // the state behind them has none
  logic pending_at_bus;
  logic bank_new_at_bus;
  logic answer_at_bus;
  logic answer_seen;
  logic answer_event;

  bit_sync pending_sync  (.clk(bus_clk), .rst(1'b0), .in(pending),         .out(pending_at_bus));
  bit_sync bank_new_sync (.clk(bus_clk), .rst(1'b0), .in(active_bank_new), .out(bank_new_at_bus));
  bit_sync answer_sync   (.clk(bus_clk), .rst(bus_cross_rst), .in(answer_toggle), .out(answer_at_bus));

  always_ff @(posedge bus_clk or posedge bus_cross_rst)
    if (bus_cross_rst) answer_seen <= 1'b0;
    else               answer_seen <= answer_at_bus;

  assign answer_event = answer_at_bus ^ answer_seen;

  // arm state at bus_clk
  logic armed;
  logic waiting;
  logic watching;
  logic done;
  logic refused;
  logic busy;
  logic shadow_bank;

  assign busy        = armed | pending_at_bus;
  assign shadow_bank = busy ? bank_new_at_bus : ~bank_new_at_bus;

  // register decode
  logic       cfg_entry;
  logic       arm_request;
  logic [1:0] read_delay;

  assign cfg_entry   = cfg_addr[11:9] == '0 && cfg_addr[1:0] == '0;
  assign arm_request = cfg_valid && cfg_write && cfg_addr == 12'h20C && cfg_wdata[0] && !busy;

  always_ff @(posedge bus_clk or posedge bus_rst)
    if (bus_rst) begin
      armed    <= 1'b0;
      waiting  <= 1'b0;
      watching <= 1'b0;
      done     <= 1'b0;
      refused  <= 1'b0;
    end else if (bus_cross_rst) begin
      // The handshake was cut by a link_clk reset, so an arm that link_clk
      // had not taken is reported as refused.
      armed   <= 1'b0;
      waiting <= 1'b0;
      if (armed && !pending_at_bus) refused <= 1'b1;
    end else begin
      if (pending_at_bus) begin
        watching <= 1'b1;
        refused  <= 1'b0;
        if (waiting) begin
          armed   <= 1'b0;
          waiting <= 1'b0;
        end
      end else if (watching) begin
        watching <= 1'b0;
        done     <= 1'b1;
      end

      if (answer_event) begin
        if (answer_accepted) begin
          waiting <= 1'b1;
        end else begin
          armed   <= 1'b0;
          refused <= 1'b1;
        end
      end

      if (arm_request) begin
        armed   <= 1'b1;
        done    <= 1'b0;
        refused <= 1'b0;
      end
    end

  always_ff @(posedge bus_clk or posedge bus_cross_rst)
    if (bus_cross_rst)    request_toggle <= 1'b0;
    else if (arm_request) request_toggle <= ~request_toggle;

  always_ff @(posedge bus_clk)
    if (arm_request) request_bank <= ~bank_new_at_bus;

  // Shadow registers, writes refused while a switch is armed. They have no
  // reset and keep their values through a bus_clk reset, like every register
  // the host writes.
  always_ff @(posedge bus_clk)
    if (cfg_valid && cfg_write && !busy) begin
      case (cfg_addr)
        12'h200: request_version          <= cfg_wdata[7:0];
        12'h204: request_bsn[31:0]        <= cfg_wdata;
        12'h208: request_bsn[63:32]       <= cfg_wdata;
        default: ;
      endcase
    end

  always_ff @(posedge bus_clk)
    if (bus_rst) entry_write <= 1'b0;
    else         entry_write <= cfg_valid && cfg_write && cfg_entry && !busy && cfg_wdata[31:7] == '0;

  always_ff @(posedge bus_clk)
    if (cfg_valid && cfg_entry) begin
      entry_addr  <= {shadow_bank, cfg_addr[8:2]};
      entry_wdata <= cfg_wdata[6:0];
    end

  // answers, entry reads two cycles later than the rest
  always_ff @(posedge bus_clk or posedge bus_rst)
    if (bus_rst) begin
      cfg_done   <= 1'b0;
      cfg_rdata  <= '0;
      cfg_status <= '0;
      read_delay <= '0;
    end else begin
      cfg_done   <= 1'b0;
      read_delay <= {read_delay[0], cfg_valid && !cfg_write && cfg_entry};
      if (read_delay[1]) begin
        cfg_done   <= 1'b1;
        cfg_rdata  <= {25'd0, entry_rdata};
        cfg_status <= STATUS_OK;
      end else if (cfg_valid && !(cfg_entry && !cfg_write)) begin
        cfg_done   <= 1'b1;
        cfg_rdata  <= '0;
        cfg_status <= STATUS_OK;
        if (cfg_entry) begin
          if (busy || cfg_wdata[31:7] != '0) cfg_status <= STATUS_REFUSED;
        end else begin
          case (cfg_addr)
            12'h200, 12'h204, 12'h208: begin
              if (cfg_write && busy) cfg_status <= STATUS_REFUSED;
              if (!cfg_write)
                cfg_rdata <= cfg_addr == 12'h200 ? {24'd0, request_version} :
                             cfg_addr == 12'h204 ? request_bsn[31:0] : request_bsn[63:32];
            end
            12'h20C: begin
              if (cfg_write && cfg_wdata[0] && busy) cfg_status <= STATUS_REFUSED;
              if (!cfg_write) cfg_rdata <= {28'd0, refused, 1'b0, done, busy};
            end
            default: cfg_status <= STATUS_BAD_ADDR;
          endcase
        end
      end
    end

endmodule
