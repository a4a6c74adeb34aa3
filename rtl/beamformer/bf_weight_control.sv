// Weight staging, row writes and the bank switch request (region 0x0A)
//
// The host fills 24 staging words and then names a row, and the whole staged
// row goes into the shadow bank in one bus_clk cycle. Arming requests the
// shadow bank from bf_clk, which makes it active at its next sync block. The
// request and its acknowledge are both levels, the requested bank here and
// the active bank in bf_clk, so a reset of either domain can neither lose nor
// repeat a switch. The bus side learns the active bank only from the
// acknowledge. A row read asks bf_clk for one row of either bank, again with
// a level and its acknowledge, and copies the row into the staging registers
// once bf_clk has captured it.

module bf_weight_control
  import node_pkg::*;
(
  input  logic         bus_clk,
  input  logic         bus_rst,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_done,
  output logic [31:0]  cfg_rdata,
  output logic [7:0]   cfg_status,

  output logic [4:0]   write_enable         = '0,
  output logic [8:0]   write_address_a      = '0,
  output logic [8:0]   write_address_shared = '0,
  output logic [8:0]   write_address_b      = '0,
  output logic         write_shared_a       = 1'b0,
  output logic [767:0] write_data,

  output logic         requested_bank,
  input  logic         active_bank,
  input  logic [63:0]  switch_bsn,

  output logic         read_request,
  output logic [10:0]  read_row,
  input  logic         read_done,
  input  logic [767:0] read_data
);

  localparam logic [11:0] ROW_WRITE  = 12'h080;
  localparam logic [11:0] CONTROL    = 12'h084;
  localparam logic [11:0] SWITCH_LOW = 12'h088;
  localparam logic [11:0] SWITCH_HIGH = 12'h08C;
  localparam logic [11:0] ROW_READ   = 12'h090;

  // bank state
  //
  // The requested bank and the views below have no reset. They follow bf_clk
  // state, and clearing them on a bus_clk reset would fake or cancel a switch.
  logic        active_seen;
  logic        pending;
  logic        armed = 1'b0;
  logic        active_view = 1'b0;
  logic [63:0] switch_bsn_view = '0;
  logic        requested = 1'b0;
  logic        done;

  assign requested_bank = requested;

  bit_sync active_sync (
    .clk (bus_clk),
    .rst (1'b0),
    .in  (active_bank),
    .out (active_seen)
  );

  assign pending = requested != active_seen;

  // switch_bsn is written in bf_clk together with active_bank and is then
  // stable until the next arm, so it is sampled only while no switch is
  // pending, at least two bus_clk cycles after the acknowledge was seen.
  always_ff @(posedge bus_clk) begin
    armed       <= pending;
    active_view <= active_seen;
    if (!pending)
      switch_bsn_view <= switch_bsn;
  end

  // row read state
  //
  // The request level and the row have no reset, like the switch request. A
  // bus_clk reset clears only the copy that is owed, so a read under way is
  // finished in bf_clk but not copied. The owed flag clears at a clock edge,
  // because it enables the staging registers, which must never be half
  // copied.
  logic        read_seen;
  logic        read_pending;
  logic        read_owed = 1'b0;
  logic        read_busy;
  logic        read_copy;
  logic        read_level = 1'b0;
  logic [10:0] read_row_held = '0;

  assign read_request = read_level;
  assign read_row     = read_row_held;

  bit_sync read_sync (
    .clk (bus_clk),
    .rst (1'b0),
    .in  (read_done),
    .out (read_seen)
  );

  assign read_pending = read_level != read_seen;
  assign read_busy    = read_pending || read_owed;
  assign read_copy    = read_owed && !read_pending;

  // access decode
  logic       staging_hit;
  logic [4:0] staging_index;
  logic       access;
  logic       refuse;
  logic       row_write;
  logic       row_read;
  logic       arm;
  logic [9:0] row;

  assign access        = cfg_valid && !bus_rst;
  assign staging_index = cfg_addr[6:2];
  assign staging_hit   = (cfg_addr[11:7] == '0) && (cfg_addr[1:0] == '0) && (staging_index < 5'(STATION_ANTENNAS));
  assign refuse        = armed || pending;
  assign row           = cfg_wdata[9:0];
  assign row_write     = access && cfg_write && (cfg_addr == ROW_WRITE) && !refuse && !read_busy
                         && (cfg_wdata < 32'(BANK_ROWS));
  assign row_read      = access && cfg_write && (cfg_addr == ROW_READ) && !refuse && !read_busy
                         && (cfg_wdata[15:0] < 16'(BANK_ROWS));
  assign arm           = access && cfg_write && (cfg_addr == CONTROL) && cfg_wdata[0] && !refuse;

  // staging, no reset because it drives EBR data
  // A staging write is refused while a row read is under way, so it never
  // meets the copy.
  logic [31:0] staging [STATION_ANTENNAS];

  initial
    for (int s = 0; s < STATION_ANTENNAS; s++)
      staging[s] = '0;

  for (genvar s = 0; s < STATION_ANTENNAS; s++) begin : staging_gen
    always_ff @(posedge bus_clk)
      if (read_copy)
        staging[s] <= read_data[32*s +: 32];
      else if (access && cfg_write && staging_hit && !read_busy && staging_index == 5'(s))
        staging[s] <= cfg_wdata;
  end

  for (genvar s = 0; s < STATION_ANTENNAS; s++) begin : data_gen
    assign write_data[32*s +: 32] = staging[s];
  end

  // shadow row write
  //
  // Enable, address and data registers have no asynchronous reset, so a reset
  // in mid-write can never move a write to another row. The enable is a
  // single-cycle pulse and a reset only stops new ones.
  logic [10:0] shadow_row;

  assign shadow_row = (active_view ? 11'd0 : 11'(BANK_ROWS)) + 11'(row);

  always_ff @(posedge bus_clk) begin
    write_enable <= '0;
    if (row_write) begin
      write_enable[0] <= shadow_row < 11'd512;
      write_enable[1] <= shadow_row >= 11'd512 && shadow_row < 11'd1024;
      write_enable[2] <= shadow_row >= 11'd1024 || shadow_row < 11'd256;
      write_enable[3] <= shadow_row >= 11'd256 && shadow_row < 11'd768;
      write_enable[4] <= shadow_row >= 11'd768;
    end

    if (row_write) begin
      write_address_a      <= shadow_row[8:0];
      write_address_shared <= {shadow_row < 11'd256, shadow_row[7:0]};
      write_address_b      <= {~shadow_row[8], shadow_row[7:0]};
      write_shared_a       <= shadow_row >= 11'd1024;
    end
  end

  // switch request
  always_ff @(posedge bus_clk)
    if (arm)
      requested <= !active_view;

  // row read request
  // Bit 16 of the write picks the active bank, otherwise the shadow bank.
  logic read_active;
  logic read_bank;

  assign read_bank = cfg_wdata[16] ? active_view : !active_view;

  always_ff @(posedge bus_clk)
    if (row_read) begin
      read_level    <= !read_level;
      read_row_held <= (read_bank ? 11'(BANK_ROWS) : 11'd0) + 11'(row);
    end

  always_ff @(posedge bus_clk)
    if (bus_rst)
      read_owed <= 1'b0;
    else if (row_read)
      read_owed <= 1'b1;
    else if (read_copy)
      read_owed <= 1'b0;

  // register port
  logic [9:0] last_row;
  logic [9:0] last_read_row;

  always_ff @(posedge bus_clk or posedge bus_rst)
    if (bus_rst) begin
      cfg_done      <= 1'b0;
      cfg_rdata     <= '0;
      cfg_status    <= STATUS_OK;
      done          <= 1'b0;
      last_row      <= '0;
      last_read_row <= '0;
      read_active   <= 1'b0;
    end else begin
      cfg_done   <= cfg_valid;
      cfg_rdata  <= '0;
      cfg_status <= STATUS_OK;

      if (armed && !pending)
        done <= 1'b1;
      if (arm)
        done <= 1'b0;
      if (row_write)
        last_row <= row;

      if (row_read) begin
        last_read_row <= row;
        read_active   <= cfg_wdata[16];
      end

      if (cfg_valid) begin
        if (staging_hit) begin
          cfg_rdata <= cfg_write ? cfg_wdata : staging[staging_index];
          if (cfg_write && read_busy)
            cfg_status <= STATUS_REFUSED;
        end else begin
          case (cfg_addr)
            ROW_WRITE: begin
              cfg_rdata <= cfg_write ? cfg_wdata : 32'(last_row);
              if (cfg_write && !row_write)
                cfg_status <= STATUS_REFUSED;
            end
            CONTROL: begin
              cfg_rdata <= cfg_write ? cfg_wdata : {29'd0, active_view, done, refuse};
              if (cfg_write && cfg_wdata[0] && !arm)
                cfg_status <= STATUS_REFUSED;
            end
            SWITCH_LOW: begin
              cfg_rdata <= switch_bsn_view[31:0];
              if (cfg_write)
                cfg_status <= STATUS_REFUSED;
            end
            SWITCH_HIGH: begin
              cfg_rdata <= switch_bsn_view[63:32];
              if (cfg_write)
                cfg_status <= STATUS_REFUSED;
            end
            ROW_READ: begin
              cfg_rdata <= cfg_write ? cfg_wdata : {read_busy, 14'd0, read_active, 6'd0, last_read_row};
              if (cfg_write && !row_read)
                cfg_status <= STATUS_REFUSED;
            end
            default:
              cfg_status <= STATUS_BAD_ADDR;
          endcase
        end
      end
    end

endmodule
