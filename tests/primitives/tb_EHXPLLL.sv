`timescale 1ns / 1ps
// EHXPLLL model: output frequencies, phase, lock, loss and return of the reference
module tb_EHXPLLL;

    /* verilator lint_off ZERODLY */

    int errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            $display("FAIL EHXPLLL: %s", message);
        end
    endtask

    // Reference with stop and period control
    real ref_half = 50.0;
    bit  ref_run  = 0;
    logic ref_clk = 0;

    always begin
        if (ref_run) begin
            #(ref_half) ref_clk = ~ref_clk;
        end else begin
            ref_clk = 0;
            wait (ref_run);
        end
    end

    // Node PLL0 and PLL1 settings
    wire link_clk, bf_clk, bus_clk, slow_clk, lock0;
    wire tx_clk, txc_clk, lock1;

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(30), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(1),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(12), .CLKOS2_CPHASE(1),
        .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(8), .CLKOS3_CPHASE(1)
    ) pll0 (
        .CLKI(ref_clk), .CLKFB(link_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(link_clk), .CLKOS(bf_clk), .CLKOS2(bus_clk), .CLKOS3(slow_clk), .LOCK(lock0),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    EHXPLLL #(
        .CLKI_DIV(2), .CLKFB_DIV(25), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(4), .CLKOS_FPHASE(4)
    ) pll1 (
        .CLKI(ref_clk), .CLKFB(tx_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(tx_clk), .CLKOS(txc_clk), .CLKOS2(), .CLKOS3(), .LOCK(lock1),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // Edge counters
    wire [5:0] clocks = {txc_clk, tx_clk, slow_clk, bus_clk, bf_clk, link_clk};
    int  edges [6];
    real last  [6];

    for (genvar i = 0; i < 6; i++) begin : g_count
        initial edges[i] = 0;
        always @(posedge clocks[i]) begin
            edges[i]++;
            last[i] = $realtime;
        end
    end

    real ref_rise;
    always @(posedge ref_clk) ref_rise = $realtime;

    // Measured period of clock i over a window
    task automatic measure(input int i, input real window, output real period, output int count);
        int  start_edges;
        real start_last;
        start_edges = edges[i];
        start_last  = last[i];
        #(window);
        count  = edges[i] - start_edges;
        period = count > 0 ? (last[i] - start_last) / count : 0.0;
    endtask

    real expected [6] = '{1000.0 / 300, 1000.0 / 120, 1000.0 / 50, 1000.0 / 75, 8.0, 8.0};

    task automatic check_frequencies(input string when);
        real period;
        int  count;
        for (int i = 0; i < 6; i++) begin
            measure(i, 2000.0, period, count);
            check(count > 10 && period > expected[i] * 0.9999 && period < expected[i] * 1.0001,
                  $sformatf("%s: output %0d period %0.4f ns, expected %0.4f ns", when, i, period, expected[i]));
        end
    endtask

    real lag, period;
    int  count;
    int  held_edges [6];

    initial begin

        #100 ref_run = 1;
        fork
            wait (lock0 && lock1);
            #20000;
        join_any
        check(lock0 && lock1, "no lock within 20 us");
        check_frequencies("first lock");

        // CLKOP on the reference edge, TXC copy 2 ns behind
        @(posedge ref_clk);
        #0.5;
        check(last[0] > ref_rise - 0.002 && last[0] < ref_rise + 0.002,
              $sformatf("CLKOP edge at %0.3f, reference at %0.3f", last[0], ref_rise));
        @(posedge txc_clk);
        #0.1;
        lag = last[5] - last[4];
        check(lag > 1.998 && lag < 2.002, $sformatf("TXC copy lags by %0.3f ns, expected 2.000", lag));

        // Reference stops
        ref_run = 0;
        #500;
        check(!lock0 && !lock1, "lock held 500 ns after the reference stopped");
        for (int i = 0; i < 6; i++) held_edges[i] = edges[i];
        #1000;
        for (int i = 0; i < 6; i++)
            check(edges[i] == held_edges[i], $sformatf("output %0d still running without reference", i));

        // Reference returns with another phase and a 20 ppm offset
        #37.3;
        ref_half = 50.001;
        ref_run  = 1;
        fork
            wait (lock0 && lock1);
            #20000;
        join_any
        check(lock0 && lock1, "no relock within 20 us");
        measure(0, 4000.0, period, count);
        check(period > 3.33340 * 0.99999 && period < 3.33340 * 1.00001,
              $sformatf("CLKOP period %0.5f ns after relock, expected 3.33340", period));
        check_frequencies("relock");

        if (errors == 0) $display("PASS EHXPLLL");
        $finish;
    end

endmodule
