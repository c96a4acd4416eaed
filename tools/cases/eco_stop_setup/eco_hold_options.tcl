# The ECO stage's own hold hook, run after the edit of the case tests/cases/eco_stop_setup.tcl

source tests/cases/eco_stop_setup.tcl
source tools/hooks/eco_hold_options.tcl
