sim/ICGx1_ASAP7_75t_L.v
sim/AO22x1_ASAP7_75t_L.v
rtl/gob_clock_gate.v
rtl/gob_sync.v
rtl/gob_reset_sync.v
rtl/gob_apb_regs.v
rtl/gob_config_sync.v
tests/unit/registers_tb.sv
