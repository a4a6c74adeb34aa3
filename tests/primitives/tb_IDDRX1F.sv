`timescale 1ns / 1ps
// IDDRX1F model: Q0 from the rising edge, Q1 from the falling edge after it
module tb_IDDRX1F;

    logic clk = 0, reset = 1, data = 0;
    wire  rise_half, fall_half;
    int   errors = 0;

    IDDRX1F dut (.D(data), .SCLK(clk), .RST(reset), .Q0(rise_half), .Q1(fall_half));

    always #4 clk = ~clk;

    // New bit 2 ns after each edge, remembered by the edge that samples it
    bit at_rise [$], at_fall [$];
    always @(clk) #2 data = 1'($urandom);
    always @(posedge clk) at_rise.push_back(data);
    always @(negedge clk) at_fall.push_back(data);

    bit got_rise [$], got_fall [$];
    always @(posedge clk)
        if (!reset) begin
            #0.5;
            got_rise.push_back(rise_half);
            got_fall.push_back(fall_half);
        end

    initial begin
        int found;
        #20 @(negedge clk) reset = 0;
        #800;
        found = -1;
        for (int shift = 0; shift < 6 && found < 0; shift++) begin
            bit match;
            match = 1;
            for (int i = 2; i < got_rise.size() - 2; i++)
                if (got_rise[i] != at_rise[i + shift] || got_fall[i] != at_fall[i + shift]) match = 0;
            if (match) found = shift;
        end
        if (found < 0) begin errors++; $display("FAIL IDDRX1F: Q0 and Q1 are not the rising and following falling samples"); end
        if (errors == 0) $display("PASS IDDRX1F");
        $finish;
    end

endmodule
