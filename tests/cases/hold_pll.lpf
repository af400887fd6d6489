# Pins of the PLL hold check test design
FREQUENCY PORT "osc_clk" 25.0 MHZ;
LOCATE COMP "osc_clk" SITE "A19";
IOBUF PORT "osc_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "d" SITE "B13";
IOBUF PORT "d" IO_TYPE=LVCMOS33;
LOCATE COMP "q_tx" SITE "C12";
IOBUF PORT "q_tx" IO_TYPE=LVCMOS33;
LOCATE COMP "q_back" SITE "A13";
IOBUF PORT "q_back" IO_TYPE=LVCMOS33;
