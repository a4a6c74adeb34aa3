`timescale 1ns / 1ps
// The synthesized memories of netlist_rams, on the sim/ecp5 DP16KD model, against their RTL

module tb_rams;

  localparam int RANDOM_CYCLES = 20000;

  // The clocks never share an edge, so no read meets a write of the other port
  reg clk_a = 1'b0;
  reg clk_b = 1'b0;
  always #5.0 clk_a = ~clk_a;
  initial begin
    #2.5;
    forever #7.0 clk_b = ~clk_b;
  end

  reg [10:0] narrow_address_a = 0, narrow_address_b = 0;
  reg        narrow_write_a = 0, narrow_write_b = 0;
  reg [8:0]  narrow_data_a = 0, narrow_data_b = 0;
  reg [9:0]  half_write_address = 0, half_read_address = 0;
  reg [1:0]  half_write = 0;
  reg [17:0] half_data = 0;
  reg [8:0]  wide_write_address = 0, wide_read_address = 0;
  reg [3:0]  wide_write = 0;
  reg [35:0] wide_data = 0;

  wire [8:0]  rtl_narrow_a, gate_narrow_a, rtl_narrow_b, gate_narrow_b;
  wire [17:0] rtl_half, gate_half;
  wire [35:0] rtl_wide, gate_wide;

  netlist_rams rtl (
    .clk_a (clk_a), .clk_b (clk_b),
    .narrow_address_a (narrow_address_a), .narrow_write_a (narrow_write_a), .narrow_data_a (narrow_data_a),
    .narrow_read_a (rtl_narrow_a),
    .narrow_address_b (narrow_address_b), .narrow_write_b (narrow_write_b), .narrow_data_b (narrow_data_b),
    .narrow_read_b (rtl_narrow_b),
    .half_write_address (half_write_address), .half_write (half_write), .half_data (half_data),
    .half_read_address (half_read_address), .half_read (rtl_half),
    .wide_write_address (wide_write_address), .wide_write (wide_write), .wide_data (wide_data),
    .wide_read_address (wide_read_address), .wide_read (rtl_wide)
  );

  netlist_rams_netlist gate (
    .clk_a (clk_a), .clk_b (clk_b),
    .narrow_address_a (narrow_address_a), .narrow_write_a (narrow_write_a), .narrow_data_a (narrow_data_a),
    .narrow_read_a (gate_narrow_a),
    .narrow_address_b (narrow_address_b), .narrow_write_b (narrow_write_b), .narrow_data_b (narrow_data_b),
    .narrow_read_b (gate_narrow_b),
    .half_write_address (half_write_address), .half_write (half_write), .half_data (half_data),
    .half_read_address (half_read_address), .half_read (gate_half),
    .wide_write_address (wide_write_address), .wide_write (wide_write), .wide_data (wide_data),
    .wide_read_address (wide_read_address), .wide_read (gate_wide)
  );

  // Compare every read a little after the edge that made it
  int  compared = 0;
  int  errors = 0;
  bit  comparing = 1'b0;

  task automatic compare(input string name, input [35:0] expected, input [35:0] seen);
    compared++;
    if (expected !== seen) begin
      errors++;
      if (errors <= 10)
        $display("FAIL %s: RTL %h, netlist %h at %0.1f ns", name, expected, seen, $realtime);
    end
  endtask

  always @(posedge clk_a)
    if (comparing) begin
      #1.0;
      compare("narrow port A", rtl_narrow_a, gate_narrow_a);
    end

  always @(posedge clk_b)
    if (comparing) begin
      #1.0;
      compare("narrow port B", rtl_narrow_b, gate_narrow_b);
      compare("half", rtl_half, gate_half);
      compare("wide", rtl_wide, gate_wide);
    end

  initial begin
    // every initial word, read through every port
    @(negedge clk_a);
    @(negedge clk_b);
    comparing = 1'b1;
    for (int address = 0; address < 2048; address++) begin
      @(negedge clk_b);
      narrow_address_b = address;
      half_read_address = address;
      wide_read_address = address;
      narrow_address_a = 2047 - address;
    end

    // random writes and reads, with byte enables
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      @(negedge clk_a);
      narrow_address_a = $urandom;
      narrow_write_a = $urandom;
      narrow_data_a = $urandom;
      half_write_address = $urandom;
      half_write = $urandom;
      half_data = $urandom;
      wide_write_address = $urandom;
      wide_write = $urandom;
      wide_data = {$urandom, $urandom};
      if (cycle % 3 == 0) begin
        @(negedge clk_b);
        narrow_address_b = $urandom;
        narrow_write_b = $urandom;
        narrow_data_b = $urandom;
        half_read_address = narrow_address_b;
        wide_read_address = narrow_address_b;
      end
    end
    @(negedge clk_b);
    @(negedge clk_b);
    comparing = 1'b0;
    #20;
    $display("%0d reads compared, %0d differ", compared, errors);
    if (compared > 0 && errors == 0) $display("PASS rams");
    else $display("FAIL rams");
    $finish;
  end

endmodule
