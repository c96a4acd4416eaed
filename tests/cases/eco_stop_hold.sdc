# The functional constraints with 300 ps of hold uncertainty on both clocks, which hold repair can't
# pad out in the ECO stage's three rounds, so the stage must stop on hold at FF.

source constraints/func.sdc

set_clock_uncertainty -hold 300 [get_clocks {clk pclk}]
