# Scan shift mode

set core_period 10000
source constraints/clocks.sdc

# Shifting puts every flop on SI and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# In test mode rst_n and presetn bypass their synchronizers and drive the logic directly.
set_case_analysis 1 [get_ports test_mode]

source constraints/ports.sdc
source constraints/crossings.sdc
