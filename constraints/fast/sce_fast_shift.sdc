# Scan shift mode of the 1.25 GHz grade (ps, fF): the tester clock and budgets of
# the 1.152 GHz design, with the crossing bound of one 800 ps core period

# Clocks, both at the tester's 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift: scan enable on
set_case_analysis 1 [get_ports scan_en]

# Test mode on: clock gates pass the clock, macro chip enables are held off
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] ../sce_env.sdc]

# Tester timing, 4 ns on every port, against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Core domain ports and chains 0 to 6. The resets take no tester delay: they are
# asynchronous, and the crossing bound of one core period covers all their paths.
set core_in [get_ports {west_valid west_data[*] west_sof west_eol north_valid north_data[*] east_ready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set core_out [get_ports {west_ready north_ready east_valid east_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# Ring domain ports and chain 7
set ring_in [get_ports {ring_in_valid ring_in_data[*] scan_in[7]}]
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set ring_out [get_ports {ring_out_valid ring_out_data[*] scan_out[7]}]
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

source [file join [file dirname [info script]] sce_fast_crossings.sdc]
