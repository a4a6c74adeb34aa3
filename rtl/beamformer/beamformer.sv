// Beamformer with double-buffered weights
//
// Each input word (24 samples of one subband and polarization) is held for
// ten cycles while 24 complex lanes multiply it by the weights of beams 0 to
// 9, one weight row per cycle. Two adder trees and two requantizers turn each
// row into one beamlet sample, 21 cycles after the word arrived. The weight
// bank is fixed at every block start and changes only at a sync block after
// the host has armed a switch, so a block never mixes weight sets.

module beamformer
  import node_pkg::*;
(
  input  logic         bf_clk,
  input  logic         bf_rst,
  input  logic         bf_node_rst,
  input  logic         bus_clk,
  input  logic         bus_rst,

  // beamformer input
  input  logic         in_block_start,
  input  logic [63:0]  in_bsn,
  input  logic         in_sync,
  input  logic [3:0]   in_missing,
  input  logic         in_word_valid,
  input  logic [5:0]   in_word_index,
  input  logic [383:0] in_word,

  // beamlet output
  output logic         out_block_start,
  output logic [63:0]  out_bsn,
  output logic         out_sync,
  output logic [3:0]   out_missing,
  output logic         out_valid,
  output logic [5:0]   out_word_index,
  output logic [3:0]   out_beam,
  output logic [15:0]  out_sample,
  output logic         out_block_end,

  // register port, region 0x09 in bf_clk
  input  logic         bf_cfg_valid,
  input  logic         bf_cfg_write,
  input  logic [11:0]  bf_cfg_addr,
  input  logic [31:0]  bf_cfg_wdata,
  output logic         bf_cfg_done,
  output logic [31:0]  bf_cfg_rdata,
  output logic [7:0]   bf_cfg_status,

  // register port, region 0x0A in bus_clk
  input  logic         bus_cfg_valid,
  input  logic         bus_cfg_write,
  input  logic [11:0]  bus_cfg_addr,
  input  logic [31:0]  bus_cfg_wdata,
  output logic         bus_cfg_done,
  output logic [31:0]  bus_cfg_rdata,
  output logic [7:0]   bus_cfg_status
);

  localparam int BEAM_LAST  = BEAMS - 1;
  localparam int WORD_LAST  = SLOT_WORDS - 1;
  localparam int ANTENNAS   = STATION_ANTENNAS;

  // pipeline depth after the sequencer
  localparam int MEMORY_LATENCY     = 4;
  localparam int MULTIPLIER_LATENCY = 4;
  localparam int SUM_LATENCY        = 6;
  localparam int REQUANT_LATENCY    = 6;
  localparam int TAG_DEPTH          = MEMORY_LATENCY + MULTIPLIER_LATENCY + SUM_LATENCY + REQUANT_LATENCY;
  localparam int LATENCY            = 2 + TAG_DEPTH;

  localparam logic [4:0] SHIFT_RESET = 5'd16;

  // input capture
  //
  // Strobes and data are sampled into plain registers first. The bank switch
  // below then depends only on registers of this unit that see no
  // asynchronous reset, so an upstream reset landing near a clock edge
  // cannot leave the bank state half changed. The reset copy starts set, so
  // no block start is taken before the first edge has sampled the reset.
  logic         start_seen    = 1'b0;
  logic         reset_seen    = 1'b1;
  logic [63:0]  start_bsn     = '0;
  logic         start_sync    = 1'b0;
  logic [3:0]   start_missing = '0;
  logic         start_go;

  always_ff @(posedge bf_clk) begin
    start_seen <= in_block_start;
    reset_seen <= bf_rst;
    if (in_block_start) begin
      start_bsn     <= in_bsn;
      start_sync    <= in_sync;
      start_missing <= in_missing;
    end
  end

  assign start_go = start_seen && !reset_seen;

  // word acceptance
  logic         block_open;
  logic [3:0]   busy;
  logic         word_accept;
  logic         word_go;
  logic [5:0]   word_index = '0;
  logic [383:0] source_mask;

  // Acceptance from registers. accept_ready equals (block_open || start_go)
  // && busy == 0 and busy_long equals busy > 1, both checked below, so the
  // word strobe and the lane holds that fan out over the die are one LUT
  // from their registers.
  logic         accept_ready;
  logic         busy_long;
  logic         open_next;
  logic [3:0]   busy_next;

  assign word_accept = in_word_valid && accept_ready;

  for (genvar m = 0; m < NODES; m++) begin : mask_gen
    assign source_mask[96*m +: 96] = {96{!in_missing[m]}};
  end

  always_ff @(posedge bf_clk)
    if (word_accept)
      word_index <= in_word_index;

`ifndef SYNTHESIS
  logic accept_checked = 1'b0;

  always_ff @(posedge bf_clk) begin
    accept_checked <= !bf_rst;
    if (accept_checked && !bf_rst) begin
      assert (accept_ready == ((block_open || start_go) && busy == 0))
        else $error("beamformer: accept ready %b differs from open %b, start %b, busy %0d",
                    accept_ready, block_open, start_go, busy);
      assert (busy_long == (busy > 4'd1))
        else $error("beamformer: busy long %b differs from busy %0d", busy_long, busy);
    end
  end
`endif

  // block state
  logic        requested_bank;
  logic        requested_seen;
  logic        active_bank = 1'b0;
  logic [63:0] switch_bsn = '0;

  bit_sync requested_sync (
    .clk (bf_clk),
    .rst (1'b0),
    .in  (requested_bank),
    .out (requested_seen)
  );

  // The bank and the switch BSN have no reset, so a bf_clk reset keeps the
  // weight set in use and an armed switch still waits for its sync block.
  always_ff @(posedge bf_clk)
    if (start_go && start_sync && requested_seen != active_bank) begin
      active_bank <= requested_seen;
      switch_bsn  <= start_bsn;
    end

  // block context
  logic [63:0] block_bsn     = '0;
  logic        block_sync    = 1'b0;
  logic [3:0]  block_missing = '0;
  logic [4:0]  block_shift   = SHIFT_RESET;
  logic [4:0]  requant_shift;

  always_ff @(posedge bf_clk)
    if (start_go) begin
      block_bsn     <= start_bsn;
      block_sync    <= start_sync;
      block_missing <= start_missing;
      block_shift   <= requant_shift;
    end

  // beam sequencer
  logic        sequence_valid;
  logic [3:0]  sequence_beam;
  logic [5:0]  sequence_word = '0;
  logic [10:0] sequence_row  = '0;
  logic [10:0] word_row;
  logic        sequence_last;
  logic [31:0] input_errors;

  assign word_row = (active_bank ? 11'(BANK_ROWS) : 11'd0) + {2'd0, word_index, 3'd0} + {4'd0, word_index, 1'd0};
  assign sequence_last = (sequence_word == 6'(WORD_LAST)) && (sequence_beam == 4'(BEAM_LAST));

  assign open_next = (block_open || start_go) && !(word_accept && in_word_index == 6'(WORD_LAST));
  assign busy_next = word_accept ? 4'(BEAM_LAST) : busy - 4'(busy != 0);

  // A block start seen at this edge opens acceptance in the next cycle, as
  // start_go does, because outside reset reset_seen follows bf_rst low.
  always_ff @(posedge bf_clk or posedge bf_rst)
    if (bf_rst) begin
      accept_ready <= 1'b0;
      busy_long    <= 1'b0;
    end else begin
      accept_ready <= (open_next || in_block_start) && busy_next == 0;
      busy_long    <= busy_next > 4'd1;
    end

  always_ff @(posedge bf_clk or posedge bf_rst)
    if (bf_rst) begin
      block_open     <= 1'b0;
      busy           <= '0;
      word_go        <= 1'b0;
      sequence_valid <= 1'b0;
      sequence_beam  <= '0;
      input_errors   <= '0;
    end else begin
      word_go    <= word_accept;
      block_open <= open_next;
      busy       <= busy_next;

      if ((in_word_valid && !word_accept) || (start_go && busy != 0))
        input_errors <= input_errors + 1'b1;

      if (word_go) begin
        sequence_valid <= 1'b1;
        sequence_beam  <= '0;
      end else if (sequence_valid && sequence_beam != 4'(BEAM_LAST)) begin
        sequence_beam  <= sequence_beam + 1'b1;
      end else begin
        sequence_valid <= 1'b0;
      end
    end

  always_ff @(posedge bf_clk)
    if (word_go) begin
      sequence_row  <= word_row;
      sequence_word <= word_index;
    end else begin
      sequence_row  <= sequence_row + 1'b1;
    end

  // weight memory and switch control
  logic [767:0] weights;
  logic [4:0]   write_enable;
  logic [8:0]   write_address_a;
  logic [8:0]   write_address_shared;
  logic [8:0]   write_address_b;
  logic         write_shared_a;
  logic [767:0] write_data;
  logic         read_request;
  logic [10:0]  read_row;
  logic         read_done = 1'b0;
  logic [767:0] read_capture = '0;
  logic [10:0]  memory_row   = '0;

  bf_weight_control weight_control (
    .bus_clk,
    .bus_rst,
    .cfg_valid            (bus_cfg_valid),
    .cfg_write            (bus_cfg_write),
    .cfg_addr             (bus_cfg_addr),
    .cfg_wdata            (bus_cfg_wdata),
    .cfg_done             (bus_cfg_done),
    .cfg_rdata            (bus_cfg_rdata),
    .cfg_status           (bus_cfg_status),
    .write_enable,
    .write_address_a,
    .write_address_shared,
    .write_address_b,
    .write_shared_a,
    .write_data,
    .requested_bank,
    .active_bank,
    .switch_bsn,
    .read_request,
    .read_row,
    .read_done,
    .read_data            (read_capture)
  );

  // row read for the bus side
  //
  // The read takes a cycle in which the sequencer leaves the memory port
  // idle, and the row is captured when it comes out of the memory. The done
  // level has no reset, and a bf_clk reset only clears the read in flight, so
  // the read is issued again after the reset.
  //
  // The bus-side row is held while the request is pending, and the memory
  // address takes it only in the cycle of the read, so the address never
  // samples it while it can change.
  logic                      read_seen;
  logic                      read_ready  = 1'b0;
  logic                      read_issue;
  logic [MEMORY_LATENCY-1:0] read_flight = '0;

  bit_sync read_sync (
    .clk (bf_clk),
    .rst (1'b0),
    .in  (read_request),
    .out (read_seen)
  );

  assign read_issue = !sequence_valid && read_ready;

  // The memory row is registered from the next state of the sequencer and of
  // the row read, so it equals the row multiplexer one cycle later. The read
  // address copies of every column pair then load from a flop instead of
  // from the multiplexer, which sat two long wires from their sources.
  logic        sequence_valid_next;
  logic [10:0] sequence_row_next;
  logic        read_ready_next;
  logic        read_issue_next;

  assign sequence_valid_next = !bf_rst && (word_go || (sequence_valid && sequence_beam != 4'(BEAM_LAST)));
  assign sequence_row_next   = word_go ? word_row : sequence_row + 1'b1;
  assign read_ready_next     = !bf_rst && read_seen != read_done && read_flight == '0 && !read_issue;
  assign read_issue_next     = !sequence_valid_next && read_ready_next;

  always_ff @(posedge bf_clk)
    memory_row <= read_issue_next ? read_row : sequence_row_next;

`ifndef SYNTHESIS
  logic memory_row_checked = 1'b0;

  always_ff @(posedge bf_clk) begin
    memory_row_checked <= !bf_rst;
    if (memory_row_checked && !bf_rst)
      assert (memory_row == (read_issue ? read_row : sequence_row))
        else $error("beamformer: registered memory row %0d differs from the row multiplexer", memory_row);
  end
`endif

  always_ff @(posedge bf_clk)
    if (bf_rst) begin
      read_ready  <= 1'b0;
      read_flight <= '0;
    end else begin
      read_ready  <= read_ready_next;
      read_flight <= {read_flight[MEMORY_LATENCY-2:0], read_issue};
    end

  always_ff @(posedge bf_clk)
    if (read_flight[MEMORY_LATENCY-1]) begin
      read_capture <= weights;
      read_done    <= read_seen;
    end

  bf_weight_memory weight_memory (
    .bus_clk,
    .write_enable,
    .write_address_a,
    .write_address_shared,
    .write_address_b,
    .write_shared_a,
    .write_data,
    .bf_clk,
    .read_row  (memory_row),
    .read_data (weights)
  );

  // lanes
  //
  // The sample load strobe marks beam 0 of a word as its weights reach the
  // multipliers. Every lane has its own copy of the strobe and of the sample
  // hold, kept by the synthesis script, so neither drives more than one
  // lane. The lane's samples follow the input while the sequencer is idle and
  // hold from the accepted word until the lane has loaded it (the hold equals
  // busy != 0). The word strobe into the enables of all 384 sample flops was
  // the longest bf_clk path on grade 7.
  logic [MEMORY_LATENCY-2:0] load_delay;
  logic                      load_next;
  logic                      hold_next;

  always_ff @(posedge bf_clk or posedge bf_rst)
    if (bf_rst)
      load_delay <= '0;
    else
      load_delay <= {load_delay[MEMORY_LATENCY-3:0], sequence_valid && sequence_beam == 0};

  assign load_next = load_delay[MEMORY_LATENCY-2];
  assign hold_next = word_accept || busy_long;

  logic signed [24:0] product_real [ANTENNAS];
  logic signed [24:0] product_imag [ANTENNAS];

  for (genvar s = 0; s < ANTENNAS; s++) begin : lane_gen
    logic        sample_load;
    logic        sample_hold;
    logic [15:0] samples = '0;

    always_ff @(posedge bf_clk or posedge bf_rst)
      if (bf_rst) begin
        sample_load <= 1'b0;
        sample_hold <= 1'b0;
      end else begin
        sample_load <= load_next;
        sample_hold <= hold_next;
      end

    always_ff @(posedge bf_clk)
      if (!sample_hold)
        samples <= in_word[16*s +: 16] & source_mask[16*s +: 16];

    bf_lane lane (
      .clk          (bf_clk),
      .sample_load,
      .sample       (samples),
      .weight       (weights[32*s +: 32]),
      .product_real (product_real[s]),
      .product_imag (product_imag[s])
    );

`ifndef SYNTHESIS
    logic        capture_checked = 1'b0;
    logic [15:0] accepted_samples;

    always_ff @(posedge bf_clk) begin
      capture_checked <= !bf_rst;
      if (word_accept)
        accepted_samples <= in_word[16*s +: 16] & source_mask[16*s +: 16];
      if (capture_checked && !bf_rst) begin
        assert (sample_hold == (busy != 0))
          else $error("beamformer: lane %0d sample hold %b differs from busy %0d", s, sample_hold, busy);
        if (sample_load)
          assert (samples == accepted_samples)
            else $error("beamformer: lane %0d loads samples %h, not the accepted word", s, samples);
      end
    end
`endif
  end

  // sums and requantization
  logic signed [29:0] sum_real;
  logic signed [29:0] sum_imag;
  logic [4:0]         quant_shift = SHIFT_RESET;
  logic signed [7:0]  beamlet_real;
  logic signed [7:0]  beamlet_imag;
  logic               saturated_real;
  logic               saturated_imag;

  bf_adder_tree tree_real (.clk(bf_clk), .terms(product_real), .sum(sum_real));
  bf_adder_tree tree_imag (.clk(bf_clk), .terms(product_imag), .sum(sum_imag));

  bf_requantizer requant_real (
    .clk (bf_clk), .sum (sum_real), .shift (quant_shift), .sample (beamlet_real), .saturated (saturated_real)
  );
  bf_requantizer requant_imag (
    .clk (bf_clk), .sum (sum_imag), .shift (quant_shift), .sample (beamlet_imag), .saturated (saturated_imag)
  );

  // tags and block strobes
  logic [TAG_DEPTH-1:0] tag_valid;
  logic [TAG_DEPTH-1:0] tag_last;
  logic [5:0]           tag_word [TAG_DEPTH];
  logic [3:0]           tag_beam [TAG_DEPTH];
  logic [LATENCY-2:0]   start_delay;

  always_ff @(posedge bf_clk or posedge bf_rst)
    if (bf_rst) begin
      tag_valid     <= '0;
      tag_last      <= '0;
      start_delay   <= '0;
      out_block_end <= 1'b0;
    end else begin
      tag_valid     <= {tag_valid[TAG_DEPTH-2:0], sequence_valid};
      tag_last      <= {tag_last[TAG_DEPTH-2:0], sequence_last};
      start_delay   <= {start_delay[LATENCY-3:0], start_go};
      out_block_end <= tag_valid[TAG_DEPTH-1] && tag_last[TAG_DEPTH-1];
    end

  always_ff @(posedge bf_clk or posedge bf_rst)
    if (bf_rst) begin
      for (int i = 0; i < TAG_DEPTH; i++) begin
        tag_word[i] <= '0;
        tag_beam[i] <= '0;
      end
    end else begin
      tag_word[0] <= sequence_word;
      tag_beam[0] <= sequence_beam;
      for (int i = 1; i < TAG_DEPTH; i++) begin
        tag_word[i] <= tag_word[i-1];
        tag_beam[i] <= tag_beam[i-1];
      end
    end

  // The shift is taken from the block context two cycles before the block
  // start passes the requantizer input, so each block is scaled with the
  // shift in force at its start.
  always_ff @(posedge bf_clk)
    if (start_delay[LATENCY-REQUANT_LATENCY-4])
      quant_shift <= block_shift;

  always_ff @(posedge bf_clk or posedge bf_rst)
    if (bf_rst) begin
      out_bsn     <= '0;
      out_sync    <= 1'b0;
      out_missing <= '0;
    end else if (start_delay[LATENCY-3]) begin
      out_bsn     <= block_bsn;
      out_sync    <= block_sync;
      out_missing <= block_missing;
    end

  assign out_block_start = start_delay[LATENCY-2];
  assign out_valid       = tag_valid[TAG_DEPTH-1];
  assign out_word_index  = tag_word[TAG_DEPTH-1];
  assign out_beam        = tag_beam[TAG_DEPTH-1];
  assign out_sample      = {beamlet_imag, beamlet_real};

  // register port
  localparam logic [11:0] SHIFT_ADDR  = 12'h000;
  localparam logic [11:0] STATUS_ADDR = 12'h004;
  localparam logic [11:0] BLOCKS_ADDR = 12'h008;
  localparam logic [11:0] ERRORS_ADDR = 12'h00C;
  localparam logic [11:0] SATURATIONS_ADDR = 12'h010;
  localparam logic [11:0] MISSING_ADDR = 12'h020;

  logic [31:0]         blocks_formed;
  logic [31:0]         saturations;
  logic [NODES-1:0][31:0] missing_blocks;

  // The shift is a host setting, so only the node reset clears it. Its write
  // is registered first with a clear at a clock edge, because a domain reset
  // that dropped the enable just before an edge could tear the value.
  logic       shift_write = 1'b0;
  logic [4:0] shift_value = '0;

  always_ff @(posedge bf_clk) begin
    shift_write <= !bf_rst && bf_cfg_valid && bf_cfg_write && bf_cfg_addr == SHIFT_ADDR
                   && bf_cfg_wdata <= 32'd23;
    shift_value <= bf_cfg_wdata[4:0];
  end

  always_ff @(posedge bf_clk or posedge bf_node_rst)
    if (bf_node_rst)
      requant_shift <= SHIFT_RESET;
    else if (shift_write)
      requant_shift <= shift_value;

  // Register reads take two cycles. The first registers the access with its
  // decoded address next to the counters, because the address arrives from a
  // bridge stage across the die and the read mux would not fit behind it in
  // one bf_clk cycle.
  logic        access_valid;
  logic        access_write  = 1'b0;
  logic        access_refuse = 1'b0;
  logic        access_bad    = 1'b0;
  logic [31:0] access_wdata  = '0;
  logic [5:0]  access_select = '0;
  logic [1:0]  access_node   = '0;

  always_ff @(posedge bf_clk or posedge bf_rst)
    if (bf_rst)
      access_valid <= 1'b0;
    else
      access_valid <= bf_cfg_valid;

  always_ff @(posedge bf_clk) begin
    access_write  <= bf_cfg_write;
    access_wdata  <= bf_cfg_wdata;
    access_node   <= bf_cfg_addr[3:2];
    access_select <= {bf_cfg_addr[11:4] == MISSING_ADDR[11:4] && bf_cfg_addr[1:0] == 2'b00,
                      bf_cfg_addr == SATURATIONS_ADDR, bf_cfg_addr == ERRORS_ADDR,
                      bf_cfg_addr == BLOCKS_ADDR, bf_cfg_addr == STATUS_ADDR, bf_cfg_addr == SHIFT_ADDR};
    access_refuse <= bf_cfg_write && (bf_cfg_addr == SHIFT_ADDR ? bf_cfg_wdata > 32'd23 : 1'b1);
    access_bad    <= !(bf_cfg_addr == SHIFT_ADDR || bf_cfg_addr == STATUS_ADDR || bf_cfg_addr == BLOCKS_ADDR ||
                       bf_cfg_addr == ERRORS_ADDR || bf_cfg_addr == SATURATIONS_ADDR ||
                       (bf_cfg_addr[11:4] == MISSING_ADDR[11:4] && bf_cfg_addr[1:0] == 2'b00));
  end

  always_ff @(posedge bf_clk or posedge bf_rst)
    if (bf_rst) begin
      blocks_formed  <= '0;
      saturations    <= '0;
      missing_blocks <= '0;
      bf_cfg_done    <= 1'b0;
      bf_cfg_rdata   <= '0;
      bf_cfg_status  <= STATUS_OK;
    end else begin
      if (out_block_end)
        blocks_formed <= blocks_formed + 1'b1;
      if (out_valid && (saturated_real || saturated_imag))
        saturations <= saturations + 1'b1;
      for (int m = 0; m < NODES; m++)
        if (out_block_end && out_missing[m])
          missing_blocks[m] <= missing_blocks[m] + 1'b1;

      bf_cfg_done   <= access_valid;
      bf_cfg_rdata  <= '0;
      bf_cfg_status <= STATUS_OK;

      if (access_valid) begin
        bf_cfg_rdata <= ({32{access_select[0]}} & (access_write ? access_wdata : 32'(requant_shift))) |
                        ({32{access_select[1]}} & {29'd0, block_open, requested_seen != active_bank, active_bank}) |
                        ({32{access_select[2]}} & blocks_formed) |
                        ({32{access_select[3]}} & input_errors) |
                        ({32{access_select[4]}} & saturations) |
                        ({32{access_select[5]}} & missing_blocks[access_node]);
        if (access_bad)
          bf_cfg_status <= STATUS_BAD_ADDR;
        else if (access_refuse)
          bf_cfg_status <= STATUS_REFUSED;
      end
    end

endmodule
