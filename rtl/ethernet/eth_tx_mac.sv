// Transmit MAC of one port with a frame arbiter
//
// Sources raise a request with the frame length. At a frame boundary the
// arbiter grants the next requesting source after the one served last, then
// the MAC sends preamble and SFD, fetches the frame bytes by index, pads to
// the Ethernet minimum, appends the FCS and keeps an inter-frame gap of 12
// bytes. A source answers a fetch index with its byte four cycles later,
// which leaves room for a local copy of the index and the RAM output
// register, and the MAC registers the byte once more before the CRC.
//
// The framing state has no reset, so a frame is never cut on the wire. When
// the domain reset or the source's abort arrives in mid-frame, the frame is
// completed to its length with the uncomplemented CRC as FCS, which no
// receiver accepts, and no new frame starts until the reset is released.

module eth_tx_mac #(
  parameter int SOURCES = 3
) (
  input  logic               clk,
  input  logic               rst,

  input  logic [SOURCES-1:0] source_request,
  input  logic [10:0]        source_length [SOURCES],
  input  logic [SOURCES-1:0] source_abort,
  input  logic [7:0]         source_byte [SOURCES],
  output logic [SOURCES-1:0] source_start = '0,
  output logic [SOURCES-1:0] source_done = '0,
  output logic [10:0]        fetch_index = '0,

  output logic [3:0]         txd_rise,
  output logic [3:0]         txd_fall,
  output logic               tx_ctl_rise,
  output logic               tx_ctl_fall
);

  import crc32_pkg::*;
  import eth_pkg::*;

  localparam int INDEX_BITS = (SOURCES > 1) ? $clog2(SOURCES) : 1;

  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, FCS, GAP} state_t;

  state_t                state = IDLE;
  logic [3:0]            count = '0;
  logic [INDEX_BITS-1:0] current = '0;
  logic [INDEX_BITS-1:0] last_served = '0;
  logic                  failed = 1'b0;
  logic [31:0]           crc = CRC32_INIT;
  logic [7:0]            tx_byte = '0;
  logic                  tx_enable = 1'b0;
  logic [7:0]            fetched = '0;
  logic [10:0]           data_left = '0;
  logic                  in_data = 1'b0;
  logic                  last_data = 1'b0;
  logic [5:0]            pad_left = '0;
  logic                  min_done = 1'b0;

  // Rotating priority over registered requests. A source that loses its data
  // in the cycle of its grant, which only a reset does, still gets its frame,
  // and the frame then ends with a bad FCS.
  logic [SOURCES-1:0]    requested = '0;
  logic                  grant;
  logic [INDEX_BITS-1:0] chosen;
  logic                  granted = 1'b0;
  logic [INDEX_BITS-1:0] granted_source = '0;

  // The grant is registered before it loads the frame state.
  always_ff @(posedge clk) begin
    requested      <= source_request;
    granted        <= grant;
    granted_source <= chosen;
  end

  always_comb begin
    grant  = 1'b0;
    chosen = last_served;
    for (int offset = SOURCES; offset >= 1; offset--) begin
      automatic int candidate = (int'(last_served) + offset) % SOURCES;
      if (requested[candidate]) begin
        grant  = 1'b1;
        chosen = INDEX_BITS'(candidate);
      end
    end
    if (rst || state != IDLE || granted)
      grant = 1'b0;
  end

  logic [7:0] data_byte;
  logic       in_frame;

  assign data_byte = in_data ? fetched : 8'h00;
  assign in_frame  = (state == PREAMBLE) || (state == DATA);

  always_ff @(posedge clk) begin
    source_start <= '0;
    source_done  <= '0;
    fetched      <= source_byte[current];

    if (in_frame && (rst || source_abort[current]))
      failed <= 1'b1;

    case (state)
      IDLE: begin
        tx_enable <= 1'b0;
        tx_byte   <= 8'h00;
        if (granted) begin
          state        <= PREAMBLE;
          current      <= granted_source;
          last_served  <= granted_source;
          data_left    <= source_length[granted_source];
          in_data      <= source_length[granted_source] != '0;
          last_data    <= source_length[granted_source] == 11'd1;
          pad_left     <= 6'(MIN_FRAME_BYTES - 1);
          min_done     <= 1'b0;
          source_start[granted_source] <= 1'b1;
          count        <= '0;
          fetch_index  <= '0;
          failed       <= 1'b0;
        end
      end

      PREAMBLE: begin
        tx_enable <= 1'b1;
        tx_byte   <= (count == 4'd7) ? 8'hD5 : 8'h55;
        crc       <= CRC32_INIT;
        if (count >= 4'd3)
          fetch_index <= fetch_index + 1'b1;
        if (count == 4'd7) begin
          state <= DATA;
          count <= '0;
        end else begin
          count <= count + 1'b1;
        end
      end

      DATA: begin
        tx_enable   <= 1'b1;
        tx_byte     <= data_byte;
        crc         <= crc32_byte(crc, data_byte);
        fetch_index <= fetch_index + 1'b1;
        if (in_data) begin
          data_left <= data_left - 1'b1;
          in_data   <= !last_data;
          last_data <= data_left == 11'd2;
        end
        if (!min_done) begin
          pad_left <= pad_left - 1'b1;
          min_done <= pad_left == 6'd1;
        end
        if ((!in_data || last_data) && min_done) begin
          state <= FCS;
          count <= '0;
        end
      end

      FCS: begin
        tx_enable <= 1'b1;
        tx_byte   <= failed ? crc[8*count[1:0] +: 8] : ~crc[8*count[1:0] +: 8];
        if (count == 4'd0)
          source_done[current] <= 1'b1;
        if (count == 4'd3) begin
          state <= GAP;
          count <= '0;
        end else begin
          count <= count + 1'b1;
        end
      end

      GAP: begin
        tx_enable <= 1'b0;
        tx_byte   <= 8'h00;
        if (count == 4'd11)
          state <= IDLE;
        else
          count <= count + 1'b1;
      end

      default: state <= IDLE;
    endcase
  end

  assign txd_rise    = tx_byte[3:0];
  assign txd_fall    = tx_byte[7:4];
  assign tx_ctl_rise = tx_enable;
  assign tx_ctl_fall = tx_enable;

endmodule
