# Functional mode of the 1.25 GHz grade (ps, fF)

# Clocks
create_clock -name clk -period 800 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan off in functional mode
set_case_analysis 0 [get_ports scan_en]

# Test mode off in functional mode: clock gates follow their enables, macros are enabled
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] ../sce_env.sdc]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

source [file join [file dirname [info script]] sce_fast_ports_clk.sdc]
source [file join [file dirname [info script]] sce_fast_ports_ring.sdc]
source [file join [file dirname [info script]] sce_fast_crossings.sdc]
