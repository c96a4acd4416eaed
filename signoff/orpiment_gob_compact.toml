include = ["signoff/orpiment_gob.limits.toml", "signoff/orpiment_gob_common.toml"]
design = "$compact/design.json"
name = "orpiment_gob_compact"

# Release 2.0, the compact derivative: release 1.1's patched tree laid
# out again in a smaller outline, in its own build folder
[vars]
compact = "build/compact"
flow = "build/compact/flow"

[files]
synth = "$flow/synth.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# The ports and the order of the pins along each edge are release 1.1's.
[frozen]
start = "build/eco/flow/final.def"
keep = ["ports", "pin_order"]
reason = "the chip top keeps the order of the block's pins along each edge"

# Derivative targets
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

# Hand-off views of the derivative
[[rebuilt]]
committed = "views/release-2.0/orpiment_gob.lef"
built = "$flow/views/orpiment_gob.lef"

[[rebuilt]]
committed = "views/release-2.0/orpiment_gob_*.lib"
built = "$flow/views/orpiment_gob_*.lib"
