# A spare flop given the slice clock, as a metal-only change could, but
# left off the chains
/ spare_c01_r1_sdfhx1_[0-9]* (/,/;/ s/\.CLK(spare_c01_r1_tielo)/.CLK(core_clk)/
