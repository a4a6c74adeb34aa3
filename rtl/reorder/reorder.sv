// Reorder buffers of the four sources and their read side
//
// Buffer q holds the blocks of source (node_id + q) mod 4: port 0 is written by
// scatter and ports 1 to 3 by the receivers of mesh links 0 to 2. At every local
// block strobe L the link side checks which buffers hold block n = L - D
// committed, clears those slots, and passes n, its sync flag and the missing
// flags to bf_clk through a pulse synchronizer with held fields. The read side
// then reads word w of slot n mod 32 from all four buffers every 10 cycles.

module reorder
  import node_pkg::*;
(
  input  logic                  link_clk,
  input  logic                  link_rst,
  input  logic                  bf_clk,
  input  logic                  bf_rst,
  input  logic [1:0]            node_id,

  // block timing (link_clk)
  input  logic                  block_strobe,
  input  logic [63:0]           block_bsn,
  input  logic                  block_sync,
  input  logic                  timing_valid,
  input  logic [31:0]           deadline,
  input  logic [23:0]           blocks_per_sync,

  // expected table version (link_clk)
  input  logic [7:0]            version_old,
  input  logic [7:0]            version_new,
  input  logic [31:0]           version_switch_bsn,

  // block write ports (link_clk), 0 scatter, 1 to 3 mesh links 0 to 2
  input  logic [3:0]            blk_start,
  input  logic [3:0][31:0]      blk_bsn,
  input  logic [3:0][7:0]       blk_version,
  input  logic [3:0]            blk_word_valid,
  input  logic [3:0][5:0]       blk_word_index,
  input  logic [3:0][95:0]      blk_word,
  input  logic [3:0]            blk_end,
  input  logic [3:0]            blk_good,
  input  logic [3:0]            blk_void,

  // source alignment, 0 the local ports, 1 to 3 the receivers of links 0 to 2 (link_clk)
  input  logic [3:0]            source_aligned,
  input  logic [3:0]            alignment_drop,

  // register port, region 0x08 (link_clk)
  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [11:0]           cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_done,
  output logic [31:0]           cfg_rdata,
  output logic [7:0]            cfg_status,

  // beamformer input (bf_clk)
  output logic                  in_block_start,
  output logic [63:0]           in_bsn,
  output logic                  in_sync,
  output logic [3:0]            in_missing,
  output logic                  in_word_valid,
  output logic [5:0]            in_word_index,
  output logic [NODES*WORD_BITS-1:0] in_word = '0
);

  // crossing resets
  logic link_cross_rst;
  logic bf_cross_rst;

  reset_sync link_cross_reset (.clk(link_clk), .rst_in(link_rst | bf_rst), .rst_out(link_cross_rst));
  reset_sync bf_cross_reset   (.clk(bf_clk),   .rst_in(link_rst | bf_rst), .rst_out(bf_cross_rst));

  // local timing
  logic        window_valid;
  logic [63:0] local_bsn;
  logic [5:0]  deadline_used;
  logic [5:0]  blocks_seen;
  logic [5:0]  window_limit;
  logic [1:0]  strobe_delay;
  logic [63:0] sync_history;
  logic [5:0]  deadline_clamped;

  always_comb
    if (deadline < 32'd4)       deadline_clamped = 6'd4;
    else if (deadline > 32'd32) deadline_clamped = 6'd32;
    else                        deadline_clamped = deadline[5:0];

  // The window limit is D - 1, or the number of blocks since the timing
  // started if that is smaller, so no block from before the start is accepted.
  always_ff @(posedge link_clk or posedge link_rst)
    if (link_rst) begin
      window_valid  <= 1'b0;
      local_bsn     <= '0;
      deadline_used <= 6'(DEADLINE_RESET);
      blocks_seen   <= '0;
      window_limit  <= '0;
      strobe_delay  <= '0;
    end else begin
      strobe_delay <= {strobe_delay[0], block_strobe && timing_valid};
      if (!timing_valid) begin
        window_valid <= 1'b0;
        blocks_seen  <= '0;
        window_limit <= '0;
      end else if (block_strobe) begin
        window_valid  <= 1'b1;
        local_bsn     <= block_bsn;
        deadline_used <= deadline_clamped;
        if (window_valid && blocks_seen != 6'd31) blocks_seen <= blocks_seen + 1'b1;
        if (!window_valid)
          window_limit <= '0;
        else if (blocks_seen + 1'b1 < deadline_clamped - 6'd2)
          window_limit <= blocks_seen + 1'b1;
        else
          window_limit <= deadline_clamped - 6'd2;
      end
    end

  always_ff @(posedge link_clk or posedge link_rst)
    if (link_rst)          sync_history <= '0;
    else if (!timing_valid) sync_history <= '0;
    else if (block_strobe) sync_history[block_bsn[5:0]] <= block_sync;

  // The blocks read just after a load lie before it and have no history, so
  // their sync flag is found from the loaded numbering. Bit k of the mask
  // is set when k is a whole number of intervals, and a load that jumps the
  // BSN while timing stays valid counts as a load too.
  logic [32:1] early_sync_mask;
  logic [63:0] expected_bsn;
  logic [5:0]  since_load;
  logic        load_on_sync;
  logic        early_read;
  logic        early_sync;
  logic        load_strobe;

  always_ff @(posedge link_clk or posedge link_rst)
    if (link_rst)
      early_sync_mask <= '0;
    else
      for (int k = 1; k <= 32; k++) begin
        early_sync_mask[k] <= 1'b0;
        for (int d = 1; d <= 32; d++)
          if (k % d == 0 && blocks_per_sync == 24'(d)) early_sync_mask[k] <= 1'b1;
      end

  assign load_strobe = !window_valid || block_bsn != expected_bsn;

  always_ff @(posedge link_clk or posedge link_rst)
    if (link_rst) begin
      expected_bsn <= '0;
      since_load   <= '0;
      load_on_sync <= 1'b0;
      early_read   <= 1'b0;
      early_sync   <= 1'b0;
    end else begin
      if (timing_valid && block_strobe) begin
        expected_bsn <= block_bsn + 1'b1;
        if (load_strobe) begin
          since_load   <= '0;
          load_on_sync <= block_sync;
        end else if (since_load != 6'd63) begin
          since_load <= since_load + 1'b1;
        end
      end

      if (strobe_delay[0]) begin
        early_read <= since_load < deadline_used;
        early_sync <= load_on_sync && early_sync_mask[6'(deadline_used - since_load)];
      end
    end

  // write sides
  logic [3:0]            present;
  logic [3:0]            mem_write;
  logic [3:0][10:0]      mem_addr;
  logic [3:0][95:0]      mem_data;
  logic [3:0][5:0][31:0] counts;
  logic                  check;
  logic [63:0]           read_bsn = '0;

  for (genvar q = 0; q < NODES; q++) begin : buffer
    reorder_write write_side (
      .clk                (link_clk),
      .rst                (link_rst),
      .window_valid       (window_valid),
      .local_bsn          (local_bsn[31:0]),
      .window_limit       (window_limit),
      .version_old        (version_old),
      .version_new        (version_new),
      .version_switch_bsn (version_switch_bsn),
      .blk_start          (blk_start[q]),
      .blk_bsn            (blk_bsn[q]),
      .blk_version        (blk_version[q]),
      .blk_word_valid     (blk_word_valid[q]),
      .blk_word_index     (blk_word_index[q]),
      .blk_word           (blk_word[q]),
      .blk_end            (blk_end[q]),
      .blk_good           (blk_good[q]),
      .blk_void           (blk_void[q]),
      .check              (check),
      .check_bsn          (read_bsn[31:0]),
      .check_present      (present[q]),
      .mem_write          (mem_write[q]),
      .mem_addr           (mem_addr[q]),
      .mem_data           (mem_data[q]),
      .counts             (counts[q])
    );
  end

  // Slot check two cycles after the strobe. A commit decided in the strobe
  // cycle still sees the previous BSN and lands in the tags one cycle later,
  // so the check must not come earlier.
  always_ff @(posedge link_clk)
    if (strobe_delay[0]) read_bsn <= local_bsn - 64'(deadline_used);

  assign check = strobe_delay[1] && window_valid;

  logic check_done;

  always_ff @(posedge link_clk or posedge link_rst)
    if (link_rst) check_done <= 1'b0;
    else          check_done <= check;

  // Held fields of the crossing. They change only in the cycle in which the
  // toggle flips and are sampled at least two bf_clk edges after it, so they
  // pass without synchronizers.
  logic [63:0] hold_bsn;
  logic        hold_sync;
  logic [3:0]  hold_missing;

  always_ff @(posedge link_clk or posedge link_cross_rst)
    if (link_cross_rst) begin
      hold_bsn     <= '0;
      hold_sync    <= 1'b0;
      hold_missing <= '1;
    end else if (check_done) begin
      hold_bsn  <= read_bsn;
      hold_sync <= early_read ? early_sync : sync_history[read_bsn[5:0]];
      for (int m = 0; m < NODES; m++)
        hold_missing[m] <= !present[2'(m - node_id)];
    end

  logic read_start;

  pulse_sync read_strobe_sync (
    .src_clk   (link_clk),
    .src_rst   (link_cross_rst),
    .src_pulse (check_done),
    .dst_clk   (bf_clk),
    .dst_rst   (bf_cross_rst),
    .dst_pulse (read_start)
  );

  // read sequence, one word every 10 cycles
  // node number for the read side; it changes only while both domains are
  // held in the node reset
  logic [1:0] node_id_bf;

  bit_sync #(.WIDTH(2)) node_id_sync (.clk(bf_clk), .rst(1'b0), .in(node_id), .out(node_id_bf));

  logic       reading;
  logic [5:0] read_word;
  logic [3:0] read_phase;
  logic [4:0] read_slot;
  logic [1:0] rotate;

  always_ff @(posedge bf_clk or posedge bf_rst)
    if (bf_rst) begin
      reading        <= 1'b0;
      read_word      <= '0;
      read_phase     <= '0;
      read_slot      <= '0;
      rotate         <= '0;
      in_block_start <= 1'b0;
      in_bsn         <= '0;
      in_sync        <= 1'b0;
      in_missing     <= '1;
    end else begin
      in_block_start <= read_start;
      if (read_start) begin
        reading    <= 1'b1;
        read_word  <= '0;
        read_phase <= '0;
        read_slot  <= hold_bsn[4:0];
        rotate     <= node_id_bf;
        in_bsn     <= hold_bsn;
        in_sync    <= hold_sync;
        in_missing <= hold_missing;
      end else if (reading) begin
        if (read_phase == 4'd9) begin
          read_phase <= '0;
          read_word  <= read_word + 1'b1;
          if (read_word == 6'd63) reading <= 1'b0;
        end else begin
          read_phase <= read_phase + 1'b1;
        end
      end
    end

  // Slot memories. The last address of a block reaches the EBRs at most
  // 3 + 632 bf_clk cycles after the toggle, which itself follows the strobe by
  // two link_clk cycles, so about 5.32 us after the strobe. The slot cannot be
  // written again for block n + 32 before 6.43 us after it (one block and two
  // link_clk cycles). The testbench checks this with its slot-read assertion.
  logic        read_issue;
  logic        read_enable = 1'b0;
  logic [10:0] read_addr   = '0;

  assign read_issue = reading && !read_start && read_phase == 4'd0;

  always_ff @(posedge bf_clk)
    if (bf_rst) read_enable <= 1'b0;
    else        read_enable <= read_issue;

  always_ff @(posedge bf_clk)
    if (read_issue) read_addr <= {read_slot, read_word};

  logic [3:0][95:0] read_data;

  for (genvar q = 0; q < NODES; q++) begin : store
    reorder_store slots (
      .write_clk    (link_clk),
      .write_enable (mem_write[q]),
      .write_addr   (mem_addr[q]),
      .write_data   (mem_data[q]),
      .read_clk     (bf_clk),
      .read_enable  (read_enable),
      .read_addr    (read_addr),
      .read_data    (read_data[q])
    );
  end

  // Output words. The EBR output register and one free-running copy sit
  // before the rotation to source order and the zero fill. The memories hold
  // their output between reads, so the copy carries the word that was read.
  logic [2:0]       data_valid;
  logic [5:0]       index_delay [3] = '{6'd0, 6'd0, 6'd0};
  logic [3:0][95:0] read_data_far   = '0;

  always_ff @(posedge bf_clk or posedge bf_rst)
    if (bf_rst) data_valid <= '0;
    else        data_valid <= {data_valid[1:0], read_enable};

  always_ff @(posedge bf_clk) begin
    index_delay[0] <= read_addr[5:0];
    for (int i = 1; i < 3; i++) index_delay[i] <= index_delay[i-1];
    read_data_far <= read_data;
  end

  always_ff @(posedge bf_clk)
    if (data_valid[2])
      for (int m = 0; m < NODES; m++)
        in_word[WORD_BITS*m +: WORD_BITS] <= in_missing[m] ? '0 : read_data_far[2'(m - rotate)];

  always_ff @(posedge bf_clk or posedge bf_rst)
    if (bf_rst) begin
      in_word_valid <= 1'b0;
      in_word_index <= '0;
    end else begin
      in_word_valid <= data_valid[2];
      if (data_valid[2]) in_word_index <= index_delay[2];
    end

  // alignment drops per port
  logic [3:0][31:0] drops;

  always_ff @(posedge link_clk or posedge link_rst)
    if (link_rst) drops <= '0;
    else
      for (int q = 0; q < NODES; q++)
        if (alignment_drop[q]) drops[q] <= drops[q] + 1'b1;

  // registers, counters of source m at 0x20m
  logic [1:0] cfg_source;
  logic [1:0] cfg_port;
  logic       cfg_counter_valid;
  logic [2:0] cfg_counter;

  // The node number is held in a flop here for the register reads, because
  // it arrives from a synchronizer across the die. It changes only with the
  // straps, and the check below shows that no access sees it change.
  logic [1:0] node_id_held = '0;

  always_ff @(posedge link_clk)
    node_id_held <= node_id;

  assign cfg_source = cfg_addr[6:5];
  assign cfg_port   = 2'(cfg_source - node_id_held);

`ifndef SYNTHESIS
  always_ff @(posedge link_clk)
    if (!link_rst && cfg_valid)
      assert (node_id_held == node_id)
        else $error("reorder: node number %0d read while %0d is held", node_id, node_id_held);
`endif

  always_comb begin
    cfg_counter_valid = 1'b1;
    case (cfg_addr[4:2])
      3'd1:    cfg_counter = 3'd0;
      3'd2:    cfg_counter = 3'd1;
      3'd3:    cfg_counter = 3'd2;
      3'd4:    cfg_counter = 3'd4;
      3'd5:    cfg_counter = 3'd3;
      3'd7:    cfg_counter = 3'd5;
      default: begin
        cfg_counter       = 3'd0;
        cfg_counter_valid = 1'b0;
      end
    endcase
  end

  always_ff @(posedge link_clk or posedge link_rst)
    if (link_rst) begin
      cfg_done   <= 1'b0;
      cfg_rdata  <= '0;
      cfg_status <= '0;
    end else begin
      cfg_done <= cfg_valid;
      if (cfg_valid) begin
        cfg_rdata  <= '0;
        cfg_status <= STATUS_BAD_ADDR;
        if (cfg_addr[11:7] == '0 && cfg_addr[1:0] == '0 && cfg_addr[4:2] == 3'd0) begin
          cfg_status <= cfg_write ? STATUS_REFUSED : STATUS_OK;
          if (!cfg_write) cfg_rdata <= {31'd0, source_aligned[cfg_port]};
        end else if (cfg_addr[11:7] == '0 && cfg_addr[1:0] == '0 && cfg_addr[4:2] == 3'd6) begin
          cfg_status <= cfg_write ? STATUS_REFUSED : STATUS_OK;
          if (!cfg_write) cfg_rdata <= drops[cfg_port];
        end else if (cfg_addr[11:7] == '0 && cfg_addr[1:0] == '0 && cfg_counter_valid) begin
          cfg_status <= cfg_write ? STATUS_REFUSED : STATUS_OK;
          if (!cfg_write) cfg_rdata <= counts[cfg_port][cfg_counter];
        end else if (cfg_addr == 12'h080) begin
          cfg_status <= cfg_write ? STATUS_REFUSED : STATUS_OK;
          if (!cfg_write) cfg_rdata <= {20'd0, hold_missing, 2'd0, deadline_used};
        end
      end
    end

endmodule
