s/\.CLK\(clknet_[A-Za-z0-9_]*_reg_clk\)/.CLK(reg_clk)/
