# Every clock gate held open, so the whole core clock tree switches in every run

set clock_tree [get_fanout -from [get_nets -of_objects [get_ports clk]] -trace_arcs all]
set_power_activity -pins $clock_tree -activity 2 -duty 0.5 -clock clk
