`timescale 1ns / 1ps
// Four-state run of the whole node: no control pin may be X or Z once every domain is out of reset

module tb_four_state;

  // Time after the last domain reset ends before the pins are checked, and
  // the limits of the run
  parameter real SETTLE_US  = 20.0;
  parameter real CHECK_US   = 60.0;
  parameter real RELEASE_US = 400.0;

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
  // receive clocks, each slightly off the others. The mesh inputs stay low,
  // as from missing peers.
  always #50.0 ref_clk = ~ref_clk;
  always #1.6666 dig_clk[0] = ~dig_clk[0];
  always #1.6668 dig_clk[1] = ~dig_clk[1];
  always #4.0002 rgmii_rxc[0] = ~rgmii_rxc[0];
  always #3.9998 rgmii_rxc[1] = ~rgmii_rxc[1];
  always #4.0001 rgmii_rxc[2] = ~rgmii_rxc[2];

  // Register request on port 0, from four_state.py. Each nibble changes a
  // quarter period before the RXC edge that samples it, to avoid a race in a
  // simulation without cell delays.
  reg [7:0] request_bytes [0:2047];
  integer   request_length = 0;

  initial begin : request_load
    string path;
    if ($value$plusargs("request=%s", path) && $value$plusargs("request_bytes=%d", request_length))
      $readmemh(path, request_bytes, 0, request_length - 1);
  end

  task automatic send_request();
    reg [7:0] value;
    for (int i = 0; i < 8 + request_length; i++) begin
      value = i < 7 ? 8'h55 : i == 7 ? 8'hD5 : request_bytes[i - 8];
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

  // Checked pins, with the MDIO direction from inside the node
  localparam int WIDTH = 4 + 3 + 3 + 3 + 1 + 1 + 1 + 3;

  wire [WIDTH-1:0] watched = {led, rgmii_tx_ctl, rgmii_txc, mesh_tx_clk, phy_mdc, phy_mdio, dut.mdio_oe,
                              phy_reset_n};

  function automatic string signal_name(input int bit_index);
    if (bit_index >= 15) return $sformatf("led[%0d]", bit_index - 15);
    if (bit_index >= 12) return $sformatf("rgmii_tx_ctl[%0d]", bit_index - 12);
    if (bit_index >= 9)  return $sformatf("rgmii_txc[%0d]", bit_index - 9);
    if (bit_index >= 6)  return $sformatf("mesh_tx_clk[%0d]", bit_index - 6);
    if (bit_index == 5)  return "phy_mdc";
    if (bit_index == 4)  return "phy_mdio";
    if (bit_index == 3)  return "mdio_oe";
    return $sformatf("phy_reset_n[%0d]", bit_index);
  endfunction

  wire [12:0] resets = {dut.bus_rst, dut.link_rst, dut.bf_rst, dut.eth_tx_rst, dut.eth_rx_rst, dut.link_io_rst,
                        dut.link_gear_rst, dut.dig_rst, dut.dig_gear_rst};

  // Report of one bit, unknown or not, at the time it changed
  int  unknown_events [WIDTH];
  real first_unknown [WIDTH];
  int  changes [WIDTH];
  bit  checking = 1'b0;
  int  failures = 0;

  function automatic bit unknown(input logic value);
    return value !== 1'b0 && value !== 1'b1;
  endfunction

  task automatic look(input logic [WIDTH-1:0] value);
    for (int i = 0; i < WIDTH; i++)
      if (unknown(value[i])) begin
        if (unknown_events[i] == 0) begin
          first_unknown[i] = $realtime;
          $display("FAIL %s is %b at %0.3f us", signal_name(i), value[i], $realtime / 1000.0);
        end
        unknown_events[i]++;
      end
  endtask

  // Bits that must move in the checked time, so that the check sees them
  // active and not only idle: every clock, and what the request drives
  localparam logic [WIDTH-1:0] MUST_MOVE = {4'b0000, 3'b001, 3'b111, 3'b111, 1'b1, 1'b1, 1'b1, 3'b000};

  logic [WIDTH-1:0] previous;

  always @(watched) begin
    if (checking) begin
      look(watched);
      for (int i = 0; i < WIDTH; i++)
        if (watched[i] !== previous[i]) changes[i]++;
    end
    previous = watched;
  end

  // A wait on $realtime would never wake, so the limit has its own process.
  bit released_seen = 1'b0;

  initial begin : release_limit
    #(RELEASE_US * 1000.0);
    if (!released_seen) begin
      $display("FAIL domain resets %b still not released at %0.1f us", resets, $realtime / 1000.0);
      $display("RESULT fail");
      $finish;
    end
  end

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

    if (request_length == 0) begin
      $display("FAIL no request given (+request, +request_bytes)");
      failures++;
    end else begin
      #2000.0;
      $display("request of %0d bytes sent from %0.3f us", request_length, $realtime / 1000.0);
      send_request();
    end

    #(released + (SETTLE_US + CHECK_US) * 1000.0 - $realtime);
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
    if (resets !== 13'd0) begin
      $display("FAIL a domain went back into reset (%b)", resets);
      failures++;
    end
    $display("checked %0d bits over %0.1f us, %0d failures", WIDTH, CHECK_US, failures);
    $display("RESULT %s", failures ? "fail" : "pass");
    $finish;
  end

endmodule
