`timescale 1ns / 1ps
// DCCA model: clock passes while enabled and stops low without a runt pulse
module tb_DCCA;

    logic clk = 0, enable = 1;
    wire  out;
    int   edges = 0, errors = 0;
    real  rise;

    DCCA dut (.CLKI(clk), .CE(enable), .CLKO(out));

    always #5 clk = ~clk;
    always @(posedge out) begin
        edges++;
        rise = $realtime;
    end
    always @(negedge out)
        if ($realtime - rise < 4.999) begin
            errors++;
            $display("FAIL DCCA: runt pulse at %0.3f", $realtime);
        end

    initial begin
        int count;
        #200;
        if (edges < 15) begin errors++; $display("FAIL DCCA: %0d edges while enabled", edges); end
        #2 enable = 0;
        #20 count = edges;
        #200;
        if (edges != count || out) begin errors++; $display("FAIL DCCA: output ran while disabled"); end
        #3 enable = 1;
        #100;
        if (edges <= count) begin errors++; $display("FAIL DCCA: no restart"); end
        if (errors == 0) $display("PASS DCCA");
        $finish;
    end

endmodule
