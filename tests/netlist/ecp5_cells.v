// Yosys's ECP5 logic cell models, without its DP16KD
//
// cells_sim.v of the installed Yosys declares DP16KD as an empty black box
// and has no PDPW16KD or MULT18X18D, so we read its two model headers here
// and take the three RAM and multiplier cells from sim/ecp5. NO_INCLUDES
// leaves out the vendor flip-flop and buffer wrappers, which the netlist
// does not use.
`define NO_INCLUDES
`include "common_sim.vh"
`include "ccu2c_sim.vh"

// The tristate buffer of phy_mdio, which write_verilog leaves as a cell
module \$_TBUF_ (input A, input E, output Y);
  assign Y = E ? A : 1'bz;
endmodule
