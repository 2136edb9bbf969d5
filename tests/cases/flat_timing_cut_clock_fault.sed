# deliberate fault for scripts/flat_timing.tcl: the input of the first leaf
# buffer of core_clk in the partition netlist is tied low, so that its
# registers in every partition are left without a clock
0,/^\( *sg13g2_buf_[0-9]* clkbuf_leaf_[0-9]*_core_clk (\.A(\)[^)]*)/s//\11'b0)/
