// 8b/10b character encoder with running disparity
//
// The code leaves with bit 0 = a, the first bit on the wire, as the decoder
// expects it. Control characters are K28.0 to K28.7 and K23.7, K27.7, K29.7
// and K30.7; any other control byte is sent as the data byte. Every control
// character at positive disparity is the complement of its negative form.

module mesh_encode_8b10b (
  input  logic [7:0] data,
  input  logic       control,
  input  logic       disparity_in,
  output logic [9:0] code,
  output logic       disparity_out
);

  // 5b/6b at negative disparity, abcdei with a leftmost
  function automatic logic [5:0] six_minus(input logic [4:0] value);
    case (value)
      5'd0:  return 6'b100111;
      5'd1:  return 6'b011101;
      5'd2:  return 6'b101101;
      5'd3:  return 6'b110001;
      5'd4:  return 6'b110101;
      5'd5:  return 6'b101001;
      5'd6:  return 6'b011001;
      5'd7:  return 6'b111000;
      5'd8:  return 6'b111001;
      5'd9:  return 6'b100101;
      5'd10: return 6'b010101;
      5'd11: return 6'b110100;
      5'd12: return 6'b001101;
      5'd13: return 6'b101100;
      5'd14: return 6'b011100;
      5'd15: return 6'b010111;
      5'd16: return 6'b011011;
      5'd17: return 6'b100011;
      5'd18: return 6'b010011;
      5'd19: return 6'b110010;
      5'd20: return 6'b001011;
      5'd21: return 6'b101010;
      5'd22: return 6'b011010;
      5'd23: return 6'b111010;
      5'd24: return 6'b110011;
      5'd25: return 6'b100110;
      5'd26: return 6'b010110;
      5'd27: return 6'b110110;
      5'd28: return 6'b001110;
      5'd29: return 6'b101110;
      5'd30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  // 3b/4b at negative disparity, fghj with f leftmost
  function automatic logic [3:0] four_minus(input logic [2:0] value, input logic alternate);
    case (value)
      3'd0: return 4'b1011;
      3'd1: return 4'b1001;
      3'd2: return 4'b0101;
      3'd3: return 4'b1100;
      3'd4: return 4'b1101;
      3'd5: return 4'b1010;
      3'd6: return 4'b0110;
      default: return alternate ? 4'b0111 : 4'b1110;
    endcase
  endfunction

  // Sub-blocks with unequal ones and zeros flip the running disparity. The
  // flags are tables, which keeps a popcount adder out of the disparity loop.
  function automatic logic [31:0] six_unbalanced_table();
    for (int value = 0; value < 32; value++)
      six_unbalanced_table[value] = $countones(six_minus(5'(value))) != 3;
  endfunction

  localparam logic [31:0] SIX_UNBALANCED  = six_unbalanced_table();
  localparam logic [7:0]  FOUR_UNBALANCED = 8'b1001_0001;

  logic [4:0] low_bits;
  logic [2:0] high_bits;
  logic       k28;
  logic       k_seven;

  assign low_bits  = data[4:0];
  assign high_bits = data[7:5];
  assign k28       = control && low_bits == 5'd28;
  assign k_seven   = control && high_bits == 3'd7 &&
                     (low_bits == 5'd23 || low_bits == 5'd27 || low_bits == 5'd29 || low_bits == 5'd30);

  // 5b/6b, K28 with its own code
  logic [5:0] six_base;
  logic [5:0] six;
  logic       six_flips;
  logic       middle;

  assign six_base  = k28 ? 6'b001111 : six_minus(low_bits);
  assign six_flips = k28 || SIX_UNBALANCED[low_bits];
  assign six       = (disparity_in && (six_flips || low_bits == 5'd7)) ? ~six_base : six_base;
  assign middle    = disparity_in ^ six_flips;

  // 3b/4b
  // D.x.A7 where D.x.P7 would give five equal bits in a row, and every
  // control character ending in 7. A K28 character at positive disparity
  // is its negative form complemented, so its balanced 3b/4b codes are
  // complemented too.
  logic       alternate;
  logic       four_odd;
  logic [3:0] four_base;
  logic [3:0] four;
  logic       four_flips;

  assign alternate = (!middle && (low_bits == 5'd17 || low_bits == 5'd18 || low_bits == 5'd20)) ||
                     ( middle && (low_bits == 5'd11 || low_bits == 5'd13 || low_bits == 5'd14)) ||
                     ((k28 || k_seven) && high_bits == 3'd7);

  assign four_base  = four_minus(high_bits, alternate);
  assign four_flips = FOUR_UNBALANCED[high_bits];
  assign four_odd   = four_flips || high_bits == 3'd3;
  assign four       = (middle ? four_odd : k28 && !four_odd) ? ~four_base : four_base;

  // wire order
  logic [9:0] written;

  assign written = {six, four};

  always_comb
    for (int i = 0; i < 10; i++)
      code[i] = written[9 - i];

  assign disparity_out = middle ^ four_flips;

endmodule
