# hold check design, clock on a pin
LOCATE COMP "clk" SITE "P3";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk" 50 MHZ;

LOCATE COMP "d" SITE "B19";
LOCATE COMP "q" SITE "A18";
