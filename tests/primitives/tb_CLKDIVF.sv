`timescale 1ns / 1ps
// CLKDIVF model: divide by 2 and 3.5, reset, ALIGNWD slip of one input cycle
module tb_CLKDIVF;

    logic clk = 0, reset = 1, align = 0;
    wire  half, slow;
    int   errors = 0;
    int   cycle = 0;

    CLKDIVF #(.DIV("2.0")) div2 (.CLKI(clk), .RST(reset), .ALIGNWD(align), .CDIVX(half));
    CLKDIVF #(.DIV("3.5")) div35 (.CLKI(clk), .RST(reset), .ALIGNWD(1'b0), .CDIVX(slow));

    always #1.6667 clk = ~clk;
    always @(posedge clk) cycle <= cycle + 1;

    // Input cycle of every rising output edge
    int  half_rise [$];
    real slow_rise [$];
    always @(posedge half) half_rise.push_back(cycle);
    always @(posedge slow) slow_rise.push_back($realtime);

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            $display("FAIL CLKDIVF: %s", message);
        end
    endtask

    initial begin
        real period;
        int  size, parity;
        #20;
        check(!half && !slow, "output high in reset");
        @(negedge clk) reset = 0;
        #200;
        size = half_rise.size();
        check(size > 20, "divide by 2 not running");
        for (int i = 1; i < size; i++)
            check(half_rise[i] - half_rise[i - 1] == 2, $sformatf("divide by 2 edge spacing %0d", half_rise[i] - half_rise[i - 1]));
        period = (slow_rise[slow_rise.size() - 1] - slow_rise[1]) / (slow_rise.size() - 2);
        check(period > 3.5 * 3.3334 * 0.999 && period < 3.5 * 3.3334 * 1.001, $sformatf("divide by 3.5 period %0.3f", period));

        // One ALIGNWD pulse moves the output by one input cycle
        parity = half_rise[0] % 2;
        @(negedge clk) align = 1;
        @(negedge clk) align = 0;
        half_rise.delete();
        #100;
        size = half_rise.size();
        for (int i = 1; i < size; i++)
            check(half_rise[i] - half_rise[i - 1] == 2, "divide by 2 spacing after slip");
        check(half_rise[0] % 2 != parity, "ALIGNWD did not move the output by one input cycle");

        if (errors == 0) $display("PASS CLKDIVF");
        $finish;
    end

endmodule
