`timescale 1ns / 1ps
// ECLKSYNCB model: STOP holds the edge clock low without a runt pulse
module tb_ECLKSYNCB;

    logic clk = 0, stop = 0;
    wire  out;
    int   edges = 0, errors = 0;
    real  rise;

    ECLKSYNCB dut (.ECLKI(clk), .STOP(stop), .ECLKO(out));

    always #1.667 clk = ~clk;
    always @(posedge out) begin
        edges++;
        rise = $realtime;
    end
    always @(negedge out)
        if ($realtime - rise < 1.666) begin
            errors++;
            $display("FAIL ECLKSYNCB: runt pulse at %0.3f", $realtime);
        end

    initial begin
        int count;
        #100;
        if (edges < 25) begin errors++; $display("FAIL ECLKSYNCB: %0d edges while running", edges); end
        #0.9 stop = 1;
        #10 count = edges;
        #100;
        if (edges != count || out) begin errors++; $display("FAIL ECLKSYNCB: output ran while stopped"); end
        #1.3 stop = 0;
        #50;
        if (edges <= count) begin errors++; $display("FAIL ECLKSYNCB: no restart"); end
        if (errors == 0) $display("PASS ECLKSYNCB");
        $finish;
    end

endmodule
