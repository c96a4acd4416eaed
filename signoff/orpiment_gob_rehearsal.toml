include = ["signoff/orpiment_gob.limits.toml", "signoff/orpiment_gob_common.toml"]
design = "$spares/design.json"
name = "orpiment_gob_rehearsal"

# Rehearsal of a metal-only ECO on release 2.1's spare cells, not a
# release. One gather register bit and its cone move onto spares with the
# same function, so release 2.1's synthesized netlist stays the reference.
[vars]
spares = "build/spares"
eco = "build/spares_eco"

[files]
synth = "$spares/flow/synth.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

[frozen]
start = "build/spares/flow/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M1"]
except = [
    "_000102_",
    "_000272_",
    "_012897_",
    "clknet_leaf_1__011933_",
    "clknet_leaf_58_clk",
    "eco__012898_",
    "eco__014290_",
    "eco__014408_",
    "eco_net1485",
    "eco_net1488",
    "eco_net15473",
    "net1488",
    "scan_wait_52449",
    "scan_wait_52653",
    "spare_apb_tie0_low",
    "spare_c19_low",
    "spare_c20_low",
    "spare_c23_low",
    "spare_c33_low",
    "spare_c34_low",
    "spare_c35_low",
    "spare_gather_tie5_low",
    "spare_scan_spare_c23_sdfhx1_14_0",
    "spare_scan_spare_c23_sdfhx1_14_1",
    "spare_sorter_tie3_low",
    "_014408_",
    "net15473",
]
reason = "a metal-only change keeps every cell, fill and the cells' first metal of release 2.1, and the chip top sees the same block. The nets under except are those whose pins the change moves (the rehearsal's changed_nets.txt) and the two nets that it empties and removes: every cell pin is on M1, so each new connection lands a VIA12, whose M1 enclosure is part of that net's M1, on the pin. Every other net's M1 and VIA12 must be as at the start."

# A metal-only change adds and moves no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Structure
[[allow]]
what = "constant_output"
names = ["m_index_tdata[124]", "m_index_tdata[125]", "m_index_tdata[126]", "m_index_tdata[127]"]
reason = "bits 127 to 124 of an index beat are reserved and always 0"
