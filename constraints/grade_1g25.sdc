# 1.25 GHz grade
# The period and the time that the neighbours take outside each edge, in ps, for inputs and outputs
# alike. The neighbours keep their 1.125 GHz share, so the block's own share of each port path is
# 89 ps shorter. Both modes' port budgets and the reset's bound count from these.
set core_clk_period 800
set west_outside 355
set east_outside 445
