`timescale 1ns / 1ps
// Simulation model of the ECP5 EHXPLLL
//
// The model measures the reference period and runs a virtual VCO at
// f_ref / CLKI_DIV * CLKFB_DIV * (divider of the feedback output). Every output
// is the VCO divided by its own divider, 50 % duty, shifted by its CPHASE and
// FPHASE (VCO cycles and eighths) against the feedback output, whose rising edges
// sit on the divided reference edges. Outputs start after a few steady reference
// periods and LOCK follows after SIM_LOCK_CYCLES. When the reference stops, LOCK
// drops and every output stops low. Dynamic phase stepping is not modelled.
module EHXPLLL #(
    parameter integer CLKI_DIV         = 1,
    parameter integer CLKFB_DIV        = 1,
    parameter integer CLKOP_DIV        = 8,
    parameter integer CLKOS_DIV        = 8,
    parameter integer CLKOS2_DIV       = 8,
    parameter integer CLKOS3_DIV       = 8,
    parameter         CLKOP_ENABLE     = "ENABLED",
    parameter         CLKOS_ENABLE     = "DISABLED",
    parameter         CLKOS2_ENABLE    = "DISABLED",
    parameter         CLKOS3_ENABLE    = "DISABLED",
    parameter integer CLKOP_CPHASE     = 0,
    parameter integer CLKOS_CPHASE     = 0,
    parameter integer CLKOS2_CPHASE    = 0,
    parameter integer CLKOS3_CPHASE    = 0,
    parameter integer CLKOP_FPHASE     = 0,
    parameter integer CLKOS_FPHASE     = 0,
    parameter integer CLKOS2_FPHASE    = 0,
    parameter integer CLKOS3_FPHASE    = 0,
    parameter         FEEDBK_PATH      = "CLKOP",
    parameter         CLKOP_TRIM_POL   = "RISING",
    parameter integer CLKOP_TRIM_DELAY = 0,
    parameter         CLKOS_TRIM_POL   = "RISING",
    parameter integer CLKOS_TRIM_DELAY = 0,
    parameter         OUTDIVIDER_MUXA  = "DIVA",
    parameter         OUTDIVIDER_MUXB  = "DIVB",
    parameter         OUTDIVIDER_MUXC  = "DIVC",
    parameter         OUTDIVIDER_MUXD  = "DIVD",
    parameter integer PLL_LOCK_MODE    = 0,
    parameter integer PLL_LOCK_DELAY   = 200,
    parameter         STDBY_ENABLE     = "DISABLED",
    parameter         REFIN_RESET      = "DISABLED",
    parameter         SYNC_ENABLE      = "DISABLED",
    parameter         INT_LOCK_STICKY  = "ENABLED",
    parameter         DPHASE_SOURCE    = "DISABLED",
    parameter         PLLRST_ENA       = "DISABLED",
    parameter         INTFB_WAKE       = "DISABLED",
    parameter integer SIM_LOCK_CYCLES  = 32
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output wire CLKOP,
    output wire CLKOS,
    output wire CLKOS2,
    output wire CLKOS3,
    output wire LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    localparam integer START_CYCLES = 4;
    localparam real    TOLERANCE    = 0.01;

    // Feedback divider and output settings
    /* verilator lint_off WIDTHEXPAND */
    function automatic integer feedback_index();
        if (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") return 1;
        if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") return 2;
        if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") return 3;
        return 0;
    endfunction

    function automatic integer divider(input integer index);
        case (index)
            0: return CLKOP_DIV;
            1: return CLKOS_DIV;
            2: return CLKOS2_DIV;
            default: return CLKOS3_DIV;
        endcase
    endfunction

    function automatic real phase(input integer index);
        case (index)
            0: return CLKOP_CPHASE + CLKOP_FPHASE / 8.0;
            1: return CLKOS_CPHASE + CLKOS_FPHASE / 8.0;
            2: return CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0;
            default: return CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0;
        endcase
    endfunction

    function automatic bit enabled(input integer index);
        case (index)
            0: return CLKOP_ENABLE == "ENABLED";
            1: return CLKOS_ENABLE == "ENABLED";
            2: return CLKOS2_ENABLE == "ENABLED";
            default: return CLKOS3_ENABLE == "ENABLED";
        endcase
    endfunction

    /* verilator lint_on WIDTHEXPAND */

    localparam integer FEEDBACK   = feedback_index();
    localparam integer VCO_PER_PFD = CLKFB_DIV * divider(FEEDBACK);

    // Reference tracking
    wire hold = (PLLRST_ENA == "ENABLED" && RST === 1'b1) || (STDBY_ENABLE == "ENABLED" && STDBY === 1'b1);

    real    ref_last     = 0.0;
    real    ref_period   = 0.0;
    real    vco_period   = 0.0;
    real    anchor_time  = 0.0;
    real    anchor_count = 0.0;
    bit     have_last    = 0;
    bit     running      = 0;
    bit     locked       = 0;
    bit     ref_missing  = 0;
    integer stable       = 0;
    integer ref_edges    = 0;
    integer epoch        = 0;

    // Delays below follow the measured reference, so they are not constants
    /* verilator lint_off ZERODLY */
    always begin : watchdog
        if (ref_period > 0.0) #(ref_period / 2.0);
        else #10.0;
        ref_missing = have_last && ref_period > 0.0 && ($realtime - ref_last > 2.5 * ref_period);
    end

    always @(posedge CLKI or posedge hold or posedge ref_missing) begin : reference
        real now, period, count;
        now = $realtime;
        if (hold || ref_missing) begin
            have_last = 0;
            running   = 0;
            locked    = 0;
            stable    = 0;
        end else begin
            if (have_last) begin
                period = now - ref_last;
                if (ref_period > 0.0 && period > ref_period * (1.0 - TOLERANCE) && period < ref_period * (1.0 + TOLERANCE))
                    stable = stable + 1;
                else begin
                    stable = 0;
                    locked = 0;
                end
                ref_period = period;
            end
            have_last = 1;
            ref_last  = now;
            ref_edges = ref_edges + 1;

            // Phase and frequency follow at every divided reference edge
            if (running && ref_edges % CLKI_DIV == 0) begin
                count        = anchor_count + (now - anchor_time) / vco_period;
                anchor_count = VCO_PER_PFD * $floor(count / VCO_PER_PFD + 0.5);
                anchor_time  = now;
                vco_period   = ref_period * CLKI_DIV / VCO_PER_PFD;
            end

            if (!running && stable >= START_CYCLES) begin
                vco_period   = ref_period * CLKI_DIV / VCO_PER_PFD;
                anchor_time  = now;
                anchor_count = 0.0;
                ref_edges    = 0;
                epoch        = epoch + 1;
                running      = 1;
                check_ranges();
            end
            if (running && stable >= SIM_LOCK_CYCLES)
                locked = 1;
        end
    end

    task automatic check_ranges();
        real input_mhz, pfd_mhz, vco_mhz;
        input_mhz = 1000.0 / ref_period;
        pfd_mhz   = input_mhz / CLKI_DIV;
        vco_mhz   = 1000.0 / vco_period;
        if (input_mhz < 8.0 || input_mhz > 400.0)
            $error("%m: reference %0.3f MHz outside 8 to 400 MHz", input_mhz);
        if (pfd_mhz < 3.125 || pfd_mhz > 400.0)
            $error("%m: PFD %0.3f MHz outside 3.125 to 400 MHz", pfd_mhz);
        if (vco_mhz < 400.0 || vco_mhz > 800.0)
            $error("%m: VCO %0.3f MHz outside 400 to 800 MHz", vco_mhz);
    endtask

    initial begin
        if (DPHASE_SOURCE == "ENABLED")
            $warning("%m: dynamic phase adjustment is not modelled");
    end

    // Output dividers
    for (genvar index = 0; index < 4; index++) begin : g_output
        localparam integer DIV = divider(index);
        bit  q = 0;
        real count;
        real edge_time;
        integer my_epoch;

        always begin
            q = 0;
            wait (running && enabled(index));
            my_epoch = epoch;
            count = phase(index) - phase(FEEDBACK);
            while (count < 0.0) count = count + DIV;
            while (running && epoch == my_epoch) begin
                edge_time = anchor_time + (count - anchor_count) * vco_period;
                if (edge_time > $realtime) #(edge_time - $realtime);
                if (!(running && epoch == my_epoch)) break;
                q = !q;
                count = count + DIV / 2.0;
            end
        end
    end

    /* verilator lint_on ZERODLY */

    assign CLKOP    = g_output[0].q;
    assign CLKOS    = g_output[1].q;
    assign CLKOS2   = g_output[2].q;
    assign CLKOS3   = g_output[3].q;
    assign CLKINTFB = (FEEDBACK == 0) ? g_output[0].q : (FEEDBACK == 1) ? g_output[1].q :
                      (FEEDBACK == 2) ? g_output[2].q : g_output[3].q;
    assign LOCK     = locked;
    assign INTLOCK  = locked;
    assign REFCLK   = CLKI;

endmodule
