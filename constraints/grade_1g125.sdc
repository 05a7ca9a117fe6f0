# 1.125 GHz grade
# The period and the time that the neighbours take outside each edge, in ps, for inputs and outputs
# alike. Both modes' port budgets and the reset's bound count from these.
set core_clk_period 889
set west_outside 355
set east_outside 445
