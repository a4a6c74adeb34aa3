// Block timing and the timing registers, region 0x01 (link_clk)
//
// A free-running count cuts link_clk into 480-cycle blocks and the blocks into
// sync intervals of blocks_per_sync. The host (or a peer's training message)
// sets the BSN of the next sync block, which is taken at the next PPS, and
// timing is valid from then on. After that the PPS is only a check: a PPS
// within PPS_TOLERANCE cycles either side of the interval start is regular and moves the
// next block boundary to 480 cycles after it, any other is counted as
// misplaced and ignored, and an interval start with no regular PPS is counted
// as missing. Three missing in a row clear timing_valid.

module block_timing
  import node_pkg::*;
#(
  parameter int PPS_TOLERANCE = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        node_rst,
  input  logic        pps,

  // register port
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic [31:0] cfg_rdata,
  output logic [7:0]  cfg_status,

  // timing from a peer's training message
  input  logic        peer_load,
  input  logic [63:0] peer_next_sync_bsn,
  input  logic [23:0] peer_blocks_per_sync,
  input  logic [5:0]  peer_deadline,

  output logic        block_strobe,
  output logic [63:0] block_bsn,
  output logic        block_sync,
  output logic        timing_valid,
  output logic [5:0]  deadline,
  output logic [23:0] blocks_per_sync,
  output logic [63:0] next_sync_bsn,
  output logic        timing_from_host
);

  localparam int BLOCK_CYCLES = LINK_BLOCK_CYCLES;
  localparam logic [23:0] BLOCKS_PER_SYNC_RESET = 24'd156_250;

  // Fewer than 4 blocks leave no block of an interval in which a training
  // message may carry the next sync BSN.
  localparam logic [23:0] BLOCKS_PER_SYNC_MIN   = 24'd4;

  // PPS edge
  logic pps_level;
  logic pps_seen;
  logic pps_edge;

  bit_sync pps_sync (.clk(clk), .rst(rst), .in(pps), .out(pps_level));

  always_ff @(posedge clk or posedge rst)
    if (rst) pps_seen <= 1'b0;
    else     pps_seen <= pps_level;

  assign pps_edge = pps_level && !pps_seen;

  // The interval length has a second copy for the counting logic, because
  // the output copy is pulled towards the timing copies at the die edges.
  logic [23:0] interval_blocks;

  // position in the interval
  logic [8:0]  cycle;
  logic [23:0] block_index;
  logic        last_cycle;
  logic        last_block;
  logic        early_window;
  logic        late_window;
  logic        pps_due;

  // The cycle comparisons are made one cycle ahead into flops, and the last
  // block index is kept with the interval length, so the PPS decisions that
  // steer the block count and the next sync start from flops. Each flag
  // equals its comparison on the current values, checked below.
  logic [23:0] interval_last;
  logic        cycle_restart;
  logic        at_last_cycle;
  logic        in_early_cycles;
  logic        in_late_cycles;
  logic        at_tolerance;

  assign last_cycle   = at_last_cycle;
  assign last_block   = (block_index == interval_last);
  assign early_window = last_block && in_early_cycles;
  assign late_window  = pps_due && in_late_cycles;

  // register access
  logic        write_access;
  logic        read_access;
  logic        stop;
  logic        load_write;
  logic        pending;
  logic        from_peer;
  logic        host_written;
  logic        last_regular;
  logic [31:0] pps_missing;
  logic [31:0] pps_misplaced;
  logic [31:0] low_stage;
  logic        low_written;
  logic [31:0] next_high_latch;
  logic [31:0] current_high_latch;
  logic        control_value;
  logic        peer_accept;

  assign write_access = cfg_valid && cfg_write;
  assign read_access  = cfg_valid && !cfg_write;
  assign stop         = write_access && cfg_addr == 12'h01C && cfg_wdata[0];
  assign load_write   = write_access && cfg_addr == 12'h008;
  assign peer_accept  = peer_load && !timing_valid && !host_written && !pending && !write_access;

  assign timing_from_host = host_written;

  // events
  logic take_load;
  logic regular_early;
  logic regular_late;
  logic misplaced;
  logic missing;
  logic next_block;
  logic interval_start;

  assign take_load      = pps_edge && pending;
  assign regular_early  = pps_edge && !pending && timing_valid && early_window;
  assign regular_late   = pps_edge && !pending && timing_valid && late_window;
  assign misplaced      = pps_edge && !pending && timing_valid && !early_window && !late_window;
  assign missing        = timing_valid && pps_due && at_tolerance;
  assign next_block     = take_load || regular_early || last_cycle;
  assign interval_start = take_load || regular_early || (last_cycle && last_block);

  assign cycle_restart = regular_late || next_block;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      at_last_cycle   <= 1'(BLOCK_CYCLES == 1);
      in_early_cycles <= 1'(BLOCK_CYCLES - 1 - PPS_TOLERANCE <= 0);
      in_late_cycles  <= 1'(PPS_TOLERANCE > 0);
      at_tolerance    <= 1'(PPS_TOLERANCE == 0);
    end else begin
      at_last_cycle   <= !cycle_restart && cycle == 9'(BLOCK_CYCLES - 2);
      in_early_cycles <= !cycle_restart && cycle >= 9'(BLOCK_CYCLES - 2 - PPS_TOLERANCE);
      in_late_cycles  <= cycle_restart || cycle < 9'(PPS_TOLERANCE - 1);
      at_tolerance    <= !cycle_restart && cycle == 9'(PPS_TOLERANCE - 1);
    end

`ifndef SYNTHESIS
  logic [1:0] resets_seen = '0;
  logic       flags_checked = 1'b0;

  always_ff @(posedge clk) begin
    resets_seen   <= resets_seen | {node_rst, rst};
    flags_checked <= resets_seen == 2'b11 && !rst && !node_rst;
    if (flags_checked && !rst && !node_rst) begin
      assert (at_last_cycle == (cycle == 9'(BLOCK_CYCLES - 1)) &&
              in_early_cycles == (cycle >= 9'(BLOCK_CYCLES - 1 - PPS_TOLERANCE)) &&
              in_late_cycles == (cycle < 9'(PPS_TOLERANCE)) &&
              at_tolerance == (cycle == 9'(PPS_TOLERANCE)))
        else $error("block_timing: cycle flags %b%b%b%b differ at cycle %0d",
                    at_last_cycle, in_early_cycles, in_late_cycles, at_tolerance, cycle);
      assert (interval_last == interval_blocks - 1'b1)
        else $error("block_timing: last block index %0d with %0d blocks a sync interval",
                    interval_last, interval_blocks);
    end
  end
`endif

  // block count
  logic [1:0]  bad_run;
  logic [63:0] bsn_next;

  assign bsn_next = take_load ? next_sync_bsn : block_bsn + 1'b1;

  // The next sync after bsn_next is summed for both choices of bsn_next
  // before the PPS edge picks one, to keep the late PPS edge off the carry.
  logic [63:0] sync_after_load;
  logic [63:0] sync_after_block;
  logic [63:0] sync_after_next;

  assign sync_after_load  = next_sync_bsn + 64'(interval_blocks);
  assign sync_after_block = block_bsn + 64'(interval_blocks) + 64'd1;
  assign sync_after_next  = take_load ? sync_after_load : sync_after_block;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cycle        <= '0;
      block_index  <= '0;
      block_bsn    <= '0;
      block_sync   <= 1'b0;
      block_strobe <= 1'b0;
      timing_valid <= 1'b0;
      pending      <= 1'b0;
      from_peer    <= 1'b0;
      host_written <= 1'b0;
      pps_due      <= 1'b0;
      bad_run      <= '0;
      last_regular <= 1'b0;
    end else begin
      block_strobe <= 1'b0;

      if (regular_late)
        cycle <= '0;
      else if (next_block)
        cycle <= '0;
      else
        cycle <= cycle + 1'b1;

      if (next_block) begin
        block_strobe <= 1'b1;
        block_bsn    <= bsn_next;
        block_index  <= interval_start ? '0 : block_index + 1'b1;
        block_sync   <= interval_start;
      end

      // PPS check
      if (take_load || regular_early || regular_late) begin
        pps_due      <= 1'b0;
        bad_run      <= '0;
        last_regular <= 1'b1;
      end else if (missing) begin
        pps_due      <= 1'b0;
        bad_run      <= bad_run + 1'b1;
        last_regular <= 1'b0;
      end else if (interval_start) begin
        pps_due <= timing_valid;
      end

      if (misplaced)
        last_regular <= 1'b0;

      // validity
      if (stop) begin
        timing_valid <= 1'b0;
        pending      <= 1'b0;
        from_peer    <= 1'b0;
        host_written <= 1'b0;
        pps_due      <= 1'b0;
      end else begin
        if (take_load) begin
          timing_valid <= 1'b1;
          pending      <= 1'b0;
        end else if (missing && bad_run == 2'd2) begin
          timing_valid <= 1'b0;
          pps_due      <= 1'b0;
        end

        if (load_write) begin
          pending   <= 1'b1;
          from_peer <= 1'b0;
        end else if (peer_accept) begin
          pending   <= 1'b1;
          from_peer <= 1'b1;
        end

        if (write_access && (cfg_addr == 12'h000 || cfg_addr == 12'h004 ||
                             cfg_addr == 12'h008 || cfg_addr == 12'h018))
          host_written <= 1'b1;
      end
    end

  // counters
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pps_missing   <= '0;
      pps_misplaced <= '0;
    end else begin
      if (missing)   pps_missing   <= pps_missing + 1'b1;
      if (misplaced) pps_misplaced <= pps_misplaced + 1'b1;
    end

  // host registers
  logic bps_ok;
  logic deadline_ok;

  assign bps_ok      = !timing_valid && cfg_wdata[23:0] >= BLOCKS_PER_SYNC_MIN;
  assign deadline_ok = !timing_valid && cfg_wdata[5:0] >= 6'd4 && cfg_wdata[5:0] <= 6'd32;

  always_ff @(posedge clk or posedge node_rst)
    if (node_rst) begin
      blocks_per_sync    <= BLOCKS_PER_SYNC_RESET;
      interval_blocks    <= BLOCKS_PER_SYNC_RESET;
      interval_last      <= BLOCKS_PER_SYNC_RESET - 1'b1;
      deadline           <= 6'(DEADLINE_RESET);
      next_sync_bsn      <= '0;
      low_stage          <= '0;
      low_written        <= 1'b0;
      next_high_latch    <= '0;
      current_high_latch <= '0;
      control_value      <= 1'b0;
    end else begin
      if (write_access)
        case (cfg_addr)
          12'h000:
            if (bps_ok) begin
              blocks_per_sync <= cfg_wdata[23:0];
              interval_blocks <= cfg_wdata[23:0];
              interval_last   <= cfg_wdata[23:0] - 1'b1;
            end
          12'h004: begin
            low_stage   <= cfg_wdata;
            low_written <= 1'b1;
          end
          12'h008: begin
            next_sync_bsn   <= {cfg_wdata, low_stage};
            next_high_latch <= cfg_wdata;
            low_written     <= 1'b0;
          end
          12'h018: if (deadline_ok) deadline <= cfg_wdata[5:0];
          12'h01C: control_value <= cfg_wdata[0];
          default: ;
        endcase
      else if (read_access)
        case (cfg_addr)
          12'h004: next_high_latch    <= next_sync_bsn[63:32];
          12'h010: current_high_latch <= block_bsn[63:32];
          default: ;
        endcase

      if (peer_accept) begin
        next_sync_bsn <= peer_next_sync_bsn;
        if (peer_blocks_per_sync >= BLOCKS_PER_SYNC_MIN) begin
          blocks_per_sync <= peer_blocks_per_sync;
          interval_blocks <= peer_blocks_per_sync;
          interval_last   <= peer_blocks_per_sync - 1'b1;
        end
        if (peer_deadline >= 6'd4 && peer_deadline <= 6'd32)
          deadline <= peer_deadline;
      end

      // The next sync moves on at every interval start, unless the host has
      // loaded a new one that waits for its PPS.
      if (interval_start && !pending && !load_write)
        if (timing_valid || take_load)
          next_sync_bsn <= sync_after_next;
      if (take_load && !load_write)
        next_sync_bsn <= sync_after_load;
    end

  // read back
  logic [31:0] read_value;
  logic        readable;
  logic        writable;
  logic        refused;

  always_comb begin
    read_value = '0;
    readable   = 1'b1;
    writable   = 1'b1;
    refused    = 1'b0;

    case (cfg_addr)
      12'h000: begin read_value = {8'd0, blocks_per_sync}; refused = !bps_ok; end
      12'h004: read_value = low_written ? low_stage : next_sync_bsn[31:0];
      12'h008: read_value = next_high_latch;
      12'h00C: begin
        read_value = {28'd0, last_regular, from_peer, pending, timing_valid};
        writable   = 1'b0;
      end
      12'h010: begin read_value = block_bsn[31:0];    writable = 1'b0; end
      12'h014: begin read_value = current_high_latch; writable = 1'b0; end
      12'h018: begin read_value = {26'd0, deadline}; refused = !deadline_ok; end
      12'h01C: read_value = {31'd0, control_value};
      12'h020: begin read_value = pps_missing;   writable = 1'b0; end
      12'h024: begin read_value = pps_misplaced; writable = 1'b0; end
      default: readable = 1'b0;
    endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cfg_done   <= 1'b0;
      cfg_rdata  <= '0;
      cfg_status <= STATUS_OK;
    end else begin
      cfg_done <= cfg_valid;
      if (cfg_valid) begin
        cfg_rdata  <= cfg_write ? cfg_wdata : read_value;
        cfg_status <= !readable                           ? STATUS_BAD_ADDR :
                      (cfg_write && (!writable || refused)) ? STATUS_REFUSED  : STATUS_OK;
      end
    end

endmodule
