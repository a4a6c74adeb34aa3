`timescale 1ns / 1ps
// OSCG model: divider 128 gives 310 MHz / 128
module tb_OSCG;

    wire osc;
    int  edges = 0;
    real first, last;

    OSCG #(.DIV(128)) dut (.OSC(osc));

    always @(posedge osc) begin
        if (edges == 0) first = $realtime;
        last = $realtime;
        edges++;
    end

    initial begin
        real period;
        #50000;
        period = (last - first) / (edges - 1);
        if (edges > 100 && period > 412.8 && period < 413.0) $display("PASS OSCG");
        else $display("FAIL OSCG: %0d edges, period %0.3f ns, expected 412.903", edges, period);
        $finish;
    end

endmodule
