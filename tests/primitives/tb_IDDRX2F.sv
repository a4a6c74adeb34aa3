`timescale 1ns / 1ps
// IDDRX2F model: 1:4 capture order and one-bit word slip
module tb_IDDRX2F;

    localparam real UI = 1.6667;

    logic eclk = 0, sclk = 0, reset = 1, align = 0, data = 0;
    wire  [3:0] q;
    int   errors = 0;

    IDDRX2F dut (.D(data), .SCLK(sclk), .ECLK(eclk), .RST(reset), .ALIGNWD(align),
                 .Q0(q[0]), .Q1(q[1]), .Q2(q[2]), .Q3(q[3]));

    always #(UI) eclk = ~eclk;
    always @(posedge eclk) sclk <= ~sclk;

    // PRBS7 bits, each centred on an ECLK edge
    logic [6:0] prbs = 7'h5a;
    bit   sent [$];
    initial begin
        #(UI / 2);
        forever begin
            data = prbs[6];
            sent.push_back(prbs[6]);
            prbs = {prbs[5:0], prbs[6] ^ prbs[5]};
            #(UI);
        end
    end

    bit received [$];
    always @(posedge sclk)
        if (!reset) for (int i = 0; i < 4; i++) received.push_back(q[i]);

    // Offset of the received stream in the sent one over a range of bits
    function automatic int offset(input int from, input int to);
        int  found;
        bit  match;
        found = -1;
        for (int shift = 0; shift < 40 && found < 0; shift++) begin
            match = 1;
            for (int i = from; i < to; i++)
                if (received[i] != sent[i + shift]) match = 0;
            if (match) found = shift;
        end
        return found;
    endfunction

    initial begin
        int before_slip, after_slip, mark;
        #20 reset = 0;
        #400;
        before_slip = offset(8, received.size());
        if (before_slip < 0) begin errors++; $display("FAIL IDDRX2F: received bits are not the sent stream in order"); end

        @(negedge sclk) align = 1;
        @(negedge sclk) align = 0;
        mark = received.size() + 8;
        #400;
        after_slip = offset(mark, received.size());
        if (after_slip < 0 || before_slip - after_slip != 1) begin
            errors++;
            $display("FAIL IDDRX2F: offset %0d before ALIGNWD and %0d after, expected a change of one bit", before_slip, after_slip);
        end

        if (errors == 0) $display("PASS IDDRX2F");
        $finish;
    end

endmodule
