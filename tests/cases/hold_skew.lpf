# Pins of the hold check test design, on the host bank
FREQUENCY PORT "clk" 60.0 MHZ;
LOCATE COMP "clk" SITE "B12";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
LOCATE COMP "d" SITE "B13";
IOBUF PORT "d" IO_TYPE=LVCMOS33;
LOCATE COMP "q_late" SITE "C12";
IOBUF PORT "q_late" IO_TYPE=LVCMOS33;
LOCATE COMP "q_back" SITE "A13";
IOBUF PORT "q_back" IO_TYPE=LVCMOS33;
