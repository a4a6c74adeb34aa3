// Table copy from a peer's training message
//
// The table bytes of each message are kept as character triples until the
// message's CRC is known. A good message that qualifies for a takeover locks
// them and requests a copy; on grant we write the 256 entries in address
// order and commit the versions, armed flag and switch BSN. The request is
// withdrawn if our timing becomes valid or the link goes down first.

module mesh_train_copy (
  input  logic        clk,
  input  logic        rst,
  input  logic        timing_valid,
  input  logic        link_up,

  // parsed message
  input  logic        message_start,
  input  logic        message_end,
  input  logic        takeover_message,
  input  logic        header_char_valid,
  input  logic [2:0]  header_char_index,
  input  logic [2:0][7:0] header_char,
  input  logic        table_write,
  input  logic [6:0]  table_row,
  input  logic [20:0] table_data,

  // subband table copy port
  output logic        copy_request,
  input  logic        copy_grant,
  output logic        copy_write,
  output logic [7:0]  copy_addr,
  output logic [6:0]  copy_data = '0,
  output logic        copy_commit,
  output logic [7:0]  copy_active_version = '0,
  output logic [7:0]  copy_pending_version = '0,
  output logic        copy_armed = 1'b0,
  output logic [63:0] copy_switch_bsn = '0
);

  // Rows are read only while copying, with the request held, and written
  // only without it, a cycle after the table byte, so reads and writes never
  // meet.
  (* no_rw_check *) logic [20:0] rows [128];
  logic [20:0] row_data = '0;
  logic        capturing;
  logic        copied;
  logic        copying;
  logic        reading;
  logic [7:0]  read_count;
  logic [6:0]  read_row = '0;
  logic [1:0]  read_lane = '0;
  logic [1:0]  data_lane = '0;
  logic        data_due;
  logic [7:0]  data_addr = '0;

  // Writes are enabled only for a message that started while unlocked, so a
  // held copy is never overwritten and a locked copy is always whole. They
  // pass through registers without an asynchronous reset, because they
  // drive the EBR write port.
  logic        row_write = 1'b0;
  logic [6:0]  row_address = '0;
  logic [20:0] row_input = '0;

  always_ff @(posedge clk)
    if (rst) row_write <= 1'b0;
    else     row_write <= table_write && capturing && !copy_request;

  always_ff @(posedge clk) begin
    row_address <= table_row;
    row_input   <= table_data;
    if (row_write) rows[row_address] <= row_input;
  end

  always_ff @(posedge clk)
    if (reading) row_data <= rows[read_row];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      capturing            <= 1'b0;
      copied               <= 1'b0;
      copy_request         <= 1'b0;
      copying              <= 1'b0;
      reading              <= 1'b0;
      read_count           <= '0;
      data_due             <= 1'b0;
      copy_write           <= 1'b0;
      copy_addr            <= '0;
      copy_commit          <= 1'b0;
    end else begin
      copy_write  <= 1'b0;
      copy_commit <= 1'b0;

      if (message_start) capturing <= !copy_request;

      if (message_end) begin
        capturing <= 1'b0;
        if (takeover_message && capturing && !copy_request && !copied) copy_request <= 1'b1;
      end

      if (copy_request && !copying && (timing_valid || !link_up)) begin
        copy_request <= 1'b0;
      end else if (copy_request && !copying && copy_grant) begin
        copying    <= 1'b1;
        reading    <= 1'b1;
        read_count <= '0;
      end

      if (reading) begin
        read_count <= read_count + 1'b1;
        if (read_count == 8'd255) reading <= 1'b0;
      end

      data_due <= reading;

      if (data_due) begin
        copy_write <= 1'b1;
        copy_addr  <= data_addr;
      end

      // one copy while our timing stays invalid
      if (timing_valid) copied <= 1'b0;

      // the request is held through the commit cycle
      if (copy_write && copy_addr == 8'd255) begin
        copied      <= 1'b1;
        copy_commit <= 1'b1;
      end
      if (copy_commit) begin
        copy_request <= 1'b0;
        copying      <= 1'b0;
      end
    end

  // Fields held with the request, taken from the header characters of every
  // message captured while no request is held, and row position and data,
  // all set before use. The first header character can come in the cycle of
  // message_start, before capturing is set.
  always_ff @(posedge clk) begin
    if (header_char_valid && (capturing || message_start) && !copy_request)
      case (header_char_index)
        3'd0: begin
          copy_armed          <= header_char[1][2];
          copy_active_version <= header_char[2];
        end
        3'd1: copy_pending_version   <= header_char[0];
        3'd4: copy_switch_bsn[23:0]  <= header_char;
        3'd5: copy_switch_bsn[47:24] <= header_char;
        3'd6: copy_switch_bsn[63:48] <= {header_char[1], header_char[0]};
        default: ;
      endcase

    // entry i sits in row (i + 1) / 3, lane (i + 1) mod 3
    if (copy_request && !copying && copy_grant && !timing_valid && link_up) begin
      read_row  <= '0;
      read_lane <= 2'd1;
    end else if (reading) begin
      if (read_lane == 2'd2) begin
        read_lane <= '0;
        read_row  <= read_row + 1'b1;
      end else begin
        read_lane <= read_lane + 1'b1;
      end
    end

    data_lane <= read_lane;
    data_addr <= read_count;
    if (data_due) copy_data <= row_data[7*data_lane +: 7];
  end

endmodule
