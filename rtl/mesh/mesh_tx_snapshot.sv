// Subband table snapshots for training messages
//
// While the link is not running the two store slots are free, so we copy both
// subband tables into one of them, one entry a cycle, laid out as the
// character triples of the training message, and put the table versions,
// armed flag and switch BSN in word 22. The copy becomes the newest snapshot
// only if those were the same at its start and its end, and a message always
// reads one whole snapshot.

module mesh_tx_snapshot (
  input  logic        clk,
  input  logic        rst,

  input  logic        enable,
  input  logic [1:0]  buffer_in_use,

  // subband table
  output logic [7:0]  table_read_addr,
  input  logic [6:0]  table_read_data,
  input  logic [7:0]  table_active_version,
  input  logic [7:0]  table_pending_version,
  input  logic        table_armed,
  input  logic [63:0] table_switch_bsn,

  // store write port, bytes shifted into the store's staging register
  output logic        store_shift,
  output logic [7:0]  store_byte,
  output logic        store_write = 1'b0,
  output logic [6:0]  store_write_addr = '0,

  // newest complete snapshot
  output logic        snapshot_valid,
  output logic        snapshot_buffer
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

  logic [80:0] meta_now;
  logic [80:0] meta_fill = '0;
  logic [1:0]  valid = '0;
  logic        newest = 1'b0;

  // Pending entries and fields are sent as zero unless a switch is armed,
  // so they are kept raw, compared only while armed and masked on the way
  // out.
  logic meta_same;

  assign meta_now  = {table_active_version, table_pending_version, table_armed, table_switch_bsn};
  assign meta_same = meta_now[80:73] == meta_fill[80:73] && meta_now[64] == meta_fill[64] &&
                     (!meta_fill[64] || (meta_now[72:65] == meta_fill[72:65] && meta_now[63:0] == meta_fill[63:0]));

  assign snapshot_valid  = valid[newest];
  assign snapshot_buffer = newest;

  // Fill sequence. Byte s of the stream is 0 for s = 0 and past 256, and
  // entry s - 1 otherwise, whose address went out in the cycle before. Word
  // 22 (bytes 264 to 275) carries the fields.
  logic        filling = 1'b0;
  logic        target = 1'b0;
  logic        meta_due = 1'b0;
  logic [8:0]  stream = '0;
  logic [3:0]  byte_position = '0;
  logic [4:0]  word_index = '0;
  logic [7:0]  data_byte;
  logic        entry_byte;
  logic        word_full;
  logic        target_next;
  logic [7:0]  entry_index;
  logic [87:0] meta_bytes;

  assign target_next     = !valid[0] ? 1'b0 : !valid[1] ? 1'b1 : !newest;
  assign table_read_addr = stream[7:0];
  assign entry_index     = 8'(stream - 1'b1);
  assign entry_byte      = stream != 9'd0 && !at_least(32'(stream), 257) && !(entry_index[7] && !meta_fill[64]);
  assign meta_bytes      = {7'd0, meta_fill[80:73], meta_fill[64] ? meta_fill[72:65] : 8'd0, meta_fill[64],
                            meta_fill[64] ? meta_fill[63:0] : 64'd0};
  assign word_full       = filling && !meta_due && byte_position == 4'd11;

  always_comb
    if (word_index == 5'd22)
      data_byte = byte_position == 4'd11 ? 8'd0 : meta_bytes[8*byte_position +: 8];
    else
      data_byte = entry_byte ? {1'b0, table_read_data} : 8'd0;

  assign store_shift = filling && !meta_due && enable && !rst;
  assign store_byte  = data_byte;

  // reset at a clock edge, because these flops steer a RAM write
  always_ff @(posedge clk)
    if (rst) begin
      valid         <= '0;
      newest        <= 1'b0;
      filling       <= 1'b0;
      target        <= 1'b0;
      meta_due      <= 1'b0;
    end else if (!enable) begin
      valid    <= '0;
      filling  <= 1'b0;
      meta_due <= 1'b0;
    end else if (!filling) begin
      if (!buffer_in_use[target_next]) begin
        // a buffer being refilled is no longer a snapshot
        valid[target_next] <= 1'b0;
        filling            <= 1'b1;
        target             <= target_next;
      end
    end else if (meta_due) begin
      meta_due <= 1'b0;
      filling  <= 1'b0;
      if (meta_same) begin
        valid[target] <= 1'b1;
        newest        <= target;
      end
    end else if (byte_position == 4'd11 && word_index == 5'd22) begin
      meta_due <= 1'b1;
    end

  // stream position and the fields at the start, set at every fill start
  always_ff @(posedge clk)
    if (enable && !filling && !buffer_in_use[target_next]) begin
      meta_fill     <= meta_now;
      stream        <= '0;
      byte_position <= '0;
      word_index    <= '0;
    end else if (enable && filling && !meta_due) begin
      stream <= stream + 1'b1;
      if (byte_position == 4'd11) begin
        byte_position <= '0;
        word_index    <= word_index + 1'b1;
      end else begin
        byte_position <= byte_position + 1'b1;
      end
    end

  always_ff @(posedge clk)
    if (rst || !enable) store_write <= 1'b0;
    else                store_write <= word_full;

  always_ff @(posedge clk)
    if (word_full) store_write_addr <= {target, 1'b0, word_index};

endmodule
