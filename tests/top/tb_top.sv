`timescale 1ns / 1ps
// Node testbench at the pins, driven by a host script from run_top.py

`ifndef DUT
`define DUT node_top
`endif

module tb_top #(
    // Port 0's revert time of the receive delay trim, 100 us instead of 1 s,
    // so that a scan step that loses port 0 costs little simulated time. A
    // passing step lasts about 40 us, and 50 us let one revert in its tail.
    parameter int RX_DELAY_REVERT_CYCLES = 5_000
);

    localparam real BLOCK_NS     = 6400.0;
    localparam real REF_HALF_NS  = 50.0;
    localparam real PPS_PHASE_NS = 25.0;
    localparam real PPS_HIGH_NS  = 2000.0;
    localparam real RGMII_NS     = 8.0;
    localparam real TX_WINDOW_NS = 1.2;

    localparam logic [9:0] K28_5_MINUS = 10'b0011111010;
    localparam logic [9:0] K28_5_PLUS  = 10'b1100000101;

    // Pins
    logic        ref_clk = 1'b0;
    logic        pps = 1'b0;
    logic [1:0]  node_id = 2'd0;
    wire  [3:0]  led;
    logic [1:0]  dig_clk;
    logic [9:0]  dig_lane;
    wire  [2:0]  mesh_tx_clk;
    wire  [8:0]  mesh_tx_lane;
    logic [2:0]  mesh_rx_clk = 3'd0;
    logic [8:0]  mesh_rx_lane = 9'd0;
    wire  [2:0]  rgmii_txc;
    wire  [2:0]  rgmii_tx_ctl;
    wire  [11:0] rgmii_txd;
    logic [2:0]  rgmii_rxc;
    logic [2:0]  rgmii_rx_ctl;
    logic [11:0] rgmii_rxd;
    wire         phy_mdc;
    wire         phy_mdio;
    wire  [2:0]  phy_reset_n;

    // MDIO pull-up on the board
    pullup (phy_mdio);

`ifdef NETLIST
    `DUT dut (
`else
    `DUT #(
        .RX_DELAY_REVERT_CYCLES (RX_DELAY_REVERT_CYCLES)
    ) dut (
`endif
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

    // Run settings, from the host script header
    string      capture_dir;
    longint unsigned sync_bsn;
    longint unsigned stream_start_bsn;
    int         blocks_per_sync = 16;
    real        dig_ppm [2] = '{0.0, 0.0};
    real        dig_skew_ui [10] = '{10{0.0}};
    real        rx_ppm [3] = '{0.0, 0.0, 0.0};
    real        timeout_us = 20000.0;

    // Host state
    bit         pps_armed = 1'b0;
    real        pps_origin = 0.0;
    bit         ref_run = 1'b1;
    bit         dig_run [2] = '{1'b1, 1'b1};
    bit         rx_run [3] = '{1'b1, 1'b1, 1'b1};
    bit         finishing = 1'b0;
    bit         script_loaded = 1'b0;
    int         failures = 0;
    int         checks_fd;

    // Check records
    task automatic check(input bit ok, input string name, input string detail);
        if (ok) begin
            $fdisplay(checks_fd, "pass %s", name);
        end else begin
            $fdisplay(checks_fd, "fail %s: %s", name, detail);
            $display("tb: FAIL %s: %s", name, detail);
            $fflush();
            failures++;
        end
    endtask

    // Words and hex
    function automatic string word(input string line, input int index);
        int position = 0;
        int count = 0;
        int first;
        while (position < line.len()) begin
            while (position < line.len() && (line[position] == " " || line[position] == "\t" ||
                                             line[position] == "\n" || line[position] == "\r"))
                position++;
            if (position >= line.len()) break;
            first = position;
            while (position < line.len() && !(line[position] == " " || line[position] == "\t" ||
                                              line[position] == "\n" || line[position] == "\r"))
                position++;
            if (count == index) return line.substr(first, position - 1);
            count++;
        end
        return "";
    endfunction

    function automatic longint unsigned hex64(input string text);
        longint unsigned value = 0;
        for (int i = 0; i < text.len(); i++) begin
            byte c = text[i];
            value = value << 4;
            if (c >= "0" && c <= "9") value = value | longint'(c - "0");
            else if (c >= "a" && c <= "f") value = value | longint'(c - "a" + 10);
            else if (c >= "A" && c <= "F") value = value | longint'(c - "A" + 10);
        end
        return value;
    endfunction

    function automatic int hex_byte(input string text, input int index);
        return int'(hex64(text.substr(2 * index, 2 * index + 1)));
    endfunction

    // Station reference, 10 MHz on an absolute time grid so a stop keeps its phase
    initial begin : reference
        longint half = 0;
        real    edge_time;
        forever begin
            edge_time = half * REF_HALF_NS;
            if (edge_time > $realtime) #(edge_time - $realtime);
            ref_clk = ref_run ? (half % 2 == 0) : 1'b0;
            half++;
        end
    end

    // PPS, one pulse every sync interval, a fixed phase after a reference edge
    initial begin : pulse_per_second
        longint count = 0;
        real    edge_time;
        wait (pps_armed);
        forever begin
            // the origin may move while we wait, so look again every microsecond
            edge_time = pps_origin + count * blocks_per_sync * BLOCK_NS;
            while (edge_time - $realtime >= 0.001) begin
                #((edge_time - $realtime) < 1000.0 ? edge_time - $realtime : 1000.0);
                edge_time = pps_origin + count * blocks_per_sync * BLOCK_NS;
            end
            pps = 1'b1;
            #(PPS_HIGH_NS);
            pps = 1'b0;
            count++;
        end
    end

    // Local block at the node, as the host sees it
    function automatic longint local_offset();
        if (!pps_armed || $realtime < pps_origin) return -1;
        return longint'(($realtime - pps_origin) / BLOCK_NS - 0.5);
    endfunction

    function automatic real block_time(input longint unsigned bsn);
        longint offset = longint'(bsn - sync_bsn);
        return pps_origin + offset * BLOCK_NS;
    endfunction

    // Digitizer ports
    //
    // The forwarded clock toggles once per unit interval, and each lane bit is
    // centred on a clock edge: it changes half a unit interval before the edge,
    // plus the lane's own static skew. Character 0 of the lane files leaves at
    // the first even character index after the start of local block
    // stream_start_bsn. Idle K28.5 alternates its disparity on even and odd
    // character indices, so the file always starts after a K28.5 of positive
    // disparity.
    localparam int LANE_CHARS = 1024 * 384;

    logic [9:0] lane_codes [10][LANE_CHARS];
    int         lane_size [10] = '{10{0}};
    longint     dig_stream_char [2] = '{64'h7FFF_FFFF_FFFF_FFFF, 64'h7FFF_FFFF_FFFF_FFFF};
    logic       dig_clk_level [2] = '{1'b0, 1'b0};
    logic       lane_level [10];

    function automatic real unit_interval(input int port);
        return 1000.0 / 600.0 / (1.0 + dig_ppm[port] * 1.0e-6);
    endfunction

    function automatic logic [9:0] lane_code(input int lane, input longint index);
        int port = lane / 5;
        longint offset = index - dig_stream_char[port];
        int size = lane_size[lane];
        if (offset < 0)
            return (index % 2 == 0) ? K28_5_MINUS : K28_5_PLUS;
        if (offset < size)
            return lane_codes[lane][offset];
        if (size > 0 && lane_codes[lane][size - 1] == K28_5_MINUS)
            return ((offset - size) % 2 == 0) ? K28_5_PLUS : K28_5_MINUS;
        return ((offset - size) % 2 == 0) ? K28_5_MINUS : K28_5_PLUS;
    endfunction

    for (genvar port = 0; port < 2; port++) begin : g_dig
        initial begin : forwarded_clock
            longint edge_index = 1;
            real    edge_time;
            forever begin
                edge_time = edge_index * unit_interval(port) + clock_jitter(port);
                if (edge_time > $realtime) #(edge_time - $realtime);
                dig_clk_level[port] = dig_run[port] ? ~dig_clk_level[port] : 1'b0;
                edge_index++;
            end
        end

        for (genvar lane = 0; lane < 5; lane++) begin : g_lane
            localparam int LANE = 5 * port + lane;

            initial begin : serializer
                longint     bit_index = 0;
                logic       level = 1'b0;
                logic       next_level;
                logic [9:0] code;
                real        change_time;
                lane_level[LANE] = 1'b0;
                forever begin
                    change_time = (bit_index + 0.5 + dig_skew_ui[LANE]) * unit_interval(port);
                    code = lane_code(LANE, bit_index / 10);
                    next_level = code[9 - int'(bit_index % 10)];
                    if (!dig_run[port]) begin
                        next_level = 1'b0;
                        if (!level) begin
                            if (change_time > $realtime) #(change_time - $realtime);
                            bit_index++;
                            continue;
                        end
                    end
                    if (next_level != level) begin
                        if (change_time > $realtime) #(change_time - $realtime);
                        lane_level[LANE] = next_level;
                        level = next_level;
                    end
                    bit_index++;
                end
            end
        end
    end

    always_comb begin
        dig_clk = {dig_clk_level[1], dig_clk_level[0]};
        for (int i = 0; i < 10; i++) dig_lane[i] = lane_level[i];
    end

    task automatic load_lanes(input string directory);
        for (int lane = 0; lane < 10; lane++) begin
            string path = $sformatf("%s/dig%0d_lane%0d.txt", directory, lane / 5, lane % 5);
            int fd = $fopen(path, "r");
            logic [9:0] code;
            if (fd == 0) begin
                check(1'b0, "stimulus", {"cannot open ", path});
                continue;
            end
            while (lane_size[lane] < LANE_CHARS && $fscanf(fd, "%b\n", code) == 1) begin
                lane_codes[lane][lane_size[lane]] = code;
                lane_size[lane]++;
            end
            if (!$feof(fd)) check(1'b0, "stimulus", {"too long or unreadable ", path});
            $fclose(fd);
            if (lane_size[lane] == 0) check(1'b0, "stimulus", {"empty ", path});
        end
    endtask

    // RGMII receive. Each PHY changes RXD and RX_CTL rx_data_lead_ns before
    // each RXC edge at its pins: 2.0 ns with its receive delay on, about 0 (at
    // most 0.5 ns either way) with it off. The primitive models give the
    // node's clock path no delay, so the testbench drives rgmii_rxc
    // rx_network_ns later than the PHY does, which stands for the clock
    // network from the RXC pad to the IDDRX1F.
    // Queue entries are bytes, IDLE for a byte time without RX_DV, or FRAME_END.
    localparam int IDLE      = -1;
    localparam int FRAME_END = -2;

    localparam int RING = 1 << 16;

    int         rx_ring [3][RING];
    int         rx_head [3] = '{0, 0, 0};
    int         rx_tail [3] = '{0, 0, 0};
    int         rx_frames_sent [3] = '{0, 0, 0};
    logic [2:0] rxc_phy = 3'd0;
    logic [2:0] rxc_level = 3'd0;
    logic [2:0] rx_ctl_level = 3'd0;
    logic [3:0] rxd_level [3] = '{4'd0, 4'd0, 4'd0};
    real        rx_network_ns [3] = '{1.2, 1.2, 1.2};
    real        rx_data_lead_ns [3] = '{2.0, 2.0, 2.0};

    // PHY uncertainty about each data change, set by tb_trim.svh
    real        rx_skew_ns [3] = '{0.0, 0.0, 0.0};
    logic [3:0] rx_blur_data [3] = '{4'd0, 4'd0, 4'd0};
    logic [2:0] rx_blur_ctl = 3'd0;

    // +rx_network_ns=A,B,C and +rx_data_lead_ns=A,B,C, one figure a port
    function automatic void rx_timing_plusarg(input string name, ref real values [3]);
        string text;
        real   a, b, c;
        if (!$value$plusargs({name, "=%s"}, text)) return;
        if ($sscanf(text, "%f,%f,%f", a, b, c) != 3) begin
            $display("tb: +%s needs three figures, got %s", name, text);
            $fatal(1);
        end
        values = '{a, b, c};
    endfunction

    initial begin
        rx_timing_plusarg("rx_network_ns", rx_network_ns);
        rx_timing_plusarg("rx_data_lead_ns", rx_data_lead_ns);
    end

    for (genvar port = 0; port < 3; port++) begin : g_rx
        initial begin : phy_receive
            longint     half = 2;
            int         current = IDLE;
            logic       next_ctl;
            logic       change;
            logic [3:0] next_data;
            real        period, edge_time, data_time;
            forever begin
                period = RGMII_NS / (1.0 + rx_ppm[port] * 1.0e-6);
                edge_time = half * period / 2.0;
                data_time = edge_time - rx_data_lead_ns[port];

                // Next byte at a rising edge
                if (rx_run[port] && half % 2 == 0) begin
                    while (rx_head[port] != rx_tail[port] && rx_ring[port][rx_head[port]] == FRAME_END) begin
                        rx_head[port] = (rx_head[port] + 1) % RING;
                        rx_frames_sent[port]++;
                    end
                    current = IDLE;
                    if (rx_head[port] != rx_tail[port]) begin
                        current = rx_ring[port][rx_head[port]];
                        rx_head[port] = (rx_head[port] + 1) % RING;
                    end
                end
                next_ctl  = rx_run[port] && current != IDLE && !(half % 2 == 1 && current[8]);
                next_data = !(rx_run[port] && current != IDLE) ? 4'd0 : (half % 2 == 0) ? current[3:0] : current[7:4];

                // Pins change only when they must, to keep the event count down
                change = next_ctl != rx_ctl_level[port] || next_data != rxd_level[port];
                if (change && data_time <= edge_time) begin
                    if (data_time > $realtime) #(data_time - $realtime);
                    rx_ctl_level[port] = next_ctl;
                    rxd_level[port]    = next_data;
                end
                if (edge_time > $realtime) #(edge_time - $realtime);
                rxc_phy[port] = rx_run[port] ? (half % 2 == 0) : 1'b0;
                if (change && data_time > edge_time) begin
                    #(data_time - $realtime);
                    rx_ctl_level[port] = next_ctl;
                    rxd_level[port]    = next_data;
                end
                half++;
            end
        end

    end

    // RXC through the clock network, in a process of its own. Verilator holds
    // up the process that makes a delayed assignment, so inside the PHY's
    // process a delay longer than the time to the next data change held that
    // change back. The delay must stay below the shortest RXC half period.
    for (genvar port = 0; port < 3; port++) begin : g_rxc
        initial forever begin
            logic level;
            @(rxc_phy[port]);
            level = rxc_phy[port];
            if (rx_network_ns[port] >= 3.9) begin
                $display("tb: port %0d clock network delay %0.2f ns is not below a half period", port,
                         rx_network_ns[port]);
                $fatal(1);
            end
            if (rx_network_ns[port] > 0.0) #(rx_network_ns[port]);
            rxc_level[port] = level;
        end
    end

    always_comb begin
        rgmii_rxc    = rxc_level;
        rgmii_rx_ctl = rx_ctl_level ^ rx_blur_ctl;
        rgmii_rxd    = {rxd_level[2] ^ rx_blur_data[2], rxd_level[1] ^ rx_blur_data[1], rxd_level[0] ^ rx_blur_data[0]};
    end

    int rx_frames_queued [3] = '{0, 0, 0};

    function automatic void push_byte(input int port, input int value);
        rx_ring[port][rx_tail[port]] = value;
        rx_tail[port] = (rx_tail[port] + 1) % RING;
    endfunction

    // Returns once the frame has left the pins
    task automatic send_frame(input int port, input string hex);
        int target;
        for (int i = 0; i < 7; i++) push_byte(port, 8'h55);
        push_byte(port, 8'hD5);
        for (int i = 0; i < hex.len() / 2; i++) push_byte(port, hex_byte(hex, i));
        for (int i = 0; i < 12; i++) push_byte(port, IDLE);
        push_byte(port, FRAME_END);
        rx_frames_queued[port]++;
        target = rx_frames_queued[port];
        while (rx_frames_sent[port] < target) #(100.0);
    endtask

    // RGMII transmit capture: rising TXC gives the low nibble and TX_EN, falling
    // TXC the high nibble and TX_EN xor TX_ER
    int          capture_fd [3];
    localparam int FRAME_LIMIT = 4096;

    byte unsigned capture_frame [3][FRAME_LIMIT];
    int          capture_length [3] = '{0, 0, 0};
    bit          capture_active [3] = '{0, 0, 0};
    logic [3:0]  rise_nibble [3];
    logic        rise_ctl [3] = '{0, 0, 0};
    int          frames_captured [3] = '{0, 0, 0};
    int          tx_errors [3] = '{0, 0, 0};
    int          tx_window_errors [3] = '{0, 0, 0};
    int          tx_gap_errors [3] = '{0, 0, 0};
    int          tx_period_errors [3] = '{0, 0, 0};
    int          tx_gap [3] = '{0, 0, 0};
    real         txc_edge_time [3] = '{-1.0e9, -1.0e9, -1.0e9};
    real         txd_change_time [3] = '{-1.0e9, -1.0e9, -1.0e9};
    real         tx_first_error [3] = '{0.0, 0.0, 0.0};
    real         tx_first_window [3] = '{0.0, 0.0, 0.0};
    real         tx_first_period [3] = '{0.0, 0.0, 0.0};
    int          replies [longint];

    function automatic byte unsigned frame(input int port, input int index);
        return capture_frame[port][index];
    endfunction

    function automatic void end_capture(input int port);
        int start;
        int length = capture_length[port];
        longint number;
        capture_length[port] = 0;
        capture_active[port] = 1'b0;
        frames_captured[port]++;
        for (int i = 0; i < length; i++) $fwrite(capture_fd[port], "%02x", capture_frame[port][i]);
        $fwrite(capture_fd[port], "\n");

        // Register replies are noted for the host
        start = 0;
        if (length >= 8 && frame(port, 0) == 8'h55 && frame(port, 7) == 8'hD5) start = 8;
        if (port == 0 && length >= start + 46 &&
            frame(port, start + 12) == 8'h08 && frame(port, start + 13) == 8'h00 && frame(port, start + 23) == 8'd17 &&
            frame(port, start + 34) == 8'h0F && frame(port, start + 35) == 8'hA0) begin
            number = {frame(port, start + 42), frame(port, start + 43), frame(port, start + 44), frame(port, start + 45)};
            if (replies.exists(number)) replies[number]++;
            else replies[number] = 1;
            note_own_reply(port, start, number);
        end
        note_beamlet(port, start, length);
    endfunction

    function automatic void window_error(input int port);
        if (tx_window_errors[port] == 0) tx_first_window[port] = $realtime;
        tx_window_errors[port]++;
    endfunction

    function automatic void period_error(input int port);
        if (tx_period_errors[port] == 0) tx_first_period[port] = $realtime;
        tx_period_errors[port]++;
    endfunction

    function automatic void signalling_error(input int port);
        if (tx_errors[port] == 0) tx_first_error[port] = $realtime;
        tx_errors[port]++;
    endfunction

    // The pins take their first values at time zero, from the node's initial
    // state, which a run with random initial values makes random. The capture
    // starts after time zero, so that it never counts that settling.
    for (genvar port = 0; port < 3; port++) begin : g_tx
        always @(posedge rgmii_txc[port]) if ($realtime > 0.0) begin
            rise_nibble[port] = rgmii_txd[4 * port +: 4];
            rise_ctl[port]    = rgmii_tx_ctl[port];
            if ($realtime - txd_change_time[port] < TX_WINDOW_NS) window_error(port);
            if ($realtime - txc_edge_time[port] < RGMII_NS / 2.0 - 0.1) period_error(port);
            txc_edge_time[port] = $realtime;

            // Interframe gap, in byte times
            if (!rise_ctl[port]) begin
                tx_gap[port]++;
            end else if (tx_gap[port] > 0) begin
                if (frames_captured[port] > 0 && tx_gap[port] < 12) tx_gap_errors[port]++;
                tx_gap[port] = 0;
            end
        end

        always @(negedge rgmii_txc[port]) if ($realtime > 0.0) begin
            logic fall_ctl;
            fall_ctl = rgmii_tx_ctl[port];
            if ($realtime - txd_change_time[port] < TX_WINDOW_NS) window_error(port);
            if ($realtime - txc_edge_time[port] < RGMII_NS / 2.0 - 0.1) period_error(port);
            txc_edge_time[port] = $realtime;
            // Once the run is over only frames already on the wire are finished
            if (rise_ctl[port] && (capture_active[port] || !finishing)) begin
                if (capture_length[port] < FRAME_LIMIT) begin
                    capture_frame[port][capture_length[port]] = {rgmii_txd[4 * port +: 4], rise_nibble[port]};
                    capture_length[port]++;
                end
                capture_active[port] = 1'b1;
                if (!fall_ctl) signalling_error(port);
            end else if (!rise_ctl[port]) begin
                if (fall_ctl) signalling_error(port);
                if (capture_active[port]) end_capture(port);
            end
        end

        // Data must hold for the window after each TXC edge
        always @(rgmii_txd[4 * port +: 4] or rgmii_tx_ctl[port]) if ($realtime > 0.0) begin
            if ($realtime - txc_edge_time[port] < TX_WINDOW_NS) window_error(port);
            txd_change_time[port] = $realtime;
        end
    end

`include "tb_pins.svh"
`include "tb_trim.svh"

    // Host
    string script [$];
    string arp_lines [$];
    int    requests_sent = 0;
    int    request_problems = 0;
    int    unanswered_in_row = 0;

    function automatic longint sequence_of(input string hex);
        return longint'(hex64(hex.substr(84, 91)));
    endfunction

    function automatic int reply_count(input longint number);
        return replies.exists(number) ? replies[number] : 0;
    endfunction

    task automatic wait_until(input real when);
        if (when > $realtime) #(when - $realtime);
    endtask

    // One register request: send, wait for the reply, resend after a timeout.
    // Kinds: reply (wait for one reply), ping (resend until a reply, startup),
    // discard (no reply expected, wait the given time).
    task automatic request(input string kind, input longint unsigned earliest, input longint unsigned latest,
                           input string hex, input real timeout_ns, input int attempts);
        longint number = sequence_of(hex);
        longint first_offset = longint'(earliest - sync_bsn);
        longint last_offset = longint'(latest - sync_bsn);
        bit timed = !(earliest == 0 && latest == 0);
        real deadline_time;
        int tries = 0;

        if (timed) begin
            wait_until(block_time(earliest) + 500.0);
            if (local_offset() > last_offset) begin
                check(1'b0, $sformatf("request %0d window", number),
                      $sformatf("sent in local block %0d after sync, latest %0d", local_offset(), last_offset));
                request_problems++;
            end
        end

        while (1) begin
            int replies_before = reply_count(number);
            tries++;
            requests_sent++;
            send_frame(0, hex);
            deadline_time = $realtime + timeout_ns;
            if (kind == "discard") begin
                wait_until(deadline_time);
                return;
            end
            while (reply_count(number) == replies_before && $realtime < deadline_time) #(200.0);
            if (reply_count(number) > replies_before) begin
                unanswered_in_row = 0;
                return;
            end
            if (tries >= attempts) begin
                check(1'b0, $sformatf("request %0d reply", number),
                      $sformatf("no reply after %0d attempts of %0.0f us", tries, timeout_ns / 1000.0));
                request_problems++;
                unanswered_in_row++;
                if (kind == "ping") finish_run("the node never answered");
                if (unanswered_in_row >= 2) finish_run("the node stopped answering requests");
                return;
            end
            if (kind != "ping")
                $display("tb: request %0d resent at %0.1f us", number, $realtime / 1000.0);
        end
    endtask

    task automatic start_pps();
        real now = $realtime + 20000.0;
        real ui;
        longint char_index;
        pps_origin = $ceil(now / (2.0 * REF_HALF_NS)) * 2.0 * REF_HALF_NS + PPS_PHASE_NS;
        for (int port = 0; port < 2; port++) begin
            ui = unit_interval(port);
            char_index = longint'($ceil(block_time(stream_start_bsn) / (10.0 * ui)));
            if (char_index % 2 != 0) char_index++;
            dig_stream_char[port] = char_index;
        end
        pps_armed = 1'b1;
        $display("tb: first PPS at %0.3f us, lane files start at %0.3f us", pps_origin / 1000.0,
                 block_time(stream_start_bsn) / 1000.0);
    endtask

    task automatic send_arps();
        foreach (arp_lines[i]) begin
            int port = int'(hex64(word(arp_lines[i], 1)));
            longint unsigned earliest = hex64(word(arp_lines[i], 2));
            wait_until(block_time(earliest) + 500.0 + 1500.0 * port);
            send_frame(port, word(arp_lines[i], 4));
        end
    endtask

    task automatic check_leds(input string mask_text, input string value_text);
        logic [3:0] mask = 4'(hex64(mask_text));
        logic [3:0] value = 4'(hex64(value_text));
        check((led & mask) == (value & mask), $sformatf("leds at block %0d", local_offset()),
              $sformatf("led %b, expected %b under mask %b", led, value, mask));
    endtask

    task automatic run_script();
        foreach (script[i]) begin
            string line = script[i];
            string command = word(line, 0);
            case (command)
                "request":  request(word(line, 1), hex64(word(line, 2)), hex64(word(line, 3)), word(line, 6),
                                    real'(word(line, 4).atoi()) * 1000.0, word(line, 5).atoi());
                "pps":      start_pps();
                "arp":      fork send_arps(); join_none
                "wait_bsn": wait_until(block_time(hex64(word(line, 1))) + 500.0);
                "wait_us":  #(word(line, 1).atoreal() * 1000.0);
                "ref":      ref_run = word(line, 1) == "1";
                "dig":      dig_run[word(line, 1).atoi()] = word(line, 2) == "1";
                "rxc":      rx_run[word(line, 1).atoi()] = word(line, 2) == "1";
                "leds":     check_leds(word(line, 1), word(line, 2));
                "note":     begin
                                $display("tb: %s at %0.1f us", line.substr(5, line.len() - 2), $realtime / 1000.0);
                                $fflush();
                            end
                default:    pins_command(line);
            endcase
        end
    endtask

    task automatic read_script(input string path);
        int fd = $fopen(path, "r");
        string line;
        if (fd == 0) begin
            check(1'b0, "script", {"cannot open ", path});
            return;
        end
        while ($fgets(line, fd) != 0) begin
            string command = word(line, 0);
            if (command == "" || command[0] == "#") continue;
            case (command)
                "node":             node_id = 2'(word(line, 1).atoi());
                "sync_bsn":         sync_bsn = hex64(word(line, 1));
                "stream_start_bsn": stream_start_bsn = hex64(word(line, 1));
                "blocks_per_sync":  blocks_per_sync = word(line, 1).atoi();
                "dig_ppm":          dig_ppm[word(line, 1).atoi()] = word(line, 2).atoreal();
                "dig_skew":         dig_skew_ui[word(line, 1).atoi()] = word(line, 2).atoreal();
                "rx_ppm":           rx_ppm[word(line, 1).atoi()] = word(line, 2).atoreal();
                "rx_network_ns":    rx_network_ns[word(line, 1).atoi()] = word(line, 2).atoreal();
                "rx_data_lead_ns":  rx_data_lead_ns[word(line, 1).atoi()] = word(line, 2).atoreal();
                "timeout_us":       timeout_us = word(line, 1).atoreal();
                "stimulus":         load_lanes(word(line, 1));
                "arp_request":      arp_lines.push_back(line);
                default:            script.push_back(line);
            endcase
        end
        $fclose(fd);
    endtask

    // Progress, every 50 us of simulated time
    initial begin : progress
        forever begin
            #(50000.0);
            $display("tb: %0.0f us, block %0d, frames %0d %0d %0d, %0d requests sent", $realtime / 1000.0,
                     local_offset(), frames_captured[0], frames_captured[1], frames_captured[2], requests_sent);
            $fflush();
        end
    end

    // Flush and report
    task automatic finish_run(input string reason);
        real limit = $realtime + 20000.0;
        finishing = 1'b1;
        while ((capture_active[0] || capture_active[1] || capture_active[2]) && $realtime < limit) #(100.0);
        for (int port = 0; port < 3; port++) begin
            if (capture_active[port]) end_capture(port);
            $fclose(capture_fd[port]);
            check(tx_errors[port] == 0, $sformatf("rgmii tx port %0d error signalling", port),
                  $sformatf("%0d byte times with TX_ER or a lone RX_DV half, first at %0.3f us", tx_errors[port],
                            tx_first_error[port] / 1000.0));
            check(tx_window_errors[port] == 0, $sformatf("rgmii tx port %0d data window", port),
                  $sformatf("%0d changes within %0.1f ns of a TXC edge, first at %0.3f us", tx_window_errors[port],
                            TX_WINDOW_NS, tx_first_window[port] / 1000.0));
            check(tx_period_errors[port] == 0, $sformatf("rgmii tx port %0d clock", port),
                  $sformatf("%0d TXC half periods shorter than %0.2f ns, first at %0.3f us", tx_period_errors[port],
                            RGMII_NS / 2.0 - 0.1, tx_first_period[port] / 1000.0));
            check(tx_gap_errors[port] == 0, $sformatf("rgmii tx port %0d gap", port),
                  $sformatf("%0d frames less than 12 byte times after the previous one", tx_gap_errors[port]));
        end
`ifdef RESET_ASSERTIONS
        check(reset_checks::failures == 0, "reset assertions",
              $sformatf("%0d failures (%s), first %s", reset_checks::failures, reset_checks::summary(),
                        reset_checks::first_failure));
`endif
        pins_report();
        check(request_problems == 0, "requests", $sformatf("%0d problems in %0d sends",
                                                             request_problems, requests_sent));
        check(reason == "", "run", reason);
        $fdisplay(checks_fd, "frames %0d %0d %0d", frames_captured[0], frames_captured[1], frames_captured[2]);
        $fdisplay(checks_fd, "end %0.1f us", $realtime / 1000.0);
        $fclose(checks_fd);
        $display("tb: %0d check failures, %0d %0d %0d frames captured, %0.1f us simulated", failures,
                 frames_captured[0], frames_captured[1], frames_captured[2], $realtime / 1000.0);
        $finish;
    endtask

`ifdef TRACE
    // Waveform of +trace_us microseconds from +trace_from_us
    real trace_us = 0.0;
    real trace_from_us = 0.0;

    initial begin : waveform
        if ($value$plusargs("trace_us=%f", trace_us)) begin
            void'($value$plusargs("trace_from_us=%f", trace_from_us));
            $dumpfile("wave.vcd");
            $dumpvars(0, tb_top);
            $dumpoff;
            #(trace_from_us * 1000.0);
            $dumpon;
            #(trace_us * 1000.0);
            $dumpoff;
        end
    end
`endif

    initial begin : host
        string script_path;
        if (!$value$plusargs("script=%s", script_path)) script_path = "host.txt";
        if (!$value$plusargs("capture=%s", capture_dir)) capture_dir = "capture";
        checks_fd = $fopen({capture_dir, "/tb_checks.txt"}, "w");
        if (checks_fd == 0) begin
            $display("tb: cannot write %s/tb_checks.txt", capture_dir);
            $fatal(1);
        end
        for (int port = 0; port < 3; port++)
            capture_fd[port] = $fopen($sformatf("%s/port%0d.hex", capture_dir, port), "w");
        read_script(script_path);
        script_loaded = 1'b1;
        run_script();
        finish_run("");
    end

    initial begin : watchdog
        wait (script_loaded);
        #(timeout_us * 1000.0);
        finish_run($sformatf("simulation time limit of %0.0f us reached", timeout_us));
    end

endmodule
