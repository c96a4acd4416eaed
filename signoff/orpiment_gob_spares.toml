include = ["signoff/orpiment_gob.limits.toml", "signoff/orpiment_gob_common.toml"]
design = "$spares/design.json"
name = "orpiment_gob_spares"

# Release 2.1: release 2.0's layout built again with spare cells, in its
# own build folder
[vars]
spares = "build/spares"
flow = "build/spares/flow"

[files]
synth = "$flow/synth.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# The chip top sees release 2.0's block: the same ports, pin shapes and
# places, pin order and outline.
[frozen]
start = "build/compact/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.1 replaces release 2.0 at the chip top without a change to its pins or outline"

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

# Structure
[[allow]]
what = "constant_output"
names = ["m_index_tdata[124]", "m_index_tdata[125]", "m_index_tdata[126]", "m_index_tdata[127]"]
reason = "bits 127 to 124 of an index beat are reserved and always 0"

# Hand-off views
[[rebuilt]]
committed = "views/release-2.1/orpiment_gob.lef"
built = "$flow/views/orpiment_gob.lef"

[[rebuilt]]
committed = "views/release-2.1/orpiment_gob_*.lib"
built = "$flow/views/orpiment_gob_*.lib"
