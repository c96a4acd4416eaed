include = ["signoff/orpiment_gob.limits.toml", "signoff/orpiment_gob_common.toml"]
design = "$eco/design.json"

# Release 1.1, the functional ECO on release 1.0's final layout. Its RTL,
# model and testbench are the patched copy of the tree that make eco-tree
# writes.
[vars]
eco = "build/eco"
flow = "build/eco/flow"

[files]
synth = "$flow/synth.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# Release 1.0's final layout is the start.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# ECO targets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 299

# The patch changes the pins of 194 nets, which the router must take. Its
# repairs may move the wires of neighbouring nets too, for which a quarter
# more is allowed.
[[goal]]
figure = "nets_rerouted"
max = 242

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.037

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010

# Structure
[[allow]]
what = "constant_output"
names = ["m_index_tdata[124]", "m_index_tdata[125]", "m_index_tdata[126]", "m_index_tdata[127]"]
reason = "bits 127 to 124 of an index beat are reserved and always 0"

# Hand-off views. The abstract must equal release 1.0's, and the Liberty
# files carry the arcs of the new bits.
[[rebuilt]]
committed = "views/orpiment_gob.lef"
built = "$flow/views/orpiment_gob.lef"

[[rebuilt]]
committed = "views/release-1.1/orpiment_gob_*.lib"
built = "$flow/views/orpiment_gob_*.lib"
