# The ECO stage's own hold hook, run after the edit of the case tests/cases/eco_stop_limits.tcl

source tests/cases/eco_stop_limits.tcl
source tools/hooks/eco_hold_options.tcl
