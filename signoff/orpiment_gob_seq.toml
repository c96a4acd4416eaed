include = ["signoff/orpiment_gob.limits.toml", "signoff/orpiment_gob_common.toml"]
design = "$seq/design.json"
name = "orpiment_gob_seq"

# Release 2.2: the index beat's sequence number, a metal-only change on
# release 2.1's layout. The new tree's synthesized netlist is the
# equivalence reference.
[vars]
seq = "build/seq"
flow = "build/seq/flow"

[files]
synth = "$flow/synth.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# A metal-only change adds and moves no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Targets of the derivative
[[goal]]
figure = "die_area_um2"
max = 22500

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010

# Hand-off views
[[rebuilt]]
committed = "views/release-2.2/orpiment_gob.lef"
built = "$flow/views/orpiment_gob.lef"

[[rebuilt]]
committed = "views/release-2.2/orpiment_gob_*.lib"
built = "$flow/views/orpiment_gob_*.lib"
