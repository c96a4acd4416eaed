sim/ICGx1_ASAP7_75t_L.v
sim/AO22x1_ASAP7_75t_L.v
rtl/gob_clock_gate.v
rtl/gob_sync.v
rtl/gob_reset_sync.v
tests/unit/wrappers_tb.sv
