// Subband table with shadow bank, switched at a host-written BSN
//
// Four banks of 4 x 32 entries are kept in four identical EBRs, one per
// link_clk reader (scatter and the three training message ports), all
// written together from bus_clk. An arm carries the shadow version, bank and
// switch BSN S to link_clk, which accepts or refuses it, and the arm write is
// answered with that decision. Blocks below S keep the old bank and version
// and blocks from S on take the new ones, until the local BSN reaches S + D
// and the old copy is retired. The bus side then copies the new table into
// the shadow bank, so the host can edit a few entries and arm again. A table
// that the host never touched can instead be copied from a peer's training
// message into the two banks not in use, and takes effect at its commit.

module subband_table
  import node_pkg::*;
(
  // register port, region 0x04 (bus_clk)
  input  logic                  bus_clk,
  input  logic                  bus_rst,
  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [11:0]           cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_done,
  output logic [31:0]           cfg_rdata,
  output logic [7:0]            cfg_status,

  // block timing (link_clk)
  input  logic                  link_clk,
  input  logic                  link_rst,
  input  logic [63:0]           block_bsn,
  input  logic                  timing_valid,
  input  logic [31:0]           deadline,

  // lookup, subband one cycle after the enable (link_clk)
  input  logic                  lookup_enable,
  input  logic [1:0]            lookup_bank,
  input  logic [1:0]            lookup_node,
  input  logic [4:0]            lookup_entry,
  output logic [6:0]            lookup_subband,

  // table in use (link_clk)
  output logic [7:0]            version_old,
  output logic [7:0]            version_new,
  output logic [1:0]            bank_old,
  output logic [1:0]            bank_new,
  output logic [31:0]           version_switch_bsn,

  // training message reads, address {pending, node, entry} (link_clk)
  input  logic [2:0][7:0]       message_addr,
  output logic [2:0][6:0]       message_data,
  output logic [7:0]            active_version,
  output logic [7:0]            pending_version,
  output logic                  armed,
  output logic [63:0]           switch_bsn,

  // table copy from a peer's training message (link_clk)
  output logic                  table_adoptable,
  input  logic [2:0]            copy_request,
  output logic [2:0]            copy_grant,
  output logic [2:0]            copy_withdrawn,
  input  logic [2:0]            copy_write,
  input  logic [2:0][7:0]       copy_addr,
  input  logic [2:0][6:0]       copy_data,
  input  logic [2:0]            copy_commit,
  input  logic [2:0][7:0]       copy_active_version,
  input  logic [2:0][7:0]       copy_pending_version,
  input  logic [2:0]            copy_armed,
  input  logic [2:0][63:0]      copy_switch_bsn,

  // scatter starts no emission while a copy is claimed, and a grant waits
  // for the emission in progress (link_clk)
  output logic                  copy_claim,
  input  logic                  lookup_idle
);

  // crossing resets
  logic bus_cross_rst;
  logic link_cross_rst;

  reset_sync bus_cross_reset  (.clk(bus_clk),  .rst_in(bus_rst | link_rst), .rst_out(bus_cross_rst));
  reset_sync link_cross_reset (.clk(link_clk), .rst_in(bus_rst | link_rst), .rst_out(link_cross_rst));

  // Table in use. These flops have no reset: they keep the table through a
  // reset of either domain and take their initial value at configuration.
  logic [7:0]  active_version_old = '0;
  logic [7:0]  active_version_new = '0;
  logic [1:0]  active_bank_old    = 2'd0;
  logic [1:0]  active_bank_new    = 2'd0;
  logic [63:0] switch_point       = '0;
  logic        pending            = 1'b0;
  logic        copy_done          = 1'b0;
  logic [63:0] since_old          = '0;

  assign version_old        = active_version_old;
  assign version_new        = active_version_new;
  assign bank_old           = active_bank_old;
  assign bank_new           = active_bank_new;
  assign version_switch_bsn = switch_point[31:0];

  // training message fields; the switch BSN is cleared when the switch is
  // retired, so it reads zero whenever no switch is pending
  assign active_version  = active_version_old;
  assign pending_version = pending ? active_version_new : 8'd0;
  assign armed           = pending;
  assign switch_bsn      = switch_point;

  // bus side of the entries, address {bank, node, entry}
  logic       entry_write   = 1'b0;
  logic       entry_refresh = 1'b0;
  logic [8:0] entry_addr    = '0;
  logic [6:0] entry_wdata   = '0;
  logic [6:0] entry_data_in;
  logic [6:0] entry_rdata   = '0;

  assign entry_data_in = entry_refresh ? entry_rdata : entry_wdata;

  // link side writes of a granted copy, one cycle after the link's strobe
  logic       copy_write_now  = 1'b0;
  logic [8:0] copy_write_addr = '0;
  logic [6:0] copy_write_data = '0;

  // Entry memories. Every copy holds the same four banks and starts with the
  // default table in each, node m taking subbands 32m to 32m + 31. Copy 0
  // serves the bus and the scatter lookup, copies 1 to 3 the message ports of
  // links 0 to 2. A copy write takes the link port of every copy, so a
  // message read in that cycle returns the written entry instead.
  logic [3:0][8:0] read_addr;
  logic [3:0]      read_enable;
  logic [3:0][6:0] read_data = '0;

  for (genvar c = 0; c < 4; c++) begin : copy
    // true dual-port EBR, written from both clocks
    /* verilator lint_off MULTIDRIVEN */
    logic [6:0] entries [512];
    /* verilator lint_on MULTIDRIVEN */
    logic [8:0] port_addr;

    initial
      for (int i = 0; i < 512; i++)
        entries[i] = 7'(i);

    assign port_addr = copy_write_now ? copy_write_addr : read_addr[c];

    if (c == 0) begin : with_bus_read
      always_ff @(posedge bus_clk) begin
        if (entry_write) entries[entry_addr] <= entry_data_in;
        entry_rdata <= entries[entry_addr];
      end
    end else begin : write_only
      always_ff @(posedge bus_clk)
        if (entry_write) entries[entry_addr] <= entry_data_in;
    end

    always_ff @(posedge link_clk) begin
      if (copy_write_now) entries[port_addr] <= copy_write_data;
      if (read_enable[c]) read_data[c] <= entries[port_addr];
    end
  end

  // scatter lookup
  assign read_addr[0]   = {lookup_bank, lookup_node, lookup_entry};
  assign read_enable[0] = lookup_enable;
  assign lookup_subband = read_data[0];

  // message ports, the pending table reads zero unless a switch is pending
  logic [2:0] message_zero = '0;

  for (genvar k = 0; k < PEERS; k++) begin : message
    assign read_addr[k+1]   = {message_addr[k][7] ? active_bank_new : active_bank_old, message_addr[k][6:0]};
    assign read_enable[k+1] = 1'b1;
    assign message_data[k]  = message_zero[k] ? 7'd0 : read_data[k+1];

    always_ff @(posedge link_clk)
      message_zero[k] <= message_addr[k][7] && !pending;
  end

  // arm request from bus_clk, fields held while armed
  logic        request_toggle;
  logic [7:0]  request_version = '0;
  logic [63:0] request_bsn     = '0;
  logic [1:0]  request_bank    = 2'd0;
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
  assign behind = block_bsn - switch_point;
  assign arm_ok = timing_valid && !pending && ahead != '0 && ahead[63:31] == '0 &&
                  request_version != '0 && request_version != active_version_new;

  // Retire at L >= S + D, or when the local BSN has jumped back from S.
  assign retire = pending && timing_valid &&
                  ($signed(behind) >= $signed({58'd0, deadline_clamped}) ||
                   $signed(behind) < -(64'sd1 <<< 31));

  // copy fields, registered with the write strobe
  logic        commit_now             = 1'b0;
  logic [7:0]  commit_active_version  = '0;
  logic [7:0]  commit_pending_version = '0;
  logic        commit_armed           = 1'b0;
  logic [63:0] commit_switch_bsn      = '0;

  // A copy lands in the two banks that are neither in use nor the shadow,
  // so a copy cut short leaves the table in use untouched.
  always_ff @(posedge link_clk) begin
    if (commit_now) begin
      active_version_old <= commit_active_version;
      active_bank_old    <= active_bank_old ^ 2'd2;
      since_old          <= '0;
      copy_done          <= 1'b1;
      if (commit_armed) begin
        active_version_new <= commit_pending_version;
        active_bank_new    <= active_bank_old ^ 2'd3;
        switch_point       <= commit_switch_bsn;
        pending            <= 1'b1;
      end else begin
        active_version_new <= commit_active_version;
        active_bank_new    <= active_bank_old ^ 2'd2;
      end
    end else if (request_event && arm_ok) begin
      active_version_new <= request_version;
      active_bank_new    <= request_bank;
      switch_point       <= request_bsn;
      pending            <= 1'b1;
    end else if (retire) begin
      active_version_old <= active_version_new;
      active_bank_old    <= active_bank_new;
      since_old          <= switch_point;
      switch_point       <= '0;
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

  // Table state for the bus side. The active table is the one scatter uses
  // for block L, so it turns to the new table at the strobe of S, while the
  // old copy is kept until S + D. The record is held until bus_clk has taken
  // it, and sent again after a reset of either side.
  localparam int RECORD_BITS = 77;

  logic                   reached;
  logic [RECORD_BITS-1:0] record_now  = '0;
  logic [RECORD_BITS-1:0] record_held = '0;
  logic                   record_toggle;
  logic                   record_ack;
  logic                   record_ack_at_link;
  logic                   record_resend;
  logic                   record_send;
  logic                   record_settled;

  // The record is built a cycle ahead, so the 64-bit compare with the block
  // BSN does not sit in front of the record compare.
  assign reached = pending && !behind[63];

  always_ff @(posedge link_clk)
    record_now <= {pending, active_bank_new,
                   reached ? active_bank_new    : active_bank_old,
                   reached ? active_version_new : active_version_old,
                   reached ? switch_point       : since_old};

  bit_sync record_ack_sync (.clk(link_clk), .rst(link_cross_rst), .in(record_ack), .out(record_ack_at_link));

  assign record_send    = record_toggle == record_ack_at_link && (record_resend || record_now != record_held);
  assign record_settled = record_toggle == record_ack_at_link && !record_resend && record_now == record_held;

  always_ff @(posedge link_clk or posedge link_cross_rst)
    if (link_cross_rst) begin
      record_toggle <= 1'b0;
      record_resend <= 1'b1;
    end else if (record_send) begin
      record_toggle <= ~record_toggle;
      record_resend <= 1'b0;
    end

  always_ff @(posedge link_clk)
    if (record_send && !link_cross_rst) record_held <= record_now;

  // Copy arbitration. Before a grant, link_clk asks bus_clk to own the table
  // (copy_want). bus_clk decides against host writes in its own cycle: it
  // answers with copy_owned only if the host has not written the table, and
  // refuses host writes while it owns it. The request is held after a commit
  // until bus_clk has taken the new table state, so no host write lands in a
  // bank chosen from the state before the commit.
  localparam logic [1:0] COPY_IDLE    = 2'd0;
  localparam logic [1:0] COPY_LOCK    = 2'd1;
  localparam logic [1:0] COPY_GRANT   = 2'd2;
  localparam logic [1:0] COPY_RELEASE = 2'd3;

  logic [1:0] copy_state;
  logic [1:0] grant_link;
  logic       copy_want;
  logic       owned_at_link;
  logic       host_touched_at_link;
  logic       copy_owned;
  logic       host_touched = 1'b0;
  logic [1:0] request_first;
  logic [2:0] request_open;
  logic [2:0] barred;
  logic [9:0] grant_timer;

  bit_sync owned_sync   (.clk(link_clk), .rst(link_cross_rst), .in(copy_owned), .out(owned_at_link));
  bit_sync touched_sync (.clk(link_clk), .rst(1'b0), .in(host_touched), .out(host_touched_at_link));

  assign table_adoptable = !host_touched_at_link && !copy_done &&
                           active_version_old == '0 && active_version_new == '0;
  assign copy_claim      = (copy_state == COPY_LOCK && owned_at_link) || copy_state == COPY_GRANT;

  // A link whose grant ran out is passed over until it drops its request,
  // so a link that hangs mid-copy cannot take the table again.
  assign request_open = copy_request & ~barred;

  always_comb
    if (request_open[0])      request_first = 2'd0;
    else if (request_open[1]) request_first = 2'd1;
    else                      request_first = 2'd2;

  // Grant limit. A whole copy ends within 270 cycles of its grant, so a
  // grant still held when bit 9 sets (512 cycles) is withdrawn as if dropped.
  always_ff @(posedge link_clk or posedge link_cross_rst)
    if (link_cross_rst)                 grant_timer <= '0;
    else if (copy_state != COPY_GRANT)  grant_timer <= '0;
    else if (!grant_timer[9])           grant_timer <= grant_timer + 1'b1;

  // Registered, because it crosses to bus_clk. The record lags the table
  // state by a cycle, so the first cycle of a release never counts as
  // settled.
  logic release_seen;

  always_ff @(posedge link_clk or posedge link_cross_rst)
    if (link_cross_rst) begin
      copy_want    <= 1'b0;
      release_seen <= 1'b0;
    end else begin
      copy_want    <= copy_state == COPY_LOCK || copy_state == COPY_GRANT ||
                      (copy_state == COPY_RELEASE && (!record_settled || !release_seen));
      release_seen <= copy_state == COPY_RELEASE;
    end

  always_ff @(posedge link_clk or posedge link_cross_rst)
    if (link_cross_rst) begin
      copy_state     <= COPY_IDLE;
      grant_link     <= '0;
      copy_grant     <= '0;
      copy_withdrawn <= '0;
      barred         <= '0;
    end else begin
      barred         <= barred & copy_request;
      copy_withdrawn <= '0;

      case (copy_state)
        COPY_IDLE:
          if (table_adoptable && request_open != '0) copy_state <= COPY_LOCK;
        COPY_LOCK:
          if (!table_adoptable || request_open == '0) begin
            copy_state <= COPY_RELEASE;
          end else if (owned_at_link && lookup_idle) begin
            copy_state             <= COPY_GRANT;
            grant_link             <= request_first;
            copy_grant             <= '0;
            copy_grant[request_first] <= 1'b1;
          end
        COPY_GRANT:
          if (commit_now || !copy_request[grant_link]) begin
            copy_state <= COPY_RELEASE;
            copy_grant <= '0;
          end else if (grant_timer[9]) begin
            copy_state                 <= COPY_RELEASE;
            copy_grant                 <= '0;
            copy_withdrawn[grant_link] <= 1'b1;
            barred[grant_link]         <= 1'b1;
          end
        default:
          if (!owned_at_link) copy_state <= COPY_IDLE;
      endcase
    end

  // reset at a clock edge, because these flops steer a RAM write
  always_ff @(posedge link_clk)
    if (link_cross_rst) begin
      copy_write_now <= 1'b0;
      commit_now     <= 1'b0;
    end else begin
      copy_write_now <= copy_state == COPY_GRANT && copy_grant[grant_link] && copy_write[grant_link];
      commit_now     <= copy_state == COPY_GRANT && copy_grant[grant_link] && copy_commit[grant_link] &&
                        !commit_now && !grant_timer[9];
    end

  always_ff @(posedge link_clk) begin
    copy_write_addr        <= {copy_addr[grant_link][7] ? active_bank_old ^ 2'd3 : active_bank_old ^ 2'd2,
                               copy_addr[grant_link][6:0]};
    copy_write_data        <= copy_data[grant_link];
    commit_active_version  <= copy_active_version[grant_link];
    commit_pending_version <= copy_pending_version[grant_link];
    commit_armed           <= copy_armed[grant_link];
    commit_switch_bsn      <= copy_switch_bsn[grant_link];
  end

  // state seen from bus_clk; the level synchronizers have no reset because
  // the state behind them has none
  logic       pending_at_bus;
  logic       copied_at_bus;
  logic       answer_at_bus;
  logic       answer_seen;
  logic       answer_event;
  logic       want_at_bus;
  logic       record_at_bus;

  bit_sync                pending_sync  (.clk(bus_clk), .rst(1'b0), .in(pending),         .out(pending_at_bus));
  bit_sync                copied_sync   (.clk(bus_clk), .rst(1'b0), .in(copy_done),       .out(copied_at_bus));
  bit_sync                answer_sync   (.clk(bus_clk), .rst(bus_cross_rst), .in(answer_toggle), .out(answer_at_bus));
  bit_sync                want_sync     (.clk(bus_clk), .rst(bus_cross_rst), .in(copy_want),     .out(want_at_bus));
  bit_sync                record_sync   (.clk(bus_clk), .rst(bus_cross_rst), .in(record_toggle), .out(record_at_bus));

  always_ff @(posedge bus_clk or posedge bus_cross_rst)
    if (bus_cross_rst) answer_seen <= 1'b0;
    else               answer_seen <= answer_at_bus;

  assign answer_event = answer_at_bus ^ answer_seen;

  // Table state taken from link_clk. It has no reset, so it keeps the last
  // state seen through a reset of either side until link_clk sends it again.
  logic        view_pending    = 1'b0;
  logic [1:0]  view_bank_new   = 2'd0;
  logic [1:0]  view_bank       = 2'd0;
  logic [7:0]  view_version    = '0;
  logic [63:0] view_since      = '0;

  always_ff @(posedge bus_clk or posedge bus_cross_rst)
    if (bus_cross_rst) record_ack <= 1'b0;
    else               record_ack <= record_at_bus;

  always_ff @(posedge bus_clk)
    if (record_at_bus != record_ack && !bus_cross_rst)
      {view_pending, view_bank_new, view_bank, view_version, view_since} <= record_held;

  // Shadow refresh. The shadow is the partner of the active bank, and once
  // no switch is pending it must hold a copy of the active table. The bank
  // last copied has no reset, so a refresh cut by a bus_clk reset runs again.
  logic [1:0] shadow_source = 2'd0;
  logic       refresh_needed;

  assign refresh_needed = !view_pending && view_bank != shadow_source;

  // arm state at bus_clk
  logic host_armed;
  logic waiting;
  logic watching;
  logic done;
  logic refused;
  logic arm_busy;
  logic busy;
  logic [1:0] shadow_bank;

  assign arm_busy    = host_armed | pending_at_bus | view_pending | refresh_needed;
  assign busy        = arm_busy | copy_owned;
  assign shadow_bank = view_pending ? view_bank_new : refresh_needed ? view_bank : view_bank ^ 2'd1;

  // register decode
  logic       cfg_entry;
  logic       cfg_active;
  logic       entry_read;
  logic       entry_host_write;
  logic       arm_request;
  logic       host_write;
  logic [1:0] read_delay;

  assign cfg_entry        = cfg_addr[11:9] == 3'd0 && cfg_addr[1:0] == '0;
  assign cfg_active       = cfg_addr[11:9] == 3'd2 && cfg_addr[1:0] == '0;
  assign entry_read       = cfg_valid && !cfg_write && (cfg_entry || cfg_active);
  assign entry_host_write = cfg_valid && cfg_write && cfg_entry && !busy && cfg_wdata[31:7] == '0;
  assign arm_request      = cfg_valid && cfg_write && cfg_addr == 12'h20C && cfg_wdata[0] && !busy;
  assign host_write       = cfg_valid && cfg_write && !busy &&
                            ((cfg_entry && cfg_wdata[31:7] == '0) || cfg_addr == 12'h200 ||
                             cfg_addr == 12'h204 || cfg_addr == 12'h208 ||
                             (cfg_addr == 12'h20C && cfg_wdata[0]));

  // Table ownership for a copy. The host's first write wins over a copy that
  // bus_clk has not yet seen. Ownership ends two cycles after the request has
  // fallen, by when the bank and pending state of a commit are in the view.
  logic [1:0] want_history;

  always_ff @(posedge bus_clk)
    if (host_write) host_touched <= 1'b1;

  always_ff @(posedge bus_clk or posedge bus_cross_rst)
    if (bus_cross_rst) begin
      copy_owned   <= 1'b0;
      want_history <= '0;
    end else begin
      want_history <= {want_history[0], want_at_bus};
      if (!copy_owned)
        copy_owned <= want_at_bus && !host_touched && !host_write;
      else if (!want_at_bus && want_history == '0)
        copy_owned <= 1'b0;
    end

  // Arm answer. The arm write stays open until link_clk has decided. When a
  // reset cuts the crossing, the arm was taken exactly if pending is seen
  // once the synchronizer has settled. A link_clk without a clock ends the
  // access with a timeout well inside the register bridge's own, and the arm
  // is then decided whenever link_clk runs again.
  localparam int ARM_TIMEOUT = 64;

  logic       reply_wait;
  logic [6:0] reply_timer;
  logic       cut;
  logic [1:0] cut_settle;
  logic       cut_decided;
  logic       arm_taken;
  logic       arm_refused;
  logic       reply_expired;

  assign cut_decided   = cut && cut_settle == 2'd3;
  assign arm_taken     = (answer_event && answer_accepted) || (cut_decided && pending_at_bus);
  assign arm_refused   = (answer_event && !answer_accepted) || (cut_decided && !pending_at_bus);
  assign reply_expired = reply_wait && reply_timer == 7'(ARM_TIMEOUT - 1);

  always_ff @(posedge bus_clk or posedge bus_rst)
    if (bus_rst) begin
      host_armed  <= 1'b0;
      waiting     <= 1'b0;
      watching    <= 1'b0;
      done        <= 1'b0;
      refused     <= 1'b0;
      reply_wait  <= 1'b0;
      reply_timer <= '0;
      cut         <= 1'b0;
      cut_settle  <= '0;
    end else begin
      // switch seen through to its shadow refresh
      if (view_pending) begin
        watching <= 1'b1;
        refused  <= 1'b0;
        if (waiting) begin
          host_armed <= 1'b0;
          waiting    <= 1'b0;
        end
      end else if (watching && !refresh_needed) begin
        watching <= 1'b0;
        done     <= 1'b1;
      end

      // crossing cut before the answer came
      if (cut) begin
        cut_settle <= cut_settle + 1'b1;
        if (cut_decided) cut <= 1'b0;
      end else if (bus_cross_rst && host_armed && !waiting) begin
        cut        <= 1'b1;
        cut_settle <= '0;
      end

      if (arm_taken) waiting <= 1'b1;
      if (arm_refused) begin
        host_armed <= 1'b0;
        refused    <= 1'b1;
      end

      if (reply_wait) reply_timer <= reply_timer + 1'b1;
      if (arm_taken || arm_refused || reply_expired) reply_wait <= 1'b0;

      // An arm while the crossing is in reset is refused at once.
      if (arm_request) begin
        done    <= 1'b0;
        refused <= bus_cross_rst;
        if (!bus_cross_rst) begin
          host_armed  <= 1'b1;
          reply_wait  <= 1'b1;
          reply_timer <= '0;
        end
      end
    end

  always_ff @(posedge bus_clk or posedge bus_cross_rst)
    if (bus_cross_rst)    request_toggle <= 1'b0;
    else if (arm_request) request_toggle <= ~request_toggle;

  always_ff @(posedge bus_clk)
    if (arm_request) request_bank <= view_bank ^ 2'd1;

  // Shadow registers, writes refused while a switch is armed or a copy owns
  // the table. They have no reset and keep their values through a bus_clk
  // reset, like every register the host writes.
  always_ff @(posedge bus_clk)
    if (cfg_valid && cfg_write && !busy) begin
      case (cfg_addr)
        12'h200: request_version          <= cfg_wdata[7:0];
        12'h204: request_bsn[31:0]        <= cfg_wdata;
        12'h208: request_bsn[63:32]       <= cfg_wdata;
        default: ;
      endcase
    end

  // Entry port. A host access takes it in its own cycle, and the refresh
  // copies one entry every two cycles otherwise. The refresh write takes its
  // data straight from the read register, and an entry whose copy a host
  // read has cut into is read again.
  logic       refresh_write = 1'b0;
  logic [6:0] refresh_index = '0;

  always_ff @(posedge bus_clk)
    if (bus_rst) begin
      entry_write   <= 1'b0;
      entry_refresh <= 1'b0;
      refresh_write <= 1'b0;
      refresh_index <= '0;
    end else begin
      entry_write   <= 1'b0;
      entry_refresh <= 1'b0;
      if (entry_read || entry_host_write) begin
        entry_write   <= entry_host_write;
        refresh_write <= 1'b0;
      end else if (refresh_needed && read_delay == '0) begin
        refresh_write <= !refresh_write;
        if (refresh_write) begin
          entry_write   <= 1'b1;
          entry_refresh <= 1'b1;
          refresh_index <= refresh_index + 1'b1;
        end
      end else begin
        refresh_write <= 1'b0;
      end
    end

  always_ff @(posedge bus_clk)
    if (!bus_rst && !entry_read && !entry_host_write && refresh_needed && read_delay == '0 &&
        refresh_write && refresh_index == 7'd127)
      shadow_source <= view_bank;

  always_ff @(posedge bus_clk)
    if (entry_read || entry_host_write) begin
      entry_addr  <= {cfg_active ? view_bank : shadow_bank, cfg_addr[8:2]};
      entry_wdata <= cfg_wdata[6:0];
    end else if (refresh_needed && read_delay == '0) begin
      entry_addr <= {refresh_write ? view_bank ^ 2'd1 : view_bank, refresh_index};
    end

  // answers, entry reads two cycles later than the rest, the arm when
  // link_clk has decided
  logic [31:0] since_high_latch;

  always_ff @(posedge bus_clk or posedge bus_rst)
    if (bus_rst) begin
      cfg_done         <= 1'b0;
      cfg_rdata        <= '0;
      cfg_status       <= '0;
      read_delay       <= '0;
      since_high_latch <= '0;
    end else begin
      cfg_done   <= 1'b0;
      read_delay <= {read_delay[0], entry_read};
      if (read_delay[1]) begin
        cfg_done   <= 1'b1;
        cfg_rdata  <= {25'd0, entry_rdata};
        cfg_status <= STATUS_OK;
      end else if (reply_wait && (arm_taken || arm_refused || reply_expired)) begin
        cfg_done   <= 1'b1;
        cfg_rdata  <= '0;
        cfg_status <= arm_taken ? STATUS_OK : arm_refused ? STATUS_REFUSED : STATUS_TIMEOUT;
      end else if (cfg_valid && !entry_read && !(arm_request && !bus_cross_rst)) begin
        cfg_done   <= 1'b1;
        cfg_rdata  <= '0;
        cfg_status <= STATUS_OK;
        if (cfg_entry) begin
          if (busy || cfg_wdata[31:7] != '0) cfg_status <= STATUS_REFUSED;
        end else if (cfg_active) begin
          cfg_status <= STATUS_REFUSED;
        end else begin
          case (cfg_addr)
            12'h200, 12'h204, 12'h208: begin
              if (cfg_write && busy) cfg_status <= STATUS_REFUSED;
              if (!cfg_write)
                cfg_rdata <= cfg_addr == 12'h200 ? {24'd0, request_version} :
                             cfg_addr == 12'h204 ? request_bsn[31:0] : request_bsn[63:32];
            end
            12'h20C: begin
              if (cfg_write && cfg_wdata[0] && (busy || bus_cross_rst)) cfg_status <= STATUS_REFUSED;
              if (!cfg_write) cfg_rdata <= {28'd0, refused, copied_at_bus, done, arm_busy};
            end
            12'h210, 12'h218, 12'h21C: begin
              if (cfg_write) cfg_status <= STATUS_REFUSED;
              else if (cfg_addr == 12'h210) cfg_rdata <= {24'd0, view_version};
              else if (cfg_addr == 12'h21C) cfg_rdata <= since_high_latch;
              else begin
                cfg_rdata        <= view_since[31:0];
                since_high_latch <= view_since[63:32];
              end
            end
            default: cfg_status <= STATUS_BAD_ADDR;
          endcase
        end
      end
    end

endmodule
