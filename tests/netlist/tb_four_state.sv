`timescale 1ns / 1ps
// Four-state run of the whole node: no control pin may be X or Z once every domain is out of reset

module tb_four_state;

  // Time after the last domain reset ends before the pins are checked, and
  // the limits of the run
  parameter real SETTLE_US    = 1.0;
  parameter real RELEASE_US   = 400.0;
  parameter real AFTER_PPS_US = 150.0;
  parameter real REPLY_US     = 60.0;

  localparam real BLOCK_NS        = 6400.0;
  localparam int  BLOCKS_PER_SYNC = 16;

  reg         ref_clk = 1'b0;
  reg         pps = 1'b0;
  reg  [1:0]  node_id = 2'd1;
  wire [3:0]  led;
  reg  [1:0]  dig_clk = 2'b00;
  reg  [9:0]  dig_lane = 10'd0;
  wire [2:0]  mesh_tx_clk;
  wire [8:0]  mesh_tx_lane;
  reg  [2:0]  mesh_rx_clk = 3'd0;
  reg  [8:0]  mesh_rx_lane = 9'd0;
  wire [2:0]  rgmii_txc;
  wire [2:0]  rgmii_tx_ctl;
  wire [11:0] rgmii_txd;
  reg  [2:0]  rgmii_rxc = 3'd0;
  reg  [2:0]  rgmii_rx_ctl = 3'd0;
  reg  [11:0] rgmii_rxd = 12'd0;
  wire        phy_mdc;
  wire        phy_mdio;
  wire [2:0]  phy_reset_n;

  pullup (phy_mdio);

  node_top dut (
    .ref_clk      (ref_clk),
    .pps          (pps),
    .node_id      (node_id),
    .led          (led),
    .dig_clk      (dig_clk),
    .dig_lane     (dig_lane),
    .mesh_tx_clk  (mesh_tx_clk),
    .mesh_tx_lane (mesh_tx_lane),
    .mesh_rx_clk  (mesh_rx_clk),
    .mesh_rx_lane (mesh_rx_lane),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .phy_mdc      (phy_mdc),
    .phy_mdio     (phy_mdio),
    .phy_reset_n  (phy_reset_n)
  );

  // Clocks: 10 MHz reference, 300 MHz forwarded digitizer clocks and 125 MHz
  // receive clocks, each slightly off the others. The digitizer lanes and
  // the mesh inputs stay low, as from a silent digitizer and missing peers.
  always #50.0 ref_clk = ~ref_clk;
  always #1.6666 dig_clk[0] = ~dig_clk[0];
  always #1.6668 dig_clk[1] = ~dig_clk[1];
  always #4.0002 rgmii_rxc[0] = ~rgmii_rxc[0];
  always #3.9998 rgmii_rxc[1] = ~rgmii_rxc[1];
  always #4.0001 rgmii_rxc[2] = ~rgmii_rxc[2];

  // PPS, 25 ns after a reference edge and high for 2 us, once started
  real pps_origin = -1.0;

  initial begin : pulse_per_second
    wait (pps_origin >= 0.0);
    #(pps_origin - $realtime);
    forever begin
      pps = 1'b1;
      #2000.0;
      pps = 1'b0;
      #(BLOCKS_PER_SYNC * BLOCK_NS - 2000.0);
    end
  end

  // Register requests on port 0, from four_state.py: the frames one after
  // the other in one byte file, with a table of their lengths. The first
  // setup_frames go before the PPS, the rest during the traffic.
  reg [7:0] request_bytes [0:16383];
  integer   request_lengths [0:15];
  integer   request_count = 0;
  integer   setup_frames = 0;

  initial begin : request_load
    string path;
    integer fd, length;
    if ($value$plusargs("request_lengths=%s", path)) begin
      fd = $fopen(path, "r");
      while (fd != 0 && request_count < 16 && $fscanf(fd, "%d\n", length) == 1) begin
        request_lengths[request_count] = length;
        request_count++;
      end
      if (fd != 0) $fclose(fd);
    end
    if (request_count > 0 && $value$plusargs("requests=%s", path))
      $readmemh(path, request_bytes, 0, request_start(request_count) - 1);
    void'($value$plusargs("setup_frames=%d", setup_frames));
  end

  function automatic integer request_start(input integer index);
    integer start = 0;
    for (int i = 0; i < index; i++) start += request_lengths[i];
    return start;
  endfunction

  // Each nibble changes a quarter period before the RXC edge that samples
  // it, to avoid a race in a simulation without cell delays.
  task automatic send_frame(input integer index);
    reg [7:0] value;
    integer start = request_start(index);
    for (int i = 0; i < 8 + request_lengths[index]; i++) begin
      value = i < 7 ? 8'h55 : i == 7 ? 8'hD5 : request_bytes[start + i - 8];
      @(negedge rgmii_rxc[0]);
      #2.0;
      rgmii_rx_ctl[0] = 1'b1;
      rgmii_rxd[3:0]  = value[3:0];
      @(posedge rgmii_rxc[0]);
      #2.0;
      rgmii_rxd[3:0]  = value[7:4];
    end
    @(negedge rgmii_rxc[0]);
    #2.0;
    rgmii_rx_ctl[0] = 1'b0;
    rgmii_rxd[3:0]  = 4'd0;
  endtask

  // RGMII transmit capture: rising TXC gives the low nibble and TX_EN,
  // falling TXC the high nibble
  localparam int FRAME_LIMIT = 2048;

  reg [7:0] frame_bytes [3][FRAME_LIMIT];
  int       frame_length [3] = '{0, 0, 0};
  reg [3:0] rise_nibble [3];
  reg       rise_ctl [3] = '{0, 0, 0};
  int       frames [3] = '{0, 0, 0};
  int       beamlet_frames [3] = '{0, 0, 0};
  int       reply_frames = 0;
  reg [31:0] last_reply_sequence = 32'hFFFF_FFFF;

  // The first frame of a port with unknown bytes is reported with their
  // range, which tells a header field from the payload
  bit unknown_frame_seen [3] = '{0, 0, 0};

  task automatic end_frame(input int port);
    int length = frame_length[port];
    int first = -1;
    int last = -1;
    int count = 0;
    frame_length[port] = 0;
    frames[port]++;
    if (length > 1000) beamlet_frames[port]++;

    for (int i = 0; i < length && i < FRAME_LIMIT; i++)
      if (^frame_bytes[port][i] === 1'bx) begin
        if (first < 0) first = i;
        last = i;
        count++;
      end
    if (count > 0 && !unknown_frame_seen[port]) begin
      unknown_frame_seen[port] = 1'b1;
      $display("port %0d frame %0d of %0d bytes (preamble included): %0d bytes unknown, first %0d, last %0d",
               port, frames[port], length, count, first, last);
    end

    // register replies come from UDP port 4000, after 8 bytes of preamble
    if (port == 0 && length >= 54 && frame_bytes[0][8 + 34] === 8'h0F && frame_bytes[0][8 + 35] === 8'hA0) begin
      reply_frames++;
      last_reply_sequence = {frame_bytes[0][8 + 42], frame_bytes[0][8 + 43], frame_bytes[0][8 + 44],
                             frame_bytes[0][8 + 45]};
    end
  endtask

  for (genvar port = 0; port < 3; port++) begin : g_capture
    always @(posedge rgmii_txc[port]) begin
      rise_nibble[port] = rgmii_txd[4 * port +: 4];
      rise_ctl[port]    = rgmii_tx_ctl[port];
    end

    always @(negedge rgmii_txc[port]) begin
      if (rise_ctl[port] === 1'b1) begin
        if (frame_length[port] < FRAME_LIMIT)
          frame_bytes[port][frame_length[port]] = {rgmii_txd[4 * port +: 4], rise_nibble[port]};
        frame_length[port]++;
      end else if (frame_length[port] > 0) begin
        end_frame(port);
      end
    end
  end

  // Mesh transmit lanes, sampled in the middle of each bit. The forwarded
  // clock changes with the data, so each sample is taken 0.8 ns after a
  // clock edge. Lane 0 of each link is searched for K28.5 to find the
  // character boundary and then counts K23.7, which opens a training
  // message, in either bit order.
  localparam logic [9:0] K28_5_MINUS = 10'b0011111010;
  localparam logic [9:0] K28_5_PLUS  = 10'b1100000101;
  localparam logic [9:0] K23_7_MINUS = 10'b1110101000;
  localparam logic [9:0] K23_7_PLUS  = 10'b0001010111;

  function automatic logic [9:0] reversed(input logic [9:0] code);
    for (int i = 0; i < 10; i++) reversed[i] = code[9 - i];
  endfunction

  int training_starts [3] = '{0, 0, 0};

  for (genvar link = 0; link < 3; link++) begin : g_mesh
    reg [9:0] history = 10'd0;
    int       bit_count = 0;
    int       boundary = -1;
    bit       flipped = 1'b0;

    always @(mesh_tx_clk[link]) begin
      #0.8;
      history = {history[8:0], mesh_tx_lane[3 * link]};
      bit_count++;
      if (history === K28_5_MINUS || history === K28_5_PLUS) begin
        boundary = bit_count % 10;
        flipped = 1'b0;
      end else if (history === reversed(K28_5_MINUS) || history === reversed(K28_5_PLUS)) begin
        boundary = bit_count % 10;
        flipped = 1'b1;
      end else if (boundary >= 0 && bit_count % 10 == boundary) begin
        if ((flipped ? reversed(history) : history) === K23_7_MINUS ||
            (flipped ? reversed(history) : history) === K23_7_PLUS)
          training_starts[link]++;
      end
    end
  end

  // Checked pins, with the MDIO direction from inside the node
  localparam int WIDTH = 4 + 3 + 3 + 12 + 1 + 1 + 1 + 3 + 3 + 9;

  wire [WIDTH-1:0] watched = {led, rgmii_txc, rgmii_tx_ctl, rgmii_txd, phy_mdc, phy_mdio, dut.mdio_oe,
                              phy_reset_n, mesh_tx_clk, mesh_tx_lane};

  function automatic string signal_name(input int bit_index);
    if (bit_index >= 36) return $sformatf("led[%0d]", bit_index - 36);
    if (bit_index >= 33) return $sformatf("rgmii_txc[%0d]", bit_index - 33);
    if (bit_index >= 30) return $sformatf("rgmii_tx_ctl[%0d]", bit_index - 30);
    if (bit_index >= 18) return $sformatf("rgmii_txd[%0d]", bit_index - 18);
    if (bit_index == 17) return "phy_mdc";
    if (bit_index == 16) return "phy_mdio";
    if (bit_index == 15) return "mdio_oe";
    if (bit_index >= 12) return $sformatf("phy_reset_n[%0d]", bit_index - 12);
    if (bit_index >= 9)  return $sformatf("mesh_tx_clk[%0d]", bit_index - 9);
    return $sformatf("mesh_tx_lane[%0d]", bit_index);
  endfunction

  // Every pin must move in the run except the LEDs and the PHY resets,
  // which hold their values
  localparam logic [WIDTH-1:0] MUST_MOVE = {4'b0000, {3{1'b1}}, {3{1'b1}}, {12{1'b1}}, 3'b111, 3'b000,
                                            {3{1'b1}}, {9{1'b1}}};

  wire [12:0] resets = {dut.bus_rst, dut.link_rst, dut.bf_rst, dut.eth_tx_rst, dut.eth_rx_rst, dut.link_io_rst,
                        dut.link_gear_rst, dut.dig_rst, dut.dig_gear_rst};

  // First unknown value of each bit, and its changes
  int  unknown_events [WIDTH];
  real first_unknown [WIDTH];
  int  changes [WIDTH];
  bit  checking = 1'b0;
  int  failures = 0;
  int  first_bit = -1;

  function automatic bit unknown(input logic value);
    return value !== 1'b0 && value !== 1'b1;
  endfunction

  task automatic look(input logic [WIDTH-1:0] value);
    for (int i = 0; i < WIDTH; i++)
      if (unknown(value[i])) begin
        if (unknown_events[i] == 0) begin
          first_unknown[i] = $realtime;
          if (first_bit < 0) first_bit = i;
          $display("FAIL %s is %b at %0.3f us", signal_name(i), value[i], $realtime / 1000.0);
        end
        unknown_events[i]++;
      end
  endtask

  logic [WIDTH-1:0] previous;

  always @(watched) begin
    if (checking) begin
      look(watched);
      for (int i = 0; i < WIDTH; i++)
        if (watched[i] !== previous[i]) changes[i]++;
    end
    previous = watched;
  end

  // A wait on $realtime would never wake, so each limit has its own process
  bit released_seen = 1'b0;

  initial begin : release_limit
    #(RELEASE_US * 1000.0);
    if (!released_seen) begin
      $display("FAIL domain resets %b still not released at %0.1f us", resets, $realtime / 1000.0);
      $display("RESULT fail");
      $finish;
    end
  end

  initial begin : progress
    forever begin
      #20000.0;
      $display("at %0.0f us: frames %0d %0d %0d, beamlet frames %0d %0d %0d, replies %0d, training %0d %0d %0d",
               $realtime / 1000.0, frames[0], frames[1], frames[2], beamlet_frames[0], beamlet_frames[1],
               beamlet_frames[2], reply_frames, training_starts[0], training_starts[1], training_starts[2]);
      $fflush();
    end
  end

  // One request, resent after REPLY_US without its reply
  int unanswered = 0;

  task automatic request(input integer index, input integer attempts);
    reg [31:0] sequence_number;
    integer start = request_start(index);
    real limit;
    sequence_number = {request_bytes[start + 42], request_bytes[start + 43], request_bytes[start + 44],
                       request_bytes[start + 45]};
    for (int attempt = 0; attempt < attempts; attempt++) begin
      $display("request %0d (sequence %0d, %0d bytes) sent at %0.3f us", index, sequence_number,
               request_lengths[index], $realtime / 1000.0);
      send_frame(index);
      limit = $realtime + REPLY_US * 1000.0;
      while (last_reply_sequence !== sequence_number && $realtime < limit) #200.0;
      if (last_reply_sequence === sequence_number) begin
        $display("reply %0d at %0.3f us", sequence_number, $realtime / 1000.0);
        return;
      end
    end
    $display("FAIL request %0d got no reply", index);
    unanswered++;
  endtask

  initial begin : run
    real released;
    for (int i = 0; i < WIDTH; i++) begin
      unknown_events[i] = 0;
      changes[i] = 0;
    end

    // every domain out of reset, each reset known and low
    wait (resets === 13'd0);
    released = $realtime;
    released_seen = 1'b1;
    $display("resets released at %0.3f us", released / 1000.0);

    #(SETTLE_US * 1000.0);
    $display("checking from %0.3f us", $realtime / 1000.0);
    previous = watched;
    checking = 1'b1;
    look(watched);

    if (request_count == 0 || setup_frames == 0 || setup_frames > request_count) begin
      $display("FAIL requests missing or setup_frames out of range (+requests, +request_lengths, +setup_frames)");
      failures++;
    end else begin
      // setup: the first request is repeated until the node answers
      request(0, 5);
      for (int i = 1; i < setup_frames; i++) request(i, 2);

      // PPS 20 us on, on the reference grid, which takes the timing load
      pps_origin = $ceil(($realtime + 20000.0) / 100.0) * 100.0 + 25.0;
      $display("first PPS at %0.3f us", pps_origin / 1000.0);
      #(pps_origin - $realtime);

      // traffic-time requests, one every 30 us from 20 us after the PPS,
      // cut off by the end of the run
      fork
        begin
          #20000.0;
          for (int i = setup_frames; i < request_count; i++) begin
            request(i, 2);
            #30000.0;
          end
        end
      join_none
    end

    if (pps_origin + AFTER_PPS_US * 1000.0 > $realtime) #(pps_origin + AFTER_PPS_US * 1000.0 - $realtime);
    checking = 1'b0;

    for (int i = WIDTH - 1; i >= 0; i--) begin
      string state;
      state = "never unknown";
      if (unknown_events[i])
        state = $sformatf("%0d unknown from %0.3f us", unknown_events[i], first_unknown[i] / 1000.0);
      $display("%-16s %s, %0d changes, final %b", signal_name(i), state, changes[i], watched[i]);
      if (unknown_events[i]) failures++;
      if (MUST_MOVE[i] && changes[i] == 0) begin
        $display("FAIL %s never changed", signal_name(i));
        failures++;
      end
    end
    if (first_bit >= 0)
      $display("FAIL first unknown pin %s at %0.3f us", signal_name(first_bit), first_unknown[first_bit] / 1000.0);

    // the traffic the check relies on
    for (int port = 0; port < 3; port++) begin
      $display("port %0d: %0d frames, %0d beamlet frames", port, frames[port], beamlet_frames[port]);
      if (beamlet_frames[port] < 2) begin
        $display("FAIL port %0d sent fewer than two beamlet frames", port);
        failures++;
      end
    end
    $display("register replies: %0d of %0d requests answered", reply_frames, request_count);
    if (unanswered || reply_frames < request_count) failures++;
    for (int link = 0; link < 3; link++) begin
      $display("link %0d: %0d training messages", link, training_starts[link]);
      if (training_starts[link] == 0) begin
        $display("FAIL link %0d sent no training message", link);
        failures++;
      end
    end
    if (resets !== 13'd0) begin
      $display("FAIL a domain went back into reset (%b)", resets);
      failures++;
    end
    $display("checked %0d bits from %0.1f to %0.1f us, %0d failures", WIDTH, (released + SETTLE_US * 1000.0) / 1000.0,
             $realtime / 1000.0, failures);
    $display("RESULT %s", failures ? "fail" : "pass");
    $finish;
  end

endmodule
