sim/ICGx1_ASAP7_75t_L.v
sim/fakeregfile_64x64.v
rtl/gob_clock_gate.v
rtl/gob_acc_ram.v
rtl/gob_accumulator.v
rtl/gob_sorter.v
tests/unit/accumulate_tb.sv
