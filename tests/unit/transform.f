sim/ICGx1_ASAP7_75t_L.v
rtl/gob_clock_gate.v
rtl/gob_row_stage.v
rtl/gob_column_stage.v
rtl/gob_power.v
tests/unit/transform_tb.sv
