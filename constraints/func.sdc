# Functional mode

set core_period 941
source constraints/clocks.sdc

# Scan shift is off in this mode, so every flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers stay in the reset paths outside test.
set_case_analysis 0 [get_ports test_mode]
# Outside test the scan inputs are held low, so nothing enters the chains in this mode.
set_case_analysis 0 [get_ports scan_in*]

source constraints/ports.sdc

source constraints/crossings.sdc
