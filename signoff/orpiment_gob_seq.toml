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

# The chip top sees release 2.1's block, and a production run keeps its
# base layers. The router of the change works on M2 to M7 and their vias
# alone, so M1 and everything from V7 up must be as at the start.
[frozen]
start = "build/spares/flow/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M1", "V7", "M8", "V8", "M9"]
except = [
    "_049214_",
    "clknet_leaf_1__011933_",
    "clknet_leaf_2__011933_",
    "clknet_leaf_60_clk",
    "eco_seq__05_",
    "eco_seq__06_",
    "eco_seq__07_",
    "eco_seq__08_",
    "eco_seq__09_",
    "eco_seq__10_",
    "eco_seq__11_",
    "eco_seq__12_",
    "eco_seq__13_",
    "eco_seq__14_",
    "eco_seq_m_index_tdata_124",
    "eco_seq_m_index_tdata_125",
    "eco_seq_m_index_tdata_126",
    "eco_seq_m_index_tdata_127",
    "net1844",
    "scan_wait_53597",
    "scan_wait_53601",
    "scan_wait_53622",
    "scan_wait_53643",
    "scan_wait_53646",
    "spare_c34_high",
    "spare_c35_high",
    "spare_c35_low",
    "spare_c40_high",
    "spare_c40_low",
    "spare_gather_tie1_low",
    "spare_gather_tie3_low",
    "spare_gather_tie5_low",
    "spare_hold_spare_c40_bufx2_5",
    "spare_scan_spare_gather_sdfhx1_17_0",
    "spare_scan_spare_gather_sdfhx1_17_1",
    "spare_scan_spare_gather_sdfhx1_21_0",
    "spare_scan_spare_gather_sdfhx1_21_1",
]
reason = "a metal-only change keeps every cell, fill and the cells' first metal of release 2.1, and the chip top sees the same block. The nets under except are those whose pins the change moves (timed_nets.txt of the ECO, the hold buffer's net included), but scan_wait_53650, whose new via stays inside the pin bar: every cell pin is on M1, so each new connection lands a VIA12, whose M1 enclosure is part of that net's M1, on the pin. Every other net's M1 and VIA12 must be as at the start, and no net may touch V7, M8, V8 or M9, which carry the supply grid alone."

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
