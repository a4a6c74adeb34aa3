// Receive delay trim cases of tb_top: PHY skew, the host's scan and port 0's fallback

    // RGMII receive delay trim, found by the host
    //
    // The host steps every port's setting, pairing 0 and 1 and the taps in
    // steps of trim_step, and counts what gets through: on
    // ports 1 and 2 the frames it sends there against rx_frames and
    // rx_fcs_errors, on port 0 the requests that are answered. A setting
    // passes only if every frame is counted in rx_frames and none in
    // rx_fcs_errors. Far off, RX_CTL is mis-sampled too and the MAC never
    // finds the SFD, so a failing setting mostly loses its frames whole and
    // counts no FCS error. Every port-0 step is tentative, so a setting that
    // loses port 0 returns on its own when the revert timer ends. The host
    // then takes the middle of the longest passing run and port 0 confirms
    // it through the new setting.
    //
    // rx_skew_ns is the PHY's uncertainty about each data change: for that
    // long before and after it the pins carry a random nibble and RX_CTL, so
    // a sample there is lost like one outside the window.
    localparam int  TRIM_FRAMES = 6;
    localparam int  TRIM_PROBES = 3;
    localparam real TRIM_SETTLE_NS = 12000.0;
    localparam real TRIM_PROBE_NS = 10000.0;
    localparam real TRIM_PING_NS = 10000.0;
    localparam real DELAYF_INSERTION_NS = 0.40;
    localparam real TRIM_MARGIN_NS = 0.4;
    localparam real TRIM_GUARD_NS = 0.1;
    localparam real REVERT_NS = RX_DELAY_REVERT_CYCLES * 20.0;
    localparam int  RX_DELAY_BASE = 32'h00040;
    localparam int  RX_DELAY_CONFIRM = 32'h00048;
    localparam int  PACKETIZER_BASE = 32'h0B000;

    string      trim_frame_hex [3];
    int         trim_step = 16;
    int         trim_plant = 0;
    int         trim_confirmed = -1;
    int         trim_reverts = 0;
    int         trim_default = -1;
    int         trim_centres [3] = '{-1, -1, -1};
    longint     trim_unanswered [$];

    initial begin
        void'($value$plusargs("trim_plant=%d", trim_plant));
`ifndef NETLIST
        // Test-only switch: the DELAYF controls held off and pairing 0, so
        // the taps stay at the image default whatever the host writes
        if (trim_plant == 1) begin
            force dut.rx_delay_move = 3'b000;
            force dut.rx_delay_loadn = 3'b111;
            force dut.rx_pairing = 3'b000;
        end
`endif
    end

    // Changes come at least 4 ns apart, longer than any blur, so none is missed
    for (genvar port = 0; port < 3; port++) begin : g_blur
        initial forever begin
            @(rxd_level[port] or rx_ctl_level[port]);
            if (rx_skew_ns[port] > 0.0) begin
                rx_blur_data[port] = 4'($urandom);
                rx_blur_ctl[port] = 1'($urandom);
                #(2.0 * rx_skew_ns[port]);
                rx_blur_data[port] = 4'h0;
                rx_blur_ctl[port] = 1'b0;
            end
        end
    end

    function automatic logic [31:0] rx_delay_address(input int port);
        return RX_DELAY_BASE + 32'h10 * port;
    endfunction

    function automatic logic [31:0] rx_counter_address(input int port, input int offset);
        return PACKETIZER_BASE + 32'h1000 * port + offset;
    endfunction

    // PHY timing of one port: its data lead before RXC, the clock network
    // after the pad, and the uncertainty of each data change. The blur
    // starts skew before the nominal change, so the lead grows by the skew.
    real trim_lead [3] = '{2.0, 2.0, 2.0};

    task automatic rx_timing(input int port, input real network, input real lead, input real skew);
        trim_lead[port] = lead;
        rx_skew_ns[port] = skew;
        rx_data_lead_ns[port] = lead + skew;
        rx_network_ns[port] = network;
        $display("tb: port %0d PHY data lead %0.2f ns, skew %0.2f ns, clock network %0.2f ns at %0.1f us", port,
                 lead, skew, network, $realtime / 1000.0);
    endtask

    // Nominal data change against the sampling RXC edge, for a setting
    function automatic real trim_change(input int port, input int tap);
        return -trim_lead[port] - rx_network_ns[port] + DELAYF_INSERTION_NS + 0.025 * tap;
    endfunction

    // Distance of the sample from the nearest edge of the data it must take,
    // negative outside. Pairing 0 takes the data whose change lies in the
    // half period before the edge, pairing 1 the data of the half period
    // before that.
    function automatic real trim_margin(input int port, input int setting);
        real change = trim_change(port, setting & 127);
        real low, high;
        if (setting >> 8 & 1) change = change - 4.0;
        while (change > 0.0) change = change - 8.0;
        while (change <= -8.0) change = change + 8.0;
        low = -change - rx_skew_ns[port];
        high = change + 4.0 - rx_skew_ns[port];
        return low < high ? low : high;
    endfunction

    // A request that may go unanswered. It is recorded for the comparer only
    // once answered, and a late reply then shows as an unexpected one.
    task automatic own_try(input string purpose, input real timeout_ns, output bit answered, output longint number);
        string hex;
        real   limit;
        number = own_sequence++;
        hex = request_hex(number);
        requests_sent++;
        send_frame(0, hex);
        limit = $realtime + timeout_ns;
        while (reply_count(number) == 0 && $realtime < limit) #(200.0);
        answered = reply_count(number) > 0;
        if (answered) begin
            if (own_fd == 0) own_fd = $fopen({capture_dir, "/own_replies.jsonl"}, "w");
            $fwrite(own_fd, "{\"sequence\": %0d, \"purpose\": \"%s\", \"entries\": [", number, purpose);
            foreach (own_commands[k])
                $fwrite(own_fd, "%s[%0d, 0, %0d, %0d, %0d]", k ? ", " : "", own_commands[k].opcode,
                        own_commands[k].address, own_commands[k].data,
                        own_commands[k].opcode == 8'd2 ? 32'hFFFFFFFF : 32'd0);
            $fwrite(own_fd, "]}\n");
            $fflush(own_fd);
        end else begin
            trim_unanswered.push_back(number);
        end
        own_commands.delete();
    endtask

    // Pings until port 0 answers again, after a revert or a reset
    task automatic trim_ping(input string purpose, input real limit_ns, output real waited_ns);
        real    start = $realtime;
        bit     answered = 1'b0;
        longint number;
        while (!answered && $realtime - start < limit_ns) begin
            own_read(DESIGN_ID_ADDRESS);
            own_try(purpose, TRIM_PING_NS, answered, number);
        end
        waited_ns = $realtime - start;
        check(answered, purpose, $sformatf("port 0 did not answer within %0.0f us", limit_ns / 1000.0));
        if (!answered) finish_run("port 0 never answered again");
    endtask

    localparam int DESIGN_ID_ADDRESS = 32'h00000;
    localparam real TRIM_REVERT_LIMIT_NS = 400000.0;

    task automatic trim_status(input string purpose, output logic [31:0] status [3]);
        longint number;
        for (int port = 0; port < 3; port++) own_read(rx_delay_address(port) + 4);
        own_send(purpose, number);
        for (int port = 0; port < 3; port++) status[port] = own_data(number, port);
    endtask

    // Queues a frame without waiting for it to leave
    function automatic void queue_frame(input int port, input string hex);
        for (int i = 0; i < 7; i++) push_byte(port, 8'h55);
        push_byte(port, 8'hD5);
        for (int i = 0; i < hex.len() / 2; i++) push_byte(port, hex_byte(hex, i));
        for (int i = 0; i < 12; i++) push_byte(port, IDLE);
        push_byte(port, FRAME_END);
        rx_frames_queued[port]++;
    endfunction

    // Frames on ports 1 and 2 and answered requests on port 0, side by side.
    // A probe passes only while port 0 is answering through the tentative
    // setting it reads back.
    task automatic trim_measure(input bit scanned [3], input int setting, input bit tentative,
                                output int probes_answered);
        int answered = 0;
        for (int port = 1; port < 3; port++)
            for (int k = 0; scanned[port] && k < TRIM_FRAMES; k++) queue_frame(port, trim_frame_hex[port]);
        // the host stops at the first probe lost
        for (int k = 0; scanned[0] && k < TRIM_PROBES && answered == k; k++) begin
            bit     ok;
            longint number;
            own_read(rx_delay_address(0) + 4);
            own_read(rx_delay_address(0));
            own_try("receive trim probe", TRIM_PROBE_NS, ok, number);
            if (ok && (own_data(number, 0) >> 17 & 1) == tentative && own_data(number, 1) == setting)
                answered++;
        end
        for (int port = 1; port < 3; port++)
            while (scanned[port] && rx_frames_sent[port] < rx_frames_queued[port]) #(100.0);
        probes_answered = answered;
    endtask

    function automatic string setting_text(input int setting);
        return $sformatf("pairing %0d tap %0d", setting >> 8 & 1, setting & 127);
    endfunction

    // The host's choice: the longest passing run of one pairing, the first
    // of equal length, and the step in its middle (the upper one of two)
    function automatic int trim_centre(input bit passed [2][128], input int steps);
        int best = -1;
        int best_length = 0;
        for (int pairing = 0; pairing < 2; pairing++) begin
            int length = 0;
            for (int k = 0; k < steps; k++) begin
                length = passed[pairing][k] ? length + 1 : 0;
                if (length > best_length) begin
                    best_length = length;
                    best = pairing << 8 | trim_tap(k - length + 1 + length / 2);
                end
            end
        end
        return best;
    endfunction

    function automatic int trim_tap(input int k);
        return k * trim_step > 127 ? 127 : k * trim_step;
    endfunction

    // A setting that the PHY model puts clearly inside or outside the window
    // must pass or fail accordingly. Within TRIM_GUARD_NS of an edge the
    // sample meets the PHY's random values, and either outcome is fine.
    function automatic bit trim_agrees(input int port, input int setting, input bit passed);
        real margin = trim_margin(port, setting);
        return !(margin >= TRIM_GUARD_NS && !passed) && !(margin <= -TRIM_GUARD_NS && passed);
    endfunction

    // One scan of all three ports at once
    task automatic trim_scan(input string name);
        int          steps = (127 + trim_step) / trim_step;
        bit          passed [3][2][128];
        int          lost_whole [3] = '{0, 0, 0};
        int          fcs_failed [3] = '{0, 0, 0};
        int          extra [3] = '{0, 0, 0};
        string       disagreement [3] = '{"", "", ""};
        logic [31:0] frames_before [3];
        logic [31:0] fcs_before [3];
        int          centre [3];
        int          probes;
        longint      number;
        logic [31:0] status [3];
        int          revert_before;

        trim_status({name, ", settings before the scan"}, status);
        revert_before = int'(status[0] >> 24);
        if (trim_default < 0) trim_default = int'(status[1][8:0]);
        for (int pairing = 0; pairing < 2; pairing++) begin
            // the PHY's delay-on mode is scanned in pairing 0 only, like the host client does
            bit scanned [3];
            for (int port = 0; port < 3; port++) scanned[port] = pairing == 0 || trim_lead[port] < 1.0;
            for (int k = 0; k < steps; k++) begin
                int setting = pairing << 8 | trim_tap(k);

                // counters, then every port's setting, port 0's last
                for (int port = 1; port < 3; port++) begin
                    own_read(rx_counter_address(port, 32'h108));
                    own_read(rx_counter_address(port, 32'h10C));
                end
                for (int port = 2; port >= 0; port--)
                    if (scanned[port]) own_write(rx_delay_address(port), setting);
                own_send($sformatf("%s, %s", name, setting_text(setting)), number);
                for (int port = 1; port < 3; port++) begin
                    frames_before[port] = own_data(number, 2 * port - 2);
                    fcs_before[port] = own_data(number, 2 * port - 1);
                end
                #(TRIM_SETTLE_NS);

                trim_measure(scanned, setting, 1'b1, probes);
                passed[0][pairing][k] = scanned[0] && probes == TRIM_PROBES;
                if (scanned[0] && probes < TRIM_PROBES) begin
                    real waited;
                    trim_ping($sformatf("%s, port 0 back after %s", name, setting_text(setting)),
                              TRIM_REVERT_LIMIT_NS, waited);
                    trim_reverts++;
                end

                for (int port = 1; port < 3; port++) begin
                    own_read(rx_counter_address(port, 32'h108));
                    own_read(rx_counter_address(port, 32'h10C));
                end
                own_send($sformatf("%s, counters after %s", name, setting_text(setting)), number);
                for (int port = 1; port < 3; port++) begin
                    int frames = int'(own_data(number, 2 * port - 2) - frames_before[port]);
                    int fcs = int'(own_data(number, 2 * port - 1) - fcs_before[port]);
                    if (!scanned[port]) continue;
                    passed[port][pairing][k] = frames == TRIM_FRAMES && fcs == 0;
                    if (frames > TRIM_FRAMES) extra[port]++;
                    if (!passed[port][pairing][k] && fcs > 0) fcs_failed[port]++;
                    if (!passed[port][pairing][k] && fcs == 0) lost_whole[port]++;
                    $fdisplay(checks_fd, "pass trim %s port %0d %s: %0d of %0d frames, %0d FCS errors, margin %0.2f ns",
                              name, port, setting_text(setting), frames, TRIM_FRAMES, fcs, trim_margin(port, setting));
                end
                if (scanned[0])
                    $fdisplay(checks_fd, "pass trim %s port 0 %s: %0d of %0d answered, margin %0.2f ns", name,
                              setting_text(setting), probes, TRIM_PROBES, trim_margin(0, setting));
                for (int port = 0; port < 3; port++)
                    if (scanned[port] && disagreement[port] == "" && !trim_agrees(port, setting, passed[port][pairing][k]))
                        disagreement[port] = $sformatf("%s %s with %0.2f ns to the edge of its data",
                                                       setting_text(setting), passed[port][pairing][k] ? "passed" : "failed",
                                                       trim_margin(port, setting));
            end
        end

        // Port 0 is scanned in pairing 0 only. A last step that passed leaves
        // its setting tentative, and the timer reverts it during the scan of
        // pairing 1 or here, so that revert is waited for and counted too.
        if (passed[0][0][steps - 1]) begin
            real left_at = $realtime;
            trim_status({name, ", port 0 after its last step"}, status);
            while (status[0][17] && $realtime - left_at < REVERT_NS + TRIM_PING_NS) begin
                #(TRIM_PING_NS);
                trim_status({name, ", port 0 after its last step"}, status);
            end
            check(!status[0][17], $sformatf("trim %s port 0 last step reverts", name),
                  $sformatf("still tentative %0.1f us after the scan", ($realtime - left_at) / 1000.0));
            trim_reverts++;
        end

        // centres, port 0 tentative until the check
        for (int port = 0; port < 3; port++) begin
            window_check: begin
                bit any_failed = 1'b0;
                for (int k = 0; k < steps; k++) any_failed |= !passed[port][0][k];
                check(any_failed, $sformatf("trim %s port %0d fails outside the window", name, port),
                      "every setting passed");
                check(disagreement[port] == "", $sformatf("trim %s port %0d window as the PHY model", name, port),
                      disagreement[port]);
                if (port > 0) begin
                    check(extra[port] == 0, $sformatf("trim %s port %0d counts no frame not sent", name, port),
                          $sformatf("rx_frames stepped by more than %0d at %0d settings", TRIM_FRAMES, extra[port]));
                    $fdisplay(checks_fd, "pass trim %s port %0d failing settings: %0d lost frames whole, %0d counted FCS errors",
                              name, port, lost_whole[port], fcs_failed[port]);
                end
            end
            centre[port] = trim_centre(passed[port], steps);
            check(centre[port] >= 0, $sformatf("trim %s port %0d window found", name, port), "no setting passed");
            if (centre[port] < 0) centre[port] = 0;
            check(trim_margin(port, centre[port]) >= TRIM_MARGIN_NS,
                  $sformatf("trim %s port %0d centre", name, port),
                  $sformatf("%s has %0.2f ns to the edge of its data, below %0.2f", setting_text(centre[port]),
                            trim_margin(port, centre[port]), TRIM_MARGIN_NS));
        end
        for (int port = 2; port >= 0; port--) own_write(rx_delay_address(port), centre[port]);
        trim_centres = centre;
        for (int port = 1; port < 3; port++) begin
            own_read(rx_counter_address(port, 32'h108));
            own_read(rx_counter_address(port, 32'h10C));
        end
        own_send($sformatf("%s, centres", name), number);
        for (int port = 1; port < 3; port++) begin
            frames_before[port] = own_data(number, 3 + 2 * port - 2);
            fcs_before[port] = own_data(number, 3 + 2 * port - 1);
        end
        #(TRIM_SETTLE_NS);
        trim_measure('{1'b1, 1'b1, 1'b1}, centre[0], 1'b1, probes);
        check(probes == TRIM_PROBES, $sformatf("trim %s port 0 centre answered", name),
              $sformatf("%0d of %0d probes answered at %s", probes, TRIM_PROBES, setting_text(centre[0])));
        if (probes < TRIM_PROBES) begin
            real waited;
            trim_ping({name, ", port 0 back after its centre"}, TRIM_REVERT_LIMIT_NS, waited);
            trim_reverts++;
        end else begin
            own_write(RX_DELAY_CONFIRM, 1);
            own_send({name, ", port 0 centre confirmed"}, number);
            trim_confirmed = centre[0];
        end
        for (int port = 1; port < 3; port++) begin
            own_read(rx_counter_address(port, 32'h108));
            own_read(rx_counter_address(port, 32'h10C));
        end
        own_send({name, ", counters at the centres"}, number);
        for (int port = 1; port < 3; port++) begin
            int frames = int'(own_data(number, 2 * port - 2) - frames_before[port]);
            int fcs = int'(own_data(number, 2 * port - 1) - fcs_before[port]);
            check(frames == TRIM_FRAMES && fcs == 0, $sformatf("trim %s port %0d centre passes", name, port),
                  $sformatf("%0d of %0d frames, %0d FCS errors at %s", frames, TRIM_FRAMES, fcs,
                            setting_text(centre[port])));
        end
        trim_status({name, ", settings after the scan"}, status);
        for (int port = 0; port < 3; port++)
            check(status[port][8:0] == 9'(centre[port]) && !status[port][16] && !status[port][17],
                  $sformatf("trim %s port %0d status", name, port),
                  $sformatf("rx_delay_status 0x%08x, expected %s in use, not moving, not tentative", status[port],
                            setting_text(centre[port])));
        check(int'(status[0] >> 24) == (revert_before + trim_reverts) % 256, $sformatf("trim %s revert count", name),
              $sformatf("revert count %0d, expected %0d after %0d reverts", status[0] >> 24,
                        (revert_before + trim_reverts) % 256, trim_reverts));
        revert_before = int'(status[0] >> 24);
        trim_reverts = 0;
        for (int port = 0; port < 3; port++)
            $fdisplay(checks_fd, "pass trim %s port %0d centre %s, margin %0.2f ns, network %0.2f ns, lead %0.2f ns",
                      name, port, setting_text(centre[port]), trim_margin(port, centre[port]), rx_network_ns[port],
                      trim_lead[port]);
    endtask

    // Port 0 settings that lose the port, and that keep it, away from the one in use
    function automatic int trim_setting(input bit good, input int away_from);
        int best = -1;
        real best_margin = good ? -100.0 : 100.0;
        for (int pairing = 0; pairing < (trim_lead[0] < 1.0 ? 2 : 1); pairing++)
            for (int tap = 0; tap < 128; tap += 8) begin
                int setting = pairing << 8 | tap;
                real margin = trim_margin(0, setting);
                if ((setting >> 8) == (away_from >> 8) && (tap - (away_from & 127)) * (tap - (away_from & 127)) < 256)
                    continue;
                if (good ? margin > best_margin : margin < best_margin) begin
                    best = setting;
                    best_margin = margin;
                end
            end
        return best;
    endfunction

    function automatic string status_text(input logic [31:0] status);
        return $sformatf("%s, moving %0d, tentative %0d, revert count %0d", setting_text(int'(status[8:0])),
                         status[16], status[17], status[31:24]);
    endfunction

    // A tentative setting that loses port 0, whose confirmation is lost
    task automatic trim_lost_confirmation();
        logic [31:0] earlier [3];
        logic [31:0] later [3];
        int          bad;
        bit          answered;
        longint      number;
        real         written, waited;

        trim_status("lost confirmation, before", earlier);
        bad = trim_setting(1'b0, int'(earlier[0][8:0]));
        own_read(rx_counter_address(0, 32'h10C));
        own_write(rx_delay_address(0), bad);
        own_send($sformatf("lost confirmation, tentative %s", setting_text(bad)), number);
        written = $realtime;
        begin
            logic [31:0] fcs_before = own_data(number, 0);
            #(TRIM_SETTLE_NS);
            own_write(RX_DELAY_CONFIRM, 1);
            own_try("lost confirmation, confirm sent", TRIM_PROBE_NS, answered, number);
            check(!answered, "lost confirmation, confirm lost",
                  $sformatf("port 0 answered at %s, margin %0.2f ns", setting_text(bad), trim_margin(0, bad)));
            trim_ping("lost confirmation, port 0 back", TRIM_REVERT_LIMIT_NS, waited);
            // the write ended a reply's latency before the host saw its reply
            check($realtime - written >= REVERT_NS - 5000.0, "lost confirmation, back by the timer",
                  $sformatf("answered %0.1f us after the write, the timer is %0.1f us", ($realtime - written) / 1000.0,
                            REVERT_NS / 1000.0));
            own_read(rx_counter_address(0, 32'h10C));
            own_read(rx_delay_address(0));
            own_send("lost confirmation, FCS errors and setting", number);
            $fdisplay(checks_fd, "pass lost confirmation: %s, margin %0.2f ns, rx_fcs_errors of port 0 +%0d", 
                      setting_text(bad), trim_margin(0, bad), own_data(number, 0) - fcs_before);
            check(own_data(number, 1) == earlier[0][8:0], "lost confirmation, rx_delay",
                  $sformatf("reads 0x%03x, expected the confirmed 0x%03x", own_data(number, 1), earlier[0][8:0]));
        end
        trim_status("lost confirmation, after", later);
        check(later[0][8:0] == earlier[0][8:0] && !later[0][17] && later[0][31:24] == earlier[0][31:24] + 8'd1,
              "lost confirmation, confirmed setting back",
              $sformatf("%s, before %s", status_text(later[0]), status_text(earlier[0])));
    endtask

    // A bus reset while a working setting is tentative
    task automatic trim_bus_reset();
        logic [31:0] earlier [3];
        logic [31:0] later [3];
        int          good;
        longint      number;
        real         written, waited;

        trim_status("bus reset, before", earlier);
        good = trim_setting(1'b1, int'(earlier[0][8:0]));
        own_write(rx_delay_address(0), good);
        own_send($sformatf("bus reset, tentative %s", setting_text(good)), number);
        written = $realtime;
        #(TRIM_SETTLE_NS);
        own_read(rx_delay_address(0));
        own_read(rx_delay_address(0) + 4);
        own_send("bus reset, tentative in use", number);
        check(own_data(number, 0) == good && own_data(number, 1) >> 17 & 1, "bus reset, tentative setting in use",
              $sformatf("rx_delay 0x%03x, %s", own_data(number, 0), status_text(own_data(number, 1))));

        // the request that resets bus gets no reply
        own_write(DOMAIN_RESET_ADDRESS, 32'h10);
        begin
            string hex = request_hex(own_sequence++);
            requests_sent++;
            send_frame(0, hex);
            own_commands.delete();
        end
        #(2000.0);
        trim_ping("bus reset, port 0 answers", TRIM_REVERT_LIMIT_NS, waited);
        check($realtime - written < REVERT_NS, "bus reset, back before the timer",
              $sformatf("answered %0.1f us after the tentative write, the timer is %0.1f us",
                        ($realtime - written) / 1000.0, REVERT_NS / 1000.0));
        trim_status("bus reset, after", later);
        check(later[0][8:0] == earlier[0][8:0] && !later[0][17] && later[0][31:24] == earlier[0][31:24] + 8'd1,
              "bus reset, confirmed setting back",
              $sformatf("%s, before %s", status_text(later[0]), status_text(earlier[0])));
    endtask

    localparam int DOMAIN_RESET_ADDRESS = 32'h00018;
    localparam real NODE_RESET_LIMIT_NS = 3000000.0;

    // A node reset after a confirmed setting other than the image default
    task automatic trim_node_reset();
        logic [31:0] earlier [3];
        logic [31:0] later [3];
        int          good;
        int          probes;
        longint      number;
        real         waited;

        trim_status("node reset, before", earlier);
        good = trim_setting(1'b1, trim_default);
        own_write(rx_delay_address(0), good);
        own_send($sformatf("node reset, tentative %s", setting_text(good)), number);
        #(TRIM_SETTLE_NS);
        own_write(RX_DELAY_CONFIRM, 1);
        own_send("node reset, confirmed through the new setting", number);
        own_write(DOMAIN_RESET_ADDRESS, 32'h8000_0000);
        begin
            string hex = request_hex(own_sequence++);
            requests_sent++;
            send_frame(0, hex);
            own_commands.delete();
        end
        #(20000.0);
        trim_ping("node reset, port 0 answers", NODE_RESET_LIMIT_NS, waited);
        trim_status("node reset, after", later);
        check(later[0][8:0] == 9'(good) && !later[0][16] && !later[0][17] && later[0][31:24] == earlier[0][31:24],
              "node reset, confirmed setting in use",
              $sformatf("%s, expected %s and revert count %0d", status_text(later[0]), setting_text(good),
                        earlier[0][31:24]));
        for (int port = 1; port < 3; port++)
            check(later[port][8:0] == 9'(trim_default), $sformatf("node reset, port %0d image default", port),
                  $sformatf("%s", status_text(later[port])));
        trim_measure('{1'b1, 1'b0, 1'b0}, good, 1'b0, probes);
        check(probes == TRIM_PROBES, "node reset, requests answered",
              $sformatf("%0d of %0d answered", probes, TRIM_PROBES));
        trim_confirmed = good;

        // The image default of ports 1 and 2 can sit at the edge of their
        // window, so the host sets their scanned centres again
        for (int port = 2; port >= 1; port--)
            if (trim_centres[port] >= 0) own_write(rx_delay_address(port), trim_centres[port]);
        own_send("node reset, centres of ports 1 and 2 again", number);
    endtask
