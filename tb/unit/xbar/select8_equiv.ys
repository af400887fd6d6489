# select8: the LUT4, PFUMX and L6MUX21 netlist of synthesis against the
# behavioural multiplexer of simulation, for every input and select value
read_verilog -DSYNTHESIS rtl/switch/select8.v
chparam -set WIDTH 4 select8
rename select8 gate
read_verilog -nosynthesis rtl/switch/select8.v
chparam -set WIDTH 4 select8
rename select8 gold
read_verilog +/ecp5/common_sim.vh
hierarchy -check
proc
flatten -wb gate
miter -equiv -flatten -make_outputs gold gate miter
flatten -wb miter
opt_clean
sat -verify -prove trigger 0 miter
