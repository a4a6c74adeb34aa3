`timescale 1ns / 1ps
// ODDRX1F model: D0 while SCLK is high, D1 while it is low
module tb_ODDRX1F;

    logic clk = 0, reset = 1;
    logic d0 = 0, d1 = 0;
    wire  q;
    int   errors = 0, checked = 0;

    ODDRX1F dut (.D0(d0), .D1(d1), .SCLK(clk), .RST(reset), .Q(q));

    always #4 clk = ~clk;

    logic word0, word1;
    always @(posedge clk) begin
        word0 <= d0;
        word1 <= d1;
        d0 <= 1'($urandom);
        d1 <= 1'($urandom);
    end

    always @(posedge clk)
        if (!reset) begin
            #2;
            if (q !== word0) begin errors++; $display("FAIL ODDRX1F: high half %b, expected D0 %b", q, word0); end
            #4;
            if (q !== word1) begin errors++; $display("FAIL ODDRX1F: low half %b, expected D1 %b", q, word1); end
            checked++;
        end

    initial begin
        #20 @(negedge clk) reset = 0;
        #800;
        if (checked < 50) begin errors++; $display("FAIL ODDRX1F: only %0d cycles checked", checked); end
        if (errors == 0) $display("PASS ODDRX1F");
        $finish;
    end

endmodule
